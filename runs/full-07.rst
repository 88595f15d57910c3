Fifth full pass: the repaired RTL, the block's drop share and clock nets at 45 ps
=================================================================================

Run ``full-07`` lays out the RTL of ``function-03`` (five repairs found at the ports) once, with two
changes aimed at targets that ``full-06`` was held to only loosely: every clock net pin within 45 ps at
SS, and the static drop within the block's 1% share of the 3% limit. Timing is at SS with the
end-of-life derates. Figures resting on the SRAMs' typical-only views are estimates.

How it was run
--------------

``make signoff`` started from a clean checkout of commit 26a3937, with ``build/`` an empty folder under
``/var/cache``. The checkout was moved forward three times, each time before any stage read a changed
file, so every stage ran from the files of the commit it was at:

- to 3dbeecd during placement: the bench's new runs folded into three (sign-off allows twelve), which no
  layout stage reads;
- to 2ac3827 before the ECO: two faults in the clock split, found by a probe on another database while
  this run placed (below);
- to 3e2282b after the views: the views of this run committed, so that ``rebuilt`` compares them. The
  sign-off command was stopped as it started for this. ``make signoff`` then began the ECO again, since
  ``make`` takes it as out of date, and was stopped; the ECO's results were kept.

The sign-off command on that database failed on one hold miss (below). The miss was mended by a committed
swap list (dd53dbd), applied with ``make eco-vt`` on the ECO's routed database, the views were built
again (byte for byte equal to the committed ones), and the sign-off command and the project's scripts
ran by hand, as ``make signoff`` runs them, at commit 985b4d2.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis
     - 6 min 12 s
     - 
   * - Floorplan, grid
     - about 1 min
     - M9 pairs every 7.2 um
   * - Placement
     - about 18 min
     - global placement 11 min 43 s, repair 3 min 49 s, detailed 1 min 42 s
   * - Clock tree
     - 3 min 23 s
     - 
   * - Global route stage
     - 17 min 56 s
     - repair after the tree (setup 10 min 50 s), pin access 4 min, ``global_route`` 32 s, no overflow
   * - Flow's detailed route
     - 17 min 56 s
     - iteration 0 only, 45,178 violations, peak 46.7 GB
   * - Final report, GDS
     - about 3 min
     - 
   * - ECO
     - about 8 min
     - clock split (4 passes, 73 copies), 8 memory clock drivers upsized, 1,158 slew buffers in 754 nets
       and 83 resizes, 189 setup buffers, 810 hold buffers
   * - ECO's detailed route
     - about 44 min
     - every net from its guides; 46,150 violations after iteration 0, none after iteration 7; peak
       47.8 GB
   * - Threshold-voltage step, final report, GDS
     - about 7 min
     - 922 cells to SLVT for setup, 6 for slew; setup -27.7 ps before and +3.7 ps after in its own view,
       hold -2.0 ps
   * - Views
     - about 5 min
     - 

From the clean checkout to the views took 2 h 7 min; ``full-06`` took about 2 h.

The clock split
---------------

OpenSTA applies the SDC's ``set_max_transition -clock_path 45`` to no pin once clocks are propagated, so
neither the flow's repairs nor sign-off's electrical check held clock nets to it. ``make report-physical``
now checks every clock net pin at SS, and the ECO's split holds clock pins and tree buffer inputs alike to
40 ps (was 40 and 55 ps). A probe of the split on the tree database of a run of the frozen RTL, with
placement estimates, found two faults before this run's ECO: a later pass reused the copy names of an
earlier one and stopped on ``cannot create``, and splits climbed the tree pass by pass until a copy of the
buffer at the clock port loaded the port's own net (``clock_port_buffer/A`` from 41.5 to 117.6 ps). Copies
are now numbered past existing ones, and the three nets below each clock port are left alone. The eight
memory clock drivers (``BUFx6f``) each drive one 25 fF pin at 50.5 to 50.9 ps; a single load cannot be
split, so they become ``BUFx16f``. On that probe 177 clock net pins were over 45 ps before the split and
13 after it with the two nets below each port left alone; the third was added after it, untried.

In this run's ECO the passes selected 48, 21, 10 and 7 nets and placed 46, 18, 6 and 3 copies. After
its repairs the ECO still saw ``clknet_0_clock_port_net`` at 46.7 ps and ``clknet_2_2_0_clock_port_net``
at 43.8 ps, both left alone.

Sign-off
--------

The first sign-off run on the ECO's database (at 3e2282b, stopped once its results were read) failed on
``slack`` alone::

    FAIL  slack        34 of 36 items passed
        fail hold/func/FF: -0.001129 ns (at least 0), u_update_engine.phi[2][1]$_DFFE_PP_/QN to
          u_update_engine.residual[2][13]$_DFFE_PP_/SI; 1 of 43577 endpoints miss
        fail hold/shift/FF: -0.001129 ns ... the same link

The link has no cell between the registers, and the capture clock comes 40 ps after the launch
(``clkbuf_leaf_63`` and ``clkbuf_leaf_59`` below ``clkbuf_6_7__f``). A search for such misses, added to
the threshold-voltage step, aborted inside OpenSTA (a graph edge index assertion) and was taken out
again. The launching register's setup slack at SS is 240.6 ps through it (sign-off's extraction), so
``flow/eco_hold.swaps`` moves it from ``SDFHx1`` LVT to RVT, and ``make eco-vt`` applied it (the list is
kept in ``runs/full-07-hold.swaps``; it runs at 985b4d2). The step's own
search found nothing more to swap.

