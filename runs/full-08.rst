Sixth full pass: every rail end fed, single-load clock gates upsized, the last misses by swaps
=============================================================================================

Run ``full-08`` lays out the RTL of ``function-03`` with three changes over ``full-07``: an M9 strap of
a net beside every rail end that lay more than 1.5 um from that net's nearest strap (for the block's 1%
drop share), single-load clock gates upsized to ICGx8DC by the ECO (for the 45 ps clock net limit), and a
proposal of threshold-voltage swaps for the last hold and setup misses (``make eco-hold-find``). Timing is
at SS with the end-of-life derates. Figures resting on the SRAMs' typical-only views are estimates.

How it was run
--------------

``make signoff`` started at 17:38 from a clean checkout of commit 011fc91, with ``build/`` an empty
folder under ``/var/cache``. The flow's stages ran to the final report of the routed database in 1 h
11 min:

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis
     - 5 min 42 s
     -
   * - Floorplan, grid
     - about 1 min
     - 14 straps added at rail ends (below)
   * - Placement
     - about 20 min
     - global placement 10 min 7 s, repair 7 min 18 s, detailed 2 min 35 s
   * - Clock tree
     - 3 min 51 s
     -
   * - Global route stage
     - 19 min 33 s
     - repair after the tree, no overflow (24.2% of the resources used)
   * - Flow's detailed route
     - 16 min 49 s
     - iteration 0 only
   * - Final report
     - 2 min 31 s
     -

The first ECO on that database used a rule that was then taken back (below); its result failed the
project's own timing reports, and the sign-off command, started on it, was stopped after its first
checks (its rebuilt check had read the views before they were committed). Commit 2878e26 holds that
first ECO's views, which ca168d8 replaced. The ECO ran again from the same routed database at commit 6db964b, with
the split of ``full-07`` and the clock-gate upsizing, followed by ``make eco-hold-find`` and ``make
eco-vt`` with its proposal (8a6b21e), the views (committed as ca168d8), the sign-off command and the
project's scripts, in the order ``make signoff`` runs them (the chain of commands is listed below). So
every stage from synthesis to the flow's final report is the clean checkout's, and the ECO and what
follows ran from later commits on its database.

The grid at the rail ends
-------------------------