The sign-off run at 985b4d2 on the mended database::

    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed, 3850 s
    OPEN  goals        6 of 7 items passed
        fail ir_drop_pct: 1.4337 (at most 1) [open: ...]
    SIGNOFF OPEN chukar (not signed off): 28 passed; open: goals; not applicable: frozen, antenna,
      levels, faults, record

- Slack: register setup +3.7 ps at SS (+282.2 at TT, +359.7 at FF), hold +0.7 ps at FF (+24.5 at SS,
  +7.2 at TT) in ``func``; ``shift`` setup +882.9 ps at SS. Both thin margins.
- Slew: no data pin over 70 ps, worst 69.4 ps at SS (``_225856_/A``); register clock pins at TT at most
  27.3 ps.
- Drop (estimates, SRAMs at 2 mW): VDD 0.90% (6.27 mV at ``clkbuf_6_35__f_clock_port_net_regs``, 202.1,
  36.5 um), VSS 1.43% (10.0 mV at ``clkbuf_6_23__f_clock_port_net_regs``, 66.3, 150.7 um), mean 0.05%;
  22 VSS pins over 1%. Power 79.5 mW at TT. Maps: ``full-07-ir-vdd.png`` and ``full-07-ir-vss.png``
  (``make ir-map``, scale to the 1% share).
- Routing, LVS, DRC, grid, macros, equivalence, the bench, coverage, mutants and the gate-level runs
  (24 items, the new runs included, detection latency 24 in every run) pass; ``rebuilt`` passes, the
  views rebuilt after the hold swap being byte for byte the committed ones.
- Figures in ``runs/signoff.csv``: 158,926 cells after synthesis, cell area 26,278 um2, 1,021,212 um of
  wire, 87,432 timed endpoints.

Project scripts
---------------

Run on the mended database at 985b4d2, as ``make signoff`` runs them:

- ``make report-physical``: 10 of 11 pass. Skew of ``clk`` over 20,960 sinks 58.5 ps at SS (273.3 to
  331.8 ps) and 37.0 ps at FF; insertion delay 331.8 ps at SS (SRAM clock pins 281.9 to 296.8 ps);
  trunk-layer share 92.2%; SLVT 9.3% (18,574 of 199,246 cells); hold buffers 1.9% (6,567); utilization
  60.7%. It fails the clock net slew at SS::

      FAIL clock net slew SS: 62.8 ps (target <= 45 ps), clkbuf_3_4_0_clock_port_net_split0/A; 20 of 27565
        pins over, extracted from the routed wires, the same at both corners

  The pins over are inputs of buffers near the top of the clock tree (``clkbuf_3_4_0``,
  ``clkbuf_3_5_0``, ``clkbuf_2_0_0``, 46.8 to 62.8 ps), the buffers behind single-load clock gates of the
  update engine (``clkbuf_0_u_update_engine.g_row[11].beam_clk/A`` 57.3 ps) and such a gate's own output
  (48.0 ps). The check was first seen to fail on the tree database of the frozen RTL (177 pins over).
- ``make scan-shift``: 12 of 12 chains (21,024 flops).
- ``make timing-reports``: agrees with sign-off (setup +3.7 ps at SS, hold +0.7 ps at FF in ``func``).

Against ``full-06``
-------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-06``
     - ``full-07``
   * - Register setup at SS; hold at FF
     - +5.4 ps; +2.6 ps
     - +3.7 ps; +0.7 ps
   * - Worst clock net pin at SS
     - 67.6 ps (sign-off's data slew check)
     - 62.8 ps (``make report-physical``, 20 pins over 45 ps)
   * - Skew at SS; insertion delay
     - 48.4 ps; 325.3 ps
     - 58.5 ps; 331.8 ps
   * - Drop VDD; VSS
     - 1.56%; 1.95%
     - 0.90%; 1.43%
   * - Hold buffers; SLVT; utilization
     - 1.8%; 10.7%; 60.7%
     - 1.9%; 9.3%; 60.7%
   * - Cells after synthesis; routed
     - 160,780; 199,354
     - 158,926; 199,246
   * - Wire
     - 1,014,981 um
     - 1,021,212 um

Open after ``full-07``
----------------------

- The block's drop share: 1.43% on VSS against 1%. The second pair of straps cut the worst drop by a
  quarter; the worst pins are at large clock-tree buffers in the bays beside the north memories, which
  the next grid change has to serve (more stacks there, or those buffers under a pair).
- Clock net pins over 45 ps at SS: 20, worst 62.8 ps, after two attempts (``full-06``'s split at 55 ps
  on buffer inputs, this run's at 40 ps in four passes). A tree built for the limit, or repeaters in the
  top nets and behind the single-load gates, is the next attempt.
- Sign-off's electrical check cannot hold clock nets to the SDC's 45 ps (a ``tool:`` row).
- Thin margins: setup +3.7 ps at SS, hold +0.7 ps at FF.
- Not run: ``signoff run --release``, and a whole uninterrupted ``make signoff`` of one commit.