In ``full-07`` every one of the worst drop pins of both nets lay on a rail end beyond the last stack of
its net, up to 7.6 um long (VSS beside the magnitude memory: the net's strap stood 0.2 um inside the
memory's halo, where it feeds no rail, and the next one 6.6 um out). The grid now adds one M9 strap of
a net wherever that net's nearest strap lies more than ``PDN_END_REACH`` (1.5 um) from a rail end, as
near to the end as the 1.2 um gap to the other straps allows: 10 VSS and 4 VDD straps on this floorplan.
A probe on ``full-07``'s routed database, with its grid rebuilt so and the sign-off drop analysis run
again with that run's power per instance, gave a worst drop of 0.64% on VSS (from 1.43%) and 0.54% on
VDD (from 0.90%).

The clock nets
--------------

Eleven of the twenty clock net pins over 45 ps at SS in ``full-07`` were single-load nets from the update
engine's clock gates (ICGx4) to the root buffer of their gated trees. On ``full-07``'s routed wires an
ICGx8DC in their place took every one under 45 ps, and an ICGx5 only to 51.8 ps. The ECO now upsizes
the gate of each such net over 40 ps, timed on the routed wires before the split (29 gates here).

The first ECO also placed the copies of a driver fed from a top net of the tree beside that driver and
split such a copy's net only once, to keep wire off the top nets. It split the register tree's root net
so, and the copies of the level below then hung on nets that reach across the die: the project's timing
report of that ECO's routed result (views SPEF) found 36 pins over 70 ps at SS, the worst the inputs of
those copies at 105 to 113 ps, setup -2.0 ps at SS and hold -5.9 ps at FF (23 endpoints). The rule was
taken back (6db964b).

The ECO and its route
---------------------

- Clock split: 4 passes with 62, 21, 6 and 2 copies; 29 clock gates to ICGx8DC; the 8 memory clock
  drivers to BUFx16f. ``clknet_2_2_0_clock_port_net`` (41.8 ps) and ``clknet_0_clock_port_net``
  (44.8 ps) stayed over the 40 ps aim, left alone as top nets.
- Repairs: 1,267 slew buffers in 840 nets, 178 setup buffers, 2,826 hold buffers (``full-07``: 810),
  from worst setup -67.0 ps and hold -46.1 ps before them; 5,200 cells new, resized or moved.
- Its route from the guides: 0 violations, 40 min 21 s, peak 47.8 GB.
- Threshold-voltage step: setup -27.4 ps to -2.2 ps with 842 cells to SLVT, 27 drivers to SLVT for slew;
  hold -2.5 ps (its own extraction). It left 32 pins over 66 ps, with no driver left to swap.
- ``make eco-hold-find``: round 1 proposed 28 swaps (one register to SLVT for setup, 27 registers from
  LVT to RVT for hold, most of them the weight memories' read registers); round 2 timed them at setup
  -0.4 ps and hold +2.0 ps and found nothing more to swap. The setup path left, to
  ``u_lane[3].u_detect.sum_i[31]``, has no cell to swap. The list went unchanged into
  ``flow/eco_hold.swaps``; the reason lines print each path's slack as 0.0 ps, a unit fault of that
  version of the script (mended in 12f864c; the bars were compared in the timer's units).

Sign-off
--------

The sign-off command at ca168d8 (``signoff run signoff/chukar.toml --record -j 12``, 1 h 4 min)::

    FAIL  electrical   7 of 13 items passed
        fail slew/func/SS: 19 pins over; worst clkbuf_3_5_0_clock_port_net_split0/A 0.0837 ns (at most
          0.07), clkbuf_3_5_0_clock_port_net_split1/A 0.08148 ns (at most 0.07)
        (5 pins over at TT and at FF, the same in shift)
    FAIL  slack        35 of 36 items passed
        fail setup/func/SS: -0.000419 ns (at least 0), u_lane[3].u_detect.term_i[0]$_DFF_P_/QN to
          u_lane[3].u_detect.sum_i[31]$_DFFE_PP_/D; 1 of 43582 endpoints miss
    PASS  ir           2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  routing      6 of 6 items passed, 3851 s
    SIGNOFF FAIL chukar (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen,
      antenna, levels, faults, record

- Drop (estimates, SRAMs at 2 mW): VDD 0.78% (5.49 mV at ``clkbuf_6_35_0_clock_port_net_regs``, 202.1,
  28.4 um), VSS 0.69% (4.82 mV at ``clkbuf_leaf_468_clock_port_net_regs``, 245.8, 27.5 um); averages
  0.29 and 0.26 mV. Both within the block's 1% share: the drop goal passes. Power 80.1 mW at TT.
- Slack: one setup miss, -0.4 ps at SS in ``func``, on a lane adder path whose cells are SLVT but its
  launching register, which the swap proposal left alone because its hold paths at FF keep less than
  15 ps. Hold +4.2 ps, the worst over both modes and every corner.
- Slew: 19 pins over 70 ps at SS. The worst are the inputs of the copies of ``clkbuf_3_5_0`` and
  ``clkbuf_3_4_0`` of the memory and gate tree (``clock_port_net``), which the split placed up to 25 um
  from their driver on the top net ``clknet_2_2_0_clock_port_net``, left alone; the others are data pins,
  up to 81.0 ps in the threshold-voltage step's own extraction, whose drivers that step found nothing
  more to swap on. ``full-07`` had no data pin over 70 ps. This ECO placed 2,826 hold buffers against
  810, from a worst hold of -46.1 ps before its repairs; the cause was not traced in this run.
- Routing, LVS, DRC, grid, macros, equivalence, the bench, coverage, mutants, the gate-level runs (24 of
  24), power, drop, timing constraints and ``rebuilt`` pass.
- Figures in ``runs/signoff.csv``: 158,926 cells after synthesis, cell area 26,521 um2, 1,044,510 um of
  wire, 87,432 timed endpoints.

Project scripts
---------------

Run on the ECO's database at ca168d8, as ``make signoff`` runs them:

- ``make report-physical``: 10 of 11 pass. Skew of ``clk`` over 20,960 sinks 64.5 ps at SS (275.8 to
  340.3 ps) and 48.3 ps at FF; insertion delay 340.3 ps at SS; ``pclk`` skew 6.8 ps; trunk-layer share
  92.2%; SLVT 10.0% (20,108 of 201,912 cells); hold buffers 2.0% (7,165); utilization 61.2%. It fails
  the clock net slew at SS::

      FAIL clock net slew SS: 83.7 ps (target <= 45 ps), clkbuf_3_5_0_clock_port_net_split0/A; 15 of 27629
        pins over, extracted from the routed wires, the same at both corners

  Five of the fifteen are the inputs of ``clkbuf_3_5_0`` and ``clkbuf_3_4_0`` and their copies on the top
  net ``clknet_2_2_0_clock_port_net`` (75.7 to 83.7 ps); the other ten are at most 50.3 ps. Of the ten
  that the report lists, the next are the root buffer inputs of two gated update-engine nets
  (``g_row[10]`` 50.3 ps, ``g_row[8]`` 47.7 ps), a copy on another top net
  (``clkbuf_3_3_0_clock_port_net_split0_split0`` 49.8 ps) and two leaf buffer inputs of the register tree
  (46.5 ps). ``full-07`` had 20 pins over, worst 62.8 ps.
- ``make scan-shift``: 12 of 12 chains (21,024 flops).
- ``make timing-reports``: agrees with sign-off (setup -0.4 ps at SS and hold +4.2 ps at FF in ``func``;
  ``shift`` setup +851.5 ps at SS).
- ``make ir-map``: ``full-08-ir-vdd.png`` and ``full-08-ir-vss.png`` (scale to the 1% share); mean pin drop
  0.044% on VDD.

The chain of commands after the flow's final report
---------------------------------------------------

``make eco`` (ECO, its route, the threshold-voltage step, final report and GDS), ``make eco-hold-find``,
``make eco-vt`` with the committed list, ``make -j3 views``, the views copied to ``views/`` and
committed, ``signoff run signoff/chukar.toml --record -j 12``, ``make report-physical
PHYSICAL_RESULTS=build/chukar/results/asap7/chukar/eco``, ``make scan-shift`` on the ECO's netlist,
``make -j6 timing-reports`` and ``make ir-map``.

The second pass: the first ECO's ``6_final.odb`` and ``6_final.sdc`` copied back into the ECO results,
``make eco-fix`` (its pass, route, threshold-voltage step with the finder, final report and GDS), ``make
-j3 views``, the views committed (668fbaf), then the sign-off command and the project's scripts as above.

The second ECO pass
-------------------

``make eco`` now runs one pass of ``flow/eco_fix.tcl`` after the first ECO's route (``ECO_FIX_PASSES``
1), and ``make eco-vt`` runs the finder itself and applies its list (``flow/eco_hold.swaps`` is now
``runs/full-08-hold.swaps``). The pass ran twice on the first ECO's routed database above (the one
sign-off judged at ca168d8), on a copy kept under ``/var/cache``; no step before it ran again.

Attempt a, at 10a8225 (``make eco-fix``):

- Clock split: 3 passes with 5, 1 and 1 copies. ``clknet_2_2_0_clock_port_net``, left alone by the
  split as a top net, had its driver moved half of the way to its loads' centre, from (224.0, 90.9) to
  (226.8, 67.9) um: by the placement estimate the worst load pin went from 75.2 to 52.6 ps and the net
  that feeds the driver, ``clknet_0_clock_port_net``, from 43.8 to 53.3 ps (three quarters of the way
  gave 42.9 and 59.5 ps). The first run of the pass, at b5ef610, stopped at legalization: the moved
  driver had been locked where it stood off the site grid (mended in 10a8225).
- Repairs: 407 slew buffers in 302 nets, 7 drivers resized and 1 buffer on routed-slew nets, 33 setup
  buffers, 602 hold buffers; 1,284 cells new, resized or moved, 2,519 nets routed again.
- Route from the guides: 0 violations, 43 min 38 s, peak 47.8 GB. Threshold-voltage step: 83 cells to
  SLVT; setup +1.9 ps and hold +4.2 ps (its own extraction); the finder found nothing to swap.
- One data pin over 70 ps: ``_201835_/A`` at 70.5 ps, on ``net136863``, whose driver ``repair_design``
  had resized from BUFx3 to BUFx4 on the placement estimate of a net that the route takes 2.5 times its
  half-perimeter (15.4 fF of wire). No threshold-voltage swap of the driver, the cell before it or the
  net's loads brought it under 70 ps (probe, 70.4 to 70.6 ps). Sign-off was not run on this database.

Attempt b, at c38d492 (``make eco-fix`` from the same first-ECO database): the routed-slew step
(``flow/eco_slew.tcl``) now runs first, on every net as routed, then ``repair_design``, then the step
again. The first run of this order, at 83a0a26, stopped in ``repair_design`` on the parasitics that the
step's new nets left (EST-0104); c38d492 reads the placement estimate and the routed extraction again
between the two.

- Clock split and driver move as in attempt a.
  Before the repairs (changed nets on their estimate) setup -17.8 ps and hold -27.7 ps in both attempts.
- Repairs: the routed-slew step first, 1,181 pins over its 56 ps target on 331 nets: 209 drivers resized
  and 137 buffers; then ``repair_design`` 189 buffers in 108 nets; the step again, 1 driver; 33 setup
  buffers, 176 cells resized, 602 hold buffers. 1,342 cells new, resized or moved, 2,601 nets routed
  again.
- Route from the guides: 0 violations, 42 min 42 s, peak 47.8 GB. Threshold-voltage step: 34 cells to
  SLVT (one for slew); setup +0.4 ps and hold +3.0 ps (its own extraction); the finder found nothing to
  swap.
- One data pin over 70 ps in the step's own extraction: ``_226103_/A2`` at 71.4 ps, the one load of
  ``net126724``, 36 um from its driver, a BUFx2 (SLVT) of the flow's placement repair whose output is
  at 68.5 ps on 11.3 fF of wire. The routed-slew step had taken that driver from LVT to SLVT (59.5 to
  51.8 ps on the first route's wires); the pass's route, which routes every net again from its guides,
  gave the net a longer wire. No swap mends it.

Sign-off after the second pass
------------------------------

Attempt b's database, with its views committed as 668fbaf, the sign-off command at 668fbaf
(``signoff run signoff/chukar.toml --record -j 12``, 1 h 8 min)::

    OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst _226103_/A2 0.07141 ns (at most 0.07) [open: ...]
        fail slew/shift/SS: 1 pins over; worst _226103_/A2 0.07141 ns (at most 0.07) [open: ...]
    FAIL  slack        36 of 37 items passed
        fail pending/setup/func/SS: nothing fails under the pending row chukar:slack:setup/func/SS:
          remove the row
    SIGNOFF FAIL chukar (not signed off): 27 passed; failed: slack; open: electrical; not applicable:
      frozen, antenna, levels, faults, record

- Slack: every setup and hold item passes, both modes, SS, TT and FF: setup +0.4 ps at SS in ``func``,
  hold +5.7 ps at FF. The one failed item is the pending row of full-08's setup miss, which no longer
  fails; the row is now removed. ``signoff run signoff/chukar.toml --only slack,electrical -j 8`` at
  c34a7b7 on the same database, with its own output folder: slack 36 of 36 items passed, electrical open
  on its row (SIGNOFF PARTIAL, as any run with ``--only``). The whole run was not made again.
- Slew: one pin over 70 ps at SS, ``_226103_/A2`` at 71.4 ps (above), none at TT and FF; the row of
  ``signoff/pending`` now names it.
- Drop (estimates, SRAMs at 2 mW): VDD 0.78% (5.49 mV), VSS 0.69% (4.80 mV); the drop goal passes.
  Power 80.3 mW at TT.
- Routing, LVS, DRC, grid, macros, equivalence, the bench, coverage, mutants, the gate-level runs (24 of
  24), power, placement, timing constraints and ``rebuilt`` pass. 202,880 cells routed, cell area
  26,603 um2, 1,045,138 um of wire (``runs/signoff.csv``).

Project scripts on the same database, as ``make signoff`` runs them:

- ``make report-physical``: 10 of 11 pass. Skew of ``clk`` 70.0 ps at SS (273.2 to 343.2 ps) and 45.2 ps
  at FF; insertion delay 343.2 ps at SS; ``pclk`` skew 7.9 ps; trunk-layer share 92.3%; SLVT 10.1%; hold
  buffers 2.2% (7,767); utilization 61.3%. Clock net slew at SS fails: 17 of 27,643 pins over 45 ps,
  worst 62.5 ps at ``clkbuf_3_3_0_clock_port_net_split0_split0/A``; every pin listed is a buffer input on
  a top net below the clock port (53.8 to 62.5 ps), ``clkbuf_3_5_0_clock_port_net_split0/A`` now at
  59.4 ps against 83.7 ps before the pass.
- ``make scan-shift``: 12 of 12 chains.
- ``make timing-reports``: agrees with sign-off (setup +0.4 ps at SS and hold +5.7 ps at FF in ``func``;
  ``shift`` setup +852.7 ps at SS).
- ``make ir-map``: worst 0.784% on VDD and 0.685% on VSS, mean pin drop 0.044% and 0.040%; the maps
  differ little from ``full-08-ir-vdd.png`` and ``full-08-ir-vss.png`` and were not committed again.

Open after ``full-08``
----------------------

- One data pin at 71.4 ps against the 70 ps limit at SS after the second pass, on a net whose route
  came out longer than the one its repair was timed on. A repair of it needs new cells and another
  route; the pass's routed-slew target (56 ps) left this net 18 ps under the limit, and its new route
  took 20 ps of that and more.
- Clock net pins over 45 ps at SS after three attempts: 17, worst 62.5 ps, all on the top nets of the
  tree below each clock port; listed in ``signoff/pending``.
- A whole uninterrupted ``make signoff`` of one commit with the second pass in it (about 5 h 20 min by
  this run's stage times), and ``signoff run --release``, were not run.
- 2,826 hold buffers in the first ECO against 810 in ``full-07``, from a worst hold of -46.1 ps before its
  repairs: not traced.
- Sign-off's electrical check cannot hold clock nets to the SDC's 45 ps (a ``tool:`` row), tried again
  on 2026-12-27 with the installed OpenROAD: unchanged.
