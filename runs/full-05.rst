Third full pass: slew margin and ICGx4 clock gates, routed, signed off before and after its ECO
===============================================================================================

Run ``full-05`` rebuilds ``full-04`` from the floorplan (RTL of commit 82d7971) with the M8 strap offset
midway between rails, the scan_out buffers beside their ports, a 20% slew margin in every
``repair_design``, ICGx4 clock gates, and the SRAM drivers kept at or after the earliest register. The
repairs after the tree moved into the global route stage (commit 2dfefa1). Timing is at SS with the
end-of-life derates. Figures resting on the SRAMs' typical-only views are estimates. The global route
database was routed in detail (commit 931fd7a, the same flow), then the ECO on the routed database (commit
e4a15b8 and later, below) repaired it and routed the changed nets again.

Placement
---------

The slew margin made the placement repair insert 6,311 buffers instead of 1,329 (+1.6% area against
+0.4%). The setup repair started at WNS -194.0 ps instead of -106.7 ps and ended at -1.4 ps (+0.6 ps in
``place-05``).

Clock tree stage
----------------

In the clock tree stage, ``repair_design`` after the balancing and the scan restitching stopped on a stale
pin in three trials::

   [ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.
   Signal 11 received ... rsz::RepairDesign::repairDriver

It failed with and without the slew margin, and with the balancing buffers made by ``insert_buffer``. The
same database, written and read again, passed it (1,388 buffers). The repairs after the tree now run
at the start of the global route stage (``flow/cts_repair.tcl``).

``make report-physical PHYSICAL_STAGE=4_cts`` (placement parasitics, before the hold repair):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-04``
     - ``full-05``
     - Target
   * - ``clk`` registers at SS
     - 292.1 to 336.7 ps
     - 293.7 to 335.3 ps
     - insertion at most 350 ps
   * - SRAM clock pins at SS
     - 273.2 to 285.8 ps
     - 312.6 to 331.1 ps
     - within the skew window
   * - ``clk`` skew at SS and FF, every sink
     - 63.4 and 49.2 ps
     - 41.7 and 36.3 ps
     - at most 80 ps
   * - Gates delayed by balancing buffers
     - 0
     - 21
     -

With the ICGx4 the gated branches arrive earlier, so 21 gates were delayed to the median. One level up,
every SRAM would have landed before the earliest register, so no driver moved, and the SRAMs sit 19 to
37 ps after the earliest register.

Global route stage
------------------

.. list-table::
   :header-rows: 1

   * - Step
     - ``full-04``
     - ``full-05``
   * - Slew repair after the tree
     - 1,739 buffers
     - 4,873 buffers in 1,755 nets
   * - Setup after the tree, before repair
     - WNS -61.2 ps, 110 endpoints
     - WNS -472.7 ps at ``scan_out[10]``, 212 endpoints
   * - Hold buffers after the tree
     - 2,642
     - 4,858
   * - Global route overflow
     - 0 (24.0% usage)
     - 0 (24.2% usage)
   * - Setup after the global route repair
     - WNS -10.8 ps
     - WNS -295.6 ps at ``scan_out[10]``, 38 endpoints, TNS -0.83 ns
   * - Hold buffers at global route
     - 664
     - 379

Two causes are open:

- The ``scan_out`` ports miss setup at SS in ``func`` by up to 296 ps against their 625 ps output
  budget. The path report of ``scan_out[10]`` on the global route database (placement parasitics) reads
  the last flop, then 35 ``BUFx2`` repeaters about 7 um apart over the 264 um to the output buffer
  beside the port, 22 ps each, 790 ps in all; the other long chains end the same way (7 to 33
  repeaters). The slew repair after the tree buffered these nets far more densely than the slew limit
  needs, and the setup repair did not take the repeaters out again. The ECO now removes the repeaters
  that serve such a run alone and places ``BUFx8`` at most 60 um apart along it
  (``flow/scan_out_repeaters.tcl``). On this database with placement parasitics, every ``scan_out``
  port then has 278 ps of slack or more at SS (100 um apart: 302 ps, with a slower edge).
- The SRAM clocks, left at the leaf level, landed 19 to 37 ps after the earliest register, and the hold
  repair after the tree inserted 4,858 buffers, about 2,200 more than in ``full-04``. A delay buffer in
  front of a driver moved one level up would put the SRAMs at the early edge, between the two
  placements. Not run.


Detailed route
--------------

The detailed route of the global route database ran alone on the machine from 15:08 with 14 threads and
the jemalloc allocator, and ended with no violation after iteration 6, in 1 h 29 min (``full-04``:
iteration 7, 1 h 37 min). The router reported a peak of 47.8 GB. Sampled once a minute, the process held
at most 46.4 GiB resident, with at most 4.7 GB in swap.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Violations after it
   * - Pin access
     - 3 min 42 s
     -
   * - Iteration 0
     - 22 min 43 s
     - 28,309
   * - Iteration 1
     - 31 min 43 s
     - 3,867
   * - Iteration 2
     - 18 min 56 s
     - 2,349
   * - Iteration 3
     - 8 min 57 s
     - 77
   * - Iterations 4 and 5
     - 49 s
     - 8, 8
   * - Iteration 6
     - 56 s
     - 0

The routed wire is 1,037,394 um (M2 220,352, M3 342,479, M4 307,839, M5 75,361, M6 81,032, M7 10,328).
Fill, the final report and the GDS took 4 minutes. Without fill and tap cells the routed design holds
200,599 instances.

ECO on the routed database
--------------------------

``make eco`` (commit e4a15b8) copied the routed database into the variant ``eco`` and ran the repair on
the routed wires, extracted with the platform's OpenRCX rules. Its own lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before the repair
     - setup WNS -271.0 ps, TNS -534.9 ps; hold WNS +4.1 ps; 137 pins over the slew limit (worst 183 ps
       at ``place135470/A`` and 151 to 163 ps at the ``value[7]`` inputs of the update engine's tap
       registers, and clock pins up to 113 ps)
   * - ``scan_out`` repeaters
     - 203 ``BUFx2`` removed from the 12 runs, 34 ``BUFx8`` placed
   * - Slew repair
     - 310 violations found; 322 buffers in 258 nets, 60 cells resized
   * - Setup repair
     - 23 endpoints, WNS -53.2 to +0.2 ps (worst at ``u_lane[3].u_detect.partial_iq_low[18]``); none
       of them a ``scan_out`` port any more
   * - Hold repair
     - 204 endpoints, 189 hold buffers, hold WNS +10.0 ps with the margin
   * - To route again
     - 641 new, resized or moved cells; 1,328 nets

The ECO's detailed route first kept the wires of the nets that the ECO left alone:

- The first session stopped after 13 minutes, at 20% of iteration 0, with ``[ERROR DRT-1231] Pin
  u_update_engine.g_word\[15\].value\[0\]$_DFF_P_/SE does not have access point``.
- After the wires of the five nets on that flop were destroyed, a second call in the same session, and
  a fresh session from the saved database (commit a1df2e8), each counted 1,988,472 violations at 30% of
  iteration 0 (3,170,606 at 60%), where the full detailed route had 8,763. Both were stopped.

Cause: the router reads every net's guide (1,824,651 from the repaired database; 1,824,089 in the full
route) and assigns tracks to all of them (845,997 vertical wires, 845,389 in the full route), so its
first iteration routes every net again whether or not it kept its wires, and each kept wire stands in
the way of the nets routed around it. Sign-off therefore first ran on the routed database before the
ECO (``-D variant=base``, below).

Fix (commit c5f1566): ``flow/eco_route.tcl`` destroys every signal wire (199,391 nets) and routes all nets
from their guides, the untouched nets keeping the guides of the flow's global route. The router ran
alone with 14 threads and the jemalloc allocator:

.. list-table::
   :header-rows: 1

   * - Iteration
     - Violations after it
     - Time
     - Peak (router's report)
   * - 0
     - 45,199 (full route: 44,880)
     - 24 min 18 s
     - 47.8 GB
   * - 1
     - 4,983
     - 34 min 0 s
     - 47.8 GB
   * - 2
     - 2,992
     - 20 min 57 s
     - 47.8 GB
   * - 3
     - 73
     - 10 min 20 s
     - 47.8 GB
   * - 4, 5, 6 (guide tiles)
     - 12, 6, 6
     - 2 min 4 s
     - 47.8 GB
   * - 7 (stubborn tiles)
     - 0
     - 1 min 9 s
     - 47.8 GB

In all 1 h 33 min; wire 1,037,390 um. Sampled every 30 s, the process held at most 46.5 GiB with 4.3 GB
of swap in use. Antenna check: no violation. Fill, the final report and GDS followed.

Sign-off on the routed database before the ECO
----------------------------------------------

``signoff run signoff/chukar.toml -D variant=base --record`` (commit f6908e4 with the pending list of
commit 931fd7a) took 45 minutes and ended::

   SIGNOFF FAIL chukar (not signed off): 24 passed; failed: drc, slack, clocks; open: electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - ``full-04`` (checks run alone)
     - ``full-05`` (whole run)
   * - Setup, registers, SS
     - +15.8 ps
     - +4.9 ps (``row_layer[0]`` to the lane's ``a_re_0[9]``)
   * - Output setup, ``func``
     - met
     - ``scan_out[10]`` -272.6 ps at SS (4 of 134 outputs), -27.4 ps at TT, +123.0 ps at FF
   * - Hold
     - +3.2 ps
     - +7.4 ps at FF (``apb_paddr[1]``), +15.1 ps at TT, +28.7 ps at SS
   * - Data slew, SS, TT, FF
     - 355, 58, 58 pins over
     - 139, 99, 96 pins over, worst 183 ps at ``place135470/A``
   * - Clock slew, TT
     - pass
     - 35 of 20,877 pins over 45 ps, worst 111 ps
   * - DRC, 118 of 589 windows
     - M8.S.1, 268 markers
     - no rule beyond the 18 that stock blocks break; the pending row is stale
   * - Static drop, VDD and VSS
     - 1.56% and 2.25%
     - 1.66% and 1.80% (79.1 mW at TT, an estimate)
   * - LVS, routing, grid, macros, placement
     - pass
     - pass
   * - Bench, coverage, mutants, equivalence, gate-level runs
     - not run
     - pass

The drop maps of ``make ir-map`` (now redrawn from the recorded sign-off run of the fourth ECO's
threshold-voltage step, below, with the same worst pins) are ``full-05-ir-vdd.png`` and
``full-05-ir-vss.png``; in this run the worst pins
are ``clkbuf_6_22_0_clock_port_net_regs`` (VDD, 11.6 mV) and ``u_mag_ram.rdata[187]`` (VSS, 12.6 mV),
both near the channel memories at y = 151 um.

``make timing-reports`` on the same database and sign-off's extraction agreed with sign-off (summary
lines)::

   mode   corner group         setup_wns  setup_tns   hold_wns   hold_tns setup_failing hold_failing
   func   ss     design           -272.6     -541.2       28.7        0.0             4            0
   func   tt     design            -27.4      -27.4       15.1        0.0             1            0
   func   ff     design            123.0        0.0        7.4        0.0             0            0
   shift  ss     design            987.6        0.0       28.7        0.0             0            0
   shift  tt     design           1067.8        0.0       15.1        0.0             0            0
   shift  ff     design           1115.5        0.0        7.4        0.0             0            0

The gate-level runs on the routed netlist (sign-off's ``gatesim``, 9 tests with 4 seeds each) printed
``FIGURE detect_latency_cycles 24`` in all 36 runs and ``FIGURE update_latency_cycles 318`` in all of
them; the four ``workload`` runs, which measure it, also printed ``FIGURE subcarrier_interval_cycles 8``.

Project scripts on the routed database
--------------------------------------

``make report-physical`` (wires extracted with the platform's OpenRCX rules):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``full-04``
     - ``full-05``
     - Target
   * - ``clk`` insertion delay at SS
     - 350.8 ps
     - 348.1 ps
     - at most 350 ps
   * - ``clk`` skew over every sink, SS and FF
     - 87.1 and 59.4 ps
     - 63.3 and 55.2 ps
     - at most 80 ps
   * - SRAM clock pins at SS
     - the earliest sinks, from 263.8 ps
     - 305.7 to 322.9 ps (registers 284.8 to 348.1 ps)
     - inside the window
   * - Trunk-layer share
     - 91.2%
     - 89.6% (17,906 of 19,989 um above the leaves)
     - at least 90%
   * - Hold buffers
     - 0.9% (3,306)
     - 1.5% (5,237: scan links 650, SRAM inputs 425, other 4,162)
     - below 8%
   * - SLVT share
     - 11.0%
     - 11.3%
     - at most 25%
   * - Utilization
     - 59.2%
     - 60.9%
     - at most 70%

Clock wire by layer (um), above the leaves and at them: M2 214 and 11,585; M3 558 and 18,404; M4 720
and 9,626; M5 592 and 2,248; M6 10,161 and 484; M7 7,745 and 61. ``make scan-shift`` on the routed
netlist: 12 of 12 chains pass.

Sign-off on the first ECO's routed database
-------------------------------------------

``signoff run signoff/chukar.toml --record -j 12`` on the ECO's database (commit c5f1566) was stopped
after 58 minutes, in its routing check, to give the router of the second ECO (below) the machine's
memory; it recorded nothing. Every other check had ended:

- Pass: lock, size, design, structure, bench, coverage, equivalence, mutants, gate-level runs (18 of 18
  items), LVS, DRC, RTL, placement, crossings, grid, power, parasitics, corners, IR drop, macros,
  constrained, exceptions, SDC. ``rebuilt`` compared the committed views with views built from the
  database before the ECO, so it says nothing about this one.
- Slack: every ``scan_out`` port met its budget (the output setup pending row had nothing left under
  it), but register setup at SS fell to -260.5 ps (179 endpoints, -8.028 ns in all), worst from
  ``lane_bcast_sample[3]`` to ``u_lane[3].u_detect.partial_ii_low[19]``, through
  ``wire158049`` and ``wire158048``, two ``HB1xp67`` hold cells that the ECO's slew repair had placed on
  a long wire (slew 0.18 and 0.20 ns). Hold met: +10.0 ps at FF.
- Data slew: 443 pins over 70 ps at SS, 162 at TT, 68 at FF (worst 0.1997 ns at ``wire158047/A``).
- Clock slew at TT: 31 pins over 45 ps, worst 110.4 ps at the same tap register as before the ECO.

Cause: ``eco.tcl`` never called ``set_dont_use``, so the ECO's repairs used cells that the flow keeps out
(225 ``HB1xp67`` in its netlist, none in the flow's). The repair also timed its new nets without
parasitics (``EST-0027``, wire load models), which is why it saw +0.2 ps. Commit 96ad733 applies the
flow's ``DONT_USE_CELLS`` in the ECO.

``make report-physical`` on that database: insertion delay 347.8 ps and skew 63.6 ps at SS (55.8 ps at
FF), trunk-layer share 89.7% (17,914 of 19,979 um), hold buffers 1.6% (5,426), SLVT 11.3%, utilization
61.0%. ``make scan-shift``: 12 of 12 chains pass.

Trunk-layer share and clock slew: cause
---------------------------------------

``make report-physical`` now names the nets above the leaves with wire below M6 (commit 4e7680c). On
the first ECO's database all 857 have some (the escapes from the buffers' M1 pins), and 163 have none
on M6 or M7. The worst are the root nets of the update engine's tap entry clocks, for example
``clknet_0_u_update_engine.g_tap[2].g_layer[2].entry_clk``: five pins over 32 um, 49.5 um of wire on
M2 to M5 and none on the trunk layers. Its guides from the global route lie on M4 and M5 only. The
global route log of ``full-05`` shows why these nets left the trunk layers: while removing overflow
it disabled the non-default rule of 19 clock nets, all of them tap entry clocks of the update engine
(``[WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: ...entry_clk``), and routed others
of the same family on M4 and M5. The overflow that the global route
reported at its 25th congestion iteration (``congestion-25.rpt``, 28 entries) lies between x = 133 and
141 um and y = 86 and 94 um, with up to 207 of 18 to 21 horizontal tracks used in one cell of the grid,
and its sources are these entry clocks: the tap entries' clock gates and the root buffers of their
trees stand together there, so their trunk wires all start in a few cells of the grid. The worst
clock slew pin (``g_tap[7].g_layer[2].value[31]``, 110 ps at TT) sits on a leaf net
(``clknet_2_2__leaf_...g_tap[7].g_layer[2].entry_clk``) of the tree of
``u_update_engine.g_tap[7].g_layer[2].entry_clk``, one of the 19. The ECO keeps the global route's
guides, so the fix belongs to the flow before the global route: spreading those clock gates and root
buffers (not run).

.. figure:: full-05-grt-congestion.png

   Routing congestion of the ``full-05`` global route database (``make place-image
   IMAGE_STAGE=5_1_grt``): the densest spots lie below the channel memories' pin corners and in a band
   from there to the middle of the die, which holds the tap entry clock gates at x = 133 to 141 um,
   y = 86 to 94 um.

Second ECO
----------

``make eco`` with commit 96ad733 (same input database, repairs held to the flow's cells):

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before the repair
     - setup WNS -271.0 ps, TNS -534.9 ps; hold WNS +4.1 ps (as in the first ECO)
   * - ``scan_out`` repeaters
     - 203 removed, 34 ``BUFx8`` placed
   * - Slew repair
     - 310 violations; 380 buffers in 285 nets, 35 cells resized
   * - Setup repair
     - 8 endpoints, WNS -46.6 to +0.04 ps (25 cells resized, 30 pin swaps)
   * - Hold repair
     - 203 endpoints, 188 hold buffers, hold WNS +10.0 ps with the margin
   * - To route again
     - 657 new, resized or moved cells; 1,210 nets (every net routed from its guides)

Its detailed route from the guides (router alone, 14 threads, jemalloc) ended with no violation after
iteration 6, in 1 h 39 min at a reported peak of 47.8 GB: iteration 0 left 44,997 violations (26 min),
1 left 4,894 (37 min), 2 left 3,115 (21 min), 3 left 68 (11 min), 4 and 5 left 3 (2 min), and the
stubborn-tile iteration 6 left none (1 min). Wire 1,037,368 um. Fill, the final report and GDS followed.
The netlist holds no ``HB1xp67``.

``make report-physical`` on the second ECO's database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Second ECO
     - Target
   * - ``clk`` insertion delay at SS
     - 348.4 ps
     - at most 350 ps
   * - ``clk`` skew over every sink, SS and FF
     - 63.4 and 55.2 ps (registers and SRAMs, 285.0 to 348.4 ps at SS)
     - at most 80 ps
   * - Trunk-layer share
     - 89.6% (17,927 of 20,002 um above the leaves; 161 of 857 nets above the leaves have no wire on
       M6 or M7)
     - at least 90%
   * - Hold buffers
     - 1.6% (5,425: scan links 699, SRAM inputs 425, other 4,301)
     - below 8%
   * - SLVT share
     - 11.3%
     - at most 25%
   * - Utilization
     - 61.0%
     - at most 70%

Clock wire by layer (um), above the leaves and at them: M2 213 and 11,644; M3 557 and 18,397; M4 733
and 9,580; M5 573 and 2,258; M6 10,161 and 484; M7 7,766 and 61. ``make scan-shift`` on its netlist:
12 of 12 chains pass.

Sign-off on the second ECO's database
-------------------------------------

``signoff run signoff/chukar.toml --record -j 12`` (commit 9511871, the views rebuilt from this
database; pending list of commit 96ad733) took 71 minutes and ended (recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL chukar (not signed off): 26 passed; failed: slack; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record


- Pass: lock, rebuilt, size, design, structure, bench, coverage, placement, equivalence, mutants,
  gate-level runs, RTL, crossings, grid, parasitics, corners, power, macros, LVS, DRC, IR drop (1.65%
  on VDD, 1.80% on VSS, estimates with each SRAM at 2 mW), constrained, exceptions, SDC, routing, goals.
- Slack: every ``scan_out`` port meets its budget (the output setup pending row had nothing left under
  it and is removed). Register setup at SS -65.7 ps (27 of 43,268 endpoints, -0.588 ns in all), worst
  ``lane_bcast_sample[13]`` to ``u_lane[3].u_detect.partial_iq_low[18]``, through the ECO's slew buffers
  ``wire157940``, ``wire157941``, ``wire157820`` and ``wire157821``. Hold: +8.5 ps at FF, +17.6 ps at TT,
  +32.5 ps at SS, in both modes.
- Slew: 58 pins over 70 ps at SS, 26 at TT, 28 at FF (139, 99 and 96 before the ECO); worst 113.4 ps
  at SS at the clock pin of ``u_update_engine.g_tap[7].g_layer[2].value[31]``, then ``clkbuf_0_pclk/A``
  at 92.8 ps.
- Clock slew at TT: 36 of 20,877 clock pins over 45 ps, worst 111.25 ps at the same tap register
  (35 and 111 ps before the ECO). The other clock checks pass (skew, insertion and the rest: 14 of 16).
- The gate-level runs on the final netlist (9 tests, 4 seeds each) printed ``FIGURE
  detect_latency_cycles 24`` in all 36, ``FIGURE update_latency_cycles 318`` in all 36, and ``FIGURE
  subcarrier_interval_cycles 8`` in the four ``workload`` runs.

Open after the second ECO
-------------------------

- Register setup at SS: -65.7 ps after the second ECO (27 endpoints), on the broadcast paths from
  ``lane_bcast_sample`` into the lanes' detectors, through the ECO's new slew-repair buffers. The ECO's
  repairs time new nets without parasitics (``EST-0027``); before the ECO these registers met by +4.9 ps.
- Slew: 58 pins over 70 ps at SS; the worst are clock pins of the tap entry clock trees (113.4 ps) and
  ``clkbuf_0_pclk/A`` (92.8 ps). Clock slew at TT: worst 111 ps on the same tree.
- Trunk-layer share 89.6%: the tap entry clock trunks on M4 and M5 around the global route's overflow.
  This and the clock slew need the tap entry clock gates and their root buffers spread before the global
  route, which means a new run from placement (not run).
- The SRAM clocks at the early edge (the delay buffer change) were not run; the hold buffers stay at
  1.6% of the cell area.
- ``make signoff`` from a clean checkout was not run: the global route stage alone takes over 2 hours and
  the ECO's detailed route 1 h 39 min.

Third ECO: the ECO's own view of timing
---------------------------------------

Two causes kept the second ECO from seeing what sign-off then found:

- Its extraction counted every via at zero ohm. The technology LEF gives the cuts no resistance, and
  sign-off's extraction sets them before it extracts. ``flow/eco.tcl`` now gives each cut the resistance
  that the layer parasitics file sets for it (17.2 ohm on V1 to V3, 11.8 on V4 and V5, 8.2 on V6 and V7,
  6.3 on V8).
- Its repairs timed every net they created or changed with wire load models (``EST-0027``), since
  nothing stood behind the extraction. Every net is now estimated from placement first, the extraction
  is read over the estimate, and each net that a repair changes is estimated again from its pins. The
  estimator refuses a repair after cell changes made since its estimate (``EST-0104``, seen once), so the
  scan_out repeaters and the new pclk port buffer are placed before it.

A buffer now stands beside the pclk port: its 72 um wire to the root buffer of pclk's tree left 91 ps
of slew at the port and 93 ps at the root buffer's input. The repairs keep a setup margin of 10 ps,
since a new net is timed from its placement estimate until it is routed.

``make eco`` (commit 8a4c9af, on the same routed database as the first two ECOs), its own lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Before the repair (after the ``scan_out`` repeaters and the pclk buffer)
     - setup WNS +4.9 ps (sign-off gave this database +4.9 ps; the second ECO saw -271.0 ps before
       its ``scan_out`` change), hold WNS +3.5 ps, 139 pins over the slew limit (sign-off: 139)
   * - ``scan_out`` repeaters
     - 203 removed, 34 ``BUFx8`` placed
   * - Slew repair
     - 312 violations; 386 buffers in 282 nets, 35 cells resized
   * - Setup repair
     - 28 endpoints under the margin, WNS -58.3 ps after the slew repair (the second ECO had seen
       -46.6 ps on 8 endpoints), ended at +9.3 ps: 5 buffers removed, 22 inserted, 75 cells resized
       (20 larger, 55 to a faster threshold voltage), 42 pin swaps
   * - Hold repair
     - 207 endpoints, 190 hold buffers, hold WNS +10.0 ps
   * - After the repair
     - no data pin over the slew limit; the 26 left are clock pins (tap entry leaves, the trunk nets
       into the leaf buffers, and the pclk port, whose old 72 um wire the estimate still held)
   * - To route again
     - 710 new, resized or moved cells; 1,309 nets (every net routed from its guides)

The two nets that no repair touches (``clknet_0_clock_port_net_regs`` and ``clknet_0_pclk``) kept their
extracted wire capacitance through the repairs (19.45 fF and 10.67 fF before and after).

The first detailed route of this repair ended with no violation after iteration 7, in 1 h 24 min, but
one net unrouted: ``net157822`` (8 um, from the new slew buffer ``wire157827`` to ``place108855``) had
no global route guide, so the router, which routes from guides, never saw it. Both pins had an access
point; touching the net for another incremental global route gave it no guide either. Commit 0515cf6
(``flow/eco_guides.tcl``) makes the ECO look for nets without guides after its global route, route them
again, and give any still left guides of their own over their pins' bounding box (M1 at the pins, M2
and M3 over the box), failing if one remains. The repaired database of this run got the same procedure
in a session of its own (``net157822``: M2 and M3 over x = 224.01 to 232.56 um, y = 91.20 to 92.34 um),
and its detailed route ran again.

Its second detailed route from the guides (router alone, 14 threads, jemalloc) ended with no violation
after iteration 6, in 1 h 26 min at a reported peak of 47.8 GB: iteration 0 left 45,480 violations
(22 min), 1 left 4,899 (33 min), 2 left 2,988 (18 min), 3 left 83 (8 min), 4 and 5 left 9 (1 min),
and the stubborn-tile iteration 6 left none (4 min). Wire 1,037,425 um; no antenna violation; every net
routed. Fill, the final report and GDS followed.

``make report-physical PHYSICAL_RESULTS=build/chukar/results/asap7/chukar/eco`` on the third ECO's
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Third ECO
     - Target
   * - ``clk`` insertion delay at SS
     - 346.8 ps
     - at most 350 ps
   * - ``clk`` skew over every sink, SS and FF
     - 62.5 and 54.0 ps (registers 284.3 to 346.8 ps at SS, SRAMs 305.2 to 323.6 ps)
     - at most 80 ps
   * - ``pclk`` at SS and FF
     - registers 111.7 to 123.1 ps at SS; skew 10.7 ps at FF (the new port buffer adds its delay)
     - 
   * - Trunk-layer share
     - 89.6% (17,920 of 20,007 um above the leaves; 163 of 858 nets above the leaves have no wire on
       M6 or M7)
     - at least 90%
   * - Hold buffers
     - 1.6% (5,427: scan links 699, SRAM inputs 425, other 4,303)
     - below 8%
   * - SLVT share
     - 11.3%
     - at most 25%
   * - Utilization
     - 61.0%
     - at most 70%

Clock wire by layer (um), above the leaves and at them: M2 213 and 11,604; M3 554 and 18,391; M4 723
and 9,605; M5 597 and 2,261; M6 10,171 and 485; M7 7,749 and 62. ``make scan-shift`` on its netlist:
12 of 12 chains pass. The layout picture ``doc/layout.png`` is redrawn from this database (``make
place-image IMAGE_STAGE=6_final`` with ``FLOW_RESULTS`` naming the ECO's results).

Sign-off on the third ECO's database
------------------------------------

``make views`` and ``make views-commit`` rebuilt the committed views from this database (commit
466ff92). ``signoff run signoff/chukar.toml --record -j 12`` (commit 0515cf6 with those views; pending
list of the second ECO) took 65 minutes and ended (recorded in ``runs/signoff.csv``)::

   SIGNOFF FAIL chukar (not signed off): 26 passed; failed: slack; open: clocks, electrical;
   not applicable: frozen, antenna, levels, faults, record

- Slack: all 36 timing items pass, in both modes at SS, TT and FF. Register setup at SS +7.0 ps
  (``lane_bcast_sample[16]`` to ``u_lane[3].u_detect.partial_qq_low[18]``; -65.7 ps after the second
  ECO), +323.1 ps at TT, +398.8 ps at FF; hold +32.5 ps at SS, +17.5 ps at TT, +8.9 ps at FF; the
  slowest ``scan_out`` port (``scan_out[7]``) has 292 ps at SS. The one failing item is the pending row
  for register setup, which now has nothing under it; the row is removed from ``signoff/pending``
  after this run. With the new pending list, ``signoff run signoff/chukar.toml --only slack --out
  /var/cache/chukar/so-slack -j 6`` (21 minutes, not recorded) ended ``PASS slack 36 of 36 items
  passed`` (SIGNOFF PARTIAL, since the other checks were left out). ``make timing-reports`` on the same database and the views' extraction gave the same
  worst figures (func at SS: setup +7.0 ps, hold +32.5 ps; at FF hold +8.9 ps; no failing endpoint in
  either mode at any corner).
- Slew: 25 pins over 70 ps at SS, 22 at TT, 24 at FF (58, 26 and 28 after the second ECO), all of
  them clock pins: 8 tap register clock pins on leaf nets of the update engine's tap entry clocks
  (worst 107.9 ps at ``u_update_engine.g_tap[7].g_layer[2].value[31]``) and 17 leaf buffer inputs on
  the trunk nets ``clknet_6_16_0_clock_port_net_regs``, ``clknet_6_21_0_clock_port_net_regs`` and
  ``clknet_3_3_0_clock_port_net`` (70.5 to 85.9 ps). Each of those trunk nets drives 12 or 13 leaf
  buffers over 60 to 100 um of minimum-width wire on M6 and M7; the tree stage's non-default rule,
  which 637 of the 801 nets above the leaves carry, doubles the spacing only (M6 and M7: 32 nm wide,
  64 nm apart), so it would not lower their resistance. ``clkbuf_0_pclk/A`` and the ``pclk`` port left
  the list with the port buffer. No data pin is over the limit.
- Clock slew at TT: 36 of 20,877 clock pins over 45 ps, worst 105.69 ps at the same tap register
  (111.25 ps after the second ECO). All 36 lie on 13 leaf nets of the tap entry clocks
  (``clknet_2_*__leaf_u_update_engine.g_tap[k].g_layer[l].entry_clk``), whose clock gates and root
  buffers stand together where the global route overflowed. The other clock checks pass (14 of 16).
- Pass: lock, rebuilt, size, design, structure, bench, coverage, placement, equivalence, mutants,
  gate-level runs, RTL, crossings, grid, parasitics, corners, power, macros, LVS, DRC, IR drop (1.65%
  on VDD at ``clkbuf_6_22_0_clock_port_net_regs``, 1.80% on VSS at ``u_mag_ram.rdata[187]``; estimates
  with each SRAM at 2 mW), constrained, exceptions, SDC, routing (0 opens in 201,016 signal nets, 0
  shorts, 0 rule violations), goals. Power 79.2 mW; wire 1,037,400 um.
- The gate-level runs on the final netlist (9 tests, 4 seeds each) printed ``FIGURE
  detect_latency_cycles 24`` in all 36, ``FIGURE update_latency_cycles 318`` in all 36, and ``FIGURE
  subcarrier_interval_cycles 8`` in the four ``workload`` runs (the same in the 36 runs on the
  synthesized netlist).

Open after the third ECO
------------------------

- Slew at SS (25 clock pins) and clock slew at TT (36 pins): the tap entry clock leaves around the
  global route overflow, and three trunk nets with 12 to 13 leaf buffers each. The fixes belong before
  the ECO: spreading the tap entry clock gates and their root buffers before the global route, and
  smaller trunk clusters (or shorter buffer spacing) in the tree stage. Neither was run; both need a
  run from placement.
- Trunk-layer share 89.6%: the tap entry clock trunks on M4 and M5 around the same overflow.
- The SRAM clocks at the early edge (the delay buffer change) were not run; the hold buffers stay at
  1.6% of the cell area.
- ``make signoff`` from a clean checkout was not run: the global route stage alone takes over 2 hours
  and the ECO's detailed route 1 h 26 min.

Fourth ECO: slow clock nets split
---------------------------------

The third ECO repaired no clock net, and every pin that sign-off still found over a slew limit was on
one. Reading those nets on its database gave two kinds:

- Leaf nets of the update engine's tap entry clocks. Each entry clock has a root buffer and four leaf
  buffers; all 32 root buffers stand at x = 135 to 137 um, y = 87 to 91 um, since every entry's
  registers are spread over the same tap store, and their leaf buffers stand around them. The worst leaf
  net (``clknet_2_2__leaf_...g_tap[7].g_layer[2].entry_clk``, 8 registers) spans 10 by 23 um but took
  140 um of wire on M2 to M6 around the dense spot: 105.7 ps at TT at its registers' clock pins.
- Trunk nets from a ``BUFx24`` to 12 or 13 leaf buffers over 60 to 160 um (``clknet_3_3_0_clock_port_net``
  has 182 um of wire, nearly all on M6 and M7): 70 to 86 ps at SS at the leaf buffers' inputs.

``flow/clock_split.tcl`` (commit aa7024f) splits such nets inside the ECO, before its repairs. It
selects every clock net with a clock pin over 40 ps or a buffer input over 55 ps at SS in the ECO's own
extraction (limits 45 ps at TT and 70 ps at SS; the routed slews at SS ran about 2 ps above those at TT),
clusters the net's sinks by place (k-means, one cluster more for each time the worst pin reaches the
limit, at most three), keeps the cluster nearest the driver on it and gives each other cluster a copy of
the driver on the same inputs, placed at the cluster's centre or at most 25 um from the driver toward
it. Each copy stands at its driver's level, so no sink gets another stage. A second pass reads the
estimate of the changed nets and found nothing more to split. Two limits came from trials on the base
database: with each copy at its cluster's centre, the wire to the copies of ``clknet_6_16_0`` and
``clknet_6_21_0`` (up to 93 um) took the net above them, ``clknet_3_2_0_clock_port_net_regs``, to
81.8 ps in the estimate; and a clock pin limit of 38 ps also split two register leaf nets whose pins
sign-off had put at 35.5 and 36.4 ps. The setup repair no longer removes buffers: with the split in
place its first pass stopped on ``GRT-0703`` (no route segment at a merged net's pin).

``make eco`` (commit aa7024f, same base database as the first three ECOs), its own lines:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - Clock split
     - 26 nets over the limits (17 tap entry leaf nets, 9 trunk nets), 29 driver copies; worst load
       pin before it 113.2 ps; none left over the limits after it
   * - Clock latency in the ECO's view (slow and fast corner together)
     - latest register 348.1 ps before the split, 323.5 ps after
   * - Before the repair
     - setup WNS +4.9 ps (as in the third ECO), hold WNS -28.3 ps (+3.5 ps in the third ECO: the
       registers below the split nets now launch earlier)
   * - Slew repair
     - 312 violations; 386 buffers in 282 nets, 35 cells resized (as in the third ECO)
   * - Setup repair
     - 14 endpoints, WNS -58.3 ps after the slew repair, ended at +10.3 ps: 26 buffers inserted, 63 cells
       resized (22 larger, 41 to a faster threshold voltage), 38 pin swaps
   * - Hold repair
     - 1,399 endpoints (worst at the scan input of ``u_tracker.d_step_i[2][1]``), 1,431 hold buffers,
       hold WNS +10.0 ps
   * - After the repair
     - only the ``pclk`` port and its buffer's input over the slew limit (the port's old extracted
       wire)
   * - To route again
     - 1,972 new, resized or moved cells; 3,805 nets (every net routed from its guides)

Its detailed route from the guides (router alone, 14 threads, jemalloc) ended with no violation after
iteration 7, in 1 h 35 min at a reported peak of 47.8 GB: iteration 0 left 44,994 violations (23 min),
1 left 5,153 (34 min), 2 left 3,006 (22 min), 3 left 91 (11 min), 4 left 5 (5 min), 5 and 6 left 2, and
the stubborn-tile iteration 7 left none. Wire 1,040,398 um; every net routed. Fill, the final report,
GDS and the views followed (``make views``, ``make views-commit``, commit 984554a).

``make report-physical PHYSICAL_RESULTS=build/chukar/results/asap7/chukar/eco`` on the fourth ECO's
database:

.. list-table::
   :header-rows: 1

   * - Figure
     - Fourth ECO
     - Third ECO
     - Target
   * - ``clk`` insertion delay at SS
     - 324.5 ps
     - 346.8 ps
     - at most 350 ps
   * - ``clk`` skew over every sink, SS and FF
     - 49.2 and 38.4 ps (registers 275.3 to 324.5 ps at SS, SRAMs 306.4 to 320.7 ps)
     - 62.5 and 54.0 ps
     - at most 80 ps
   * - ``pclk`` at SS
     - registers 112.1 to 123.6 ps, skew 11.5 ps
     - 111.7 to 123.1 ps
     - 
   * - Trunk-layer share
     - 89.6% (18,201.5 of 20,303.9 um; 161 of 867 nets above the leaves have no wire on M6 or M7)
     - 89.6%
     - at least 90%
   * - Hold buffers
     - 1.9% (6,668: scan links 753, SRAM inputs 425, other 5,490)
     - 1.6% (5,427)
     - below 8%
   * - SLVT share
     - 11.2%
     - 11.3%
     - at most 25%
   * - Utilization
     - 61.2%
     - 61.0%
     - at most 70%

Clock wire by layer (um), above the leaves and at them: M2 215 and 11,742; M3 563 and 18,364; M4 728
and 9,231; M5 597 and 1,654; M6 10,271 and 392; M7 7,931 and 27. The worst nets above the leaves below
M6 are still the root nets of tap entry clocks (``clknet_0_...g_tap[2].g_layer[2].entry_clk``, 50.6 um
below M6 and none on M6 or M7). ``make scan-shift`` on its netlist: 12 of 12 chains pass.

Before sign-off, the flow's own extraction of this database (the final report's SPEF, read at TT and SS
in a session of its own, not recorded) gave no register clock pin over 45 ps at TT (worst 35.6 ps, at
``u_update_engine.g_tap[6].g_layer[0].value[2]``), so the clock slew row left ``signoff/pending``. At SS
it gave 18 pins over 70 ps: the leaf buffer inputs of ``clknet_3_2_0_clock_port_net_regs`` (up to
75.7 ps), which now also drives two copies, and data pins on nets around x = 157 to 191 um,
y = 129 to 140 um that the route took 2 to 3.5 times their bounding box (worst 102.1 ps at
``wire158021/A``: 26 um of half-perimeter, 90 um of wire on M2 to M5).

Sign-off on the fourth ECO's database
-------------------------------------

``make views`` rebuilt the views from this database and ``make views-commit`` committed them (commit
984554a, which also removed the clock slew row from ``signoff/pending``). ``signoff run
signoff/chukar.toml --record -j 12`` (commit 984554a) took 76 minutes and ended (recorded in
``runs/signoff.csv``, commit 173977b)::

   SIGNOFF FAIL chukar (not signed off): 27 passed; failed: slack; open: electrical;
   not applicable: frozen, antenna, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Item
     - Fourth ECO
     - Third ECO
   * - Clock slew at TT (limit 45 ps)
     - pass: worst 35.6 ps at ``u_update_engine.g_tap[6].g_layer[0].value[2]``, 0 of 20,877 pins over
     - 36 pins over, worst 105.7 ps
   * - Slew at SS, TT and FF (limit 70 ps)
     - 18, 3 and 3 pins over; worst 102.1 ps at ``wire158021/A`` (SS)
     - 25, 22 and 24 pins over, all clock pins
   * - Register setup at SS
     - -24.4 ps, 10 of 43,268 endpoints, 92.0 ps in all (``lane_bcast_sample[19]`` to
       ``u_lane[3].u_detect.partial_iq_low[19]``)
     - +7.0 ps
   * - Register setup at TT and FF
     - +302.7 and +394.3 ps
     - +323.1 and +398.8 ps
   * - Hold at SS, TT and FF
     - +32.4, +17.1 and +1.9 ps (FF: ``beam_data[46]`` to ``u_ingress.in_data[46]``)
     - +32.5, +17.5 and +8.9 ps
   * - Slowest ``scan_out`` port at SS
     - +275.4 ps
     - +292 ps
   * - IR drop, VDD and VSS (SRAMs at 2 mW, estimates)
     - 1.56% and 1.83%
     - 1.65% and 1.80%
   * - Power at TT, workload run
     - 79.16 mW
     - 79.16 mW

Routing (0 opens in 202,295 signal nets, 0 shorts, 0 rule violations), LVS, DRC, grid, macros,
placement, equivalence, RTL, the bench, coverage, mutants, crossings and all 36 gate-level runs pass
(``FIGURE detect_latency_cycles 24`` in each; update latency 318 and interval 8 as before). The launch
registers of the 10 setup misses hang below ``clkbuf_6_16_0_clock_port_net_regs``, one of the split trunk
nets; the net above it, ``clknet_3_2_0_clock_port_net_regs``, now also drives two of the copies
(12 loads, 55.2 fF, 43.4 ps at SS), and the ECO had timed that net from its old extraction, which lacks
the wire to the copies, and the split net itself from its placement estimate: together about 30 ps
too early at the launch. The slew misses at SS are the leaf buffer inputs on that same net (up to 75.7 ps)
and data pins on nets around x = 157 to 191 um, y = 129 to 140 um that the route took 2 to 3.5 times
their bounding box (``wire158021/A``: 26 um of half-perimeter, 90 um of wire on M2 to M5).

Threshold-voltage step after the route
--------------------------------------

A setup miss of 24.4 ps left by a route is what a swap to a faster threshold voltage repairs without
touching a wire: the LVT, RVT and SLVT variants of an ASAP7 cell share footprint and pins.
``flow/eco_vt.tcl`` (``make eco-vt``; ``make eco-route`` now runs it before the final report and GDS)
extracts the routed database with the ECO's own extraction, and chooses the cells of each setup path
under a 5 ps margin to move to SLVT, worst path first, leaving registers, clock gates and the clock tree
alone; it fails if the swaps leave a hold miss that was not there before. Run on the fourth ECO's routed
database, its own lines (the same in both versions of the step described below):

.. list-table::
   :header-rows: 1

   * - Round
     - Endpoints under 5 ps
     - Cells to SLVT
     - Setup WNS after it
   * - before
     - 
     - 
     - -24.4 ps (TNS -92.0 ps: sign-off's figures for this database)
   * - 1
     - 18
     - 57
     - -13.0 ps
   * - 2
     - 3
     - 6
     - -9.2 ps
   * - 3
     - 2
     - 4
     - -1.3 ps
   * - 4
     - 1
     - 6
     - +6.9 ps

Hold stayed at -1.5 ps in its view throughout (sign-off put hold at +1.9 ps at FF on the same database;
the step times both corners with one extraction).

The first version of the step wrote its database after the extraction, and that database was wrong:
read, extracted and written, the fourth ECO's database takes 434 MB instead of 485 MB (read and written
alone, 485 MB), with the same numbers of nets, routed nets, guides and instances, but its wires are not
the routed ones. A whole sign-off run on it (commit 173977b, stopped after DRC and LVS, not recorded)
found 15 wires, vias or pins of the database missing from the GDS, and DRC markers that stock blocks
do not have: 47,677 of ``V1.M2.EN.2`` (enclosure of V1 by M2), 3,044 of ``M3.S.6``, 377 of ``M2.S.6``, 13
of ``V1.S.3`` and 2 of ``M4.S.2``. The step now writes only its list of swaps
(``6_1_fill_vt.swaps``), and ``flow/eco_vt_apply.tcl`` applies it to the routed database in a session
that extracts nothing.

Sign-off on the threshold-voltage step's database
-------------------------------------------------

``make eco-vt`` (commit 1754559) on the fourth ECO's routed database: the same 73 swaps (its own view:
setup -24.4 to +6.9 ps), applied in a session of its own; the database, DEF and GDS have the sizes of
the routed database again. ``make views`` gave views equal to the committed ones. There was no time left
in the session for a whole recorded run, so ``signoff run signoff/chukar.toml --only
slack,electrical,drc,lvs,routing --out /var/cache/chukar/so-vt -j 12`` (SIGNOFF PARTIAL, not recorded)
judged the database:

- Slack: PASS, 36 of 36 items in both modes at SS, TT and FF. Register setup at SS +6.9 ps (-24.4 ps
  before the step), hold +32.4 ps at SS and +1.9 ps at FF.
- DRC: PASS (3 of 3; no rule beyond a stock block's in the 118 windows). LVS: PASS (7 of 7).
- Electrical: OPEN, only on its pending row: 17 pins over 70 ps at SS, 3 at TT, 3 at FF (worst 102.1 ps
  at ``wire158021/A``); capacitance passes.
- Routing: PASS (6 of 6: no open, short or rule violation).

The run took 42 minutes and ended ``SIGNOFF PARTIAL chukar (not signed off): 4 passed; open:
electrical`` with the other checks left out.

``make timing-reports`` on the same database (the views' extraction) agrees: func at SS setup +6.9 ps,
hold +32.4 ps; hold +1.9 ps at FF; no failing endpoint in either mode at any corner. ``make
report-physical``: SLVT share 11.3% (22,811 cells); every other figure as after the fourth ECO.

A whole recorded run followed (``signoff run signoff/chukar.toml --record -j 12`` at commit 68e3882 on
the same database, 65 minutes): ``SIGNOFF OPEN chukar (not signed off): 28 passed; open: electrical``.
Electrical fails only on its pending row (17 pins over 70 ps at SS, 3 at TT and 3 at FF, the same pins as
in the partial run). Every other check passes, with the figures of the partial run for slack and these:

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - Register setup at SS, TT and FF
     - +6.9, +318.8 and +394.3 ps
   * - Slowest ``scan_out`` port at SS
     - +275.4 ps
   * - Hold at SS, TT and FF
     - +32.4, +17.1 and +1.9 ps
   * - Clock pins at TT
     - none over 45 ps, worst 35.6 ps (``u_update_engine.g_tap[6].g_layer[0].value[2]``)
   * - Port skew of ``clk`` at SS
     - 17.7 ps (at most 62.5 ps)
   * - IR drop, VDD and VSS (SRAMs at 2 mW, estimates)
     - 1.56% at ``clkbuf_6_22_0_clock_port_net_regs`` and 1.83% at ``u_mag_ram.rdata[187]``
   * - Power at TT, workload run
     - 79.17 mW
   * - Gate-level runs
     - 18 of 18 items, ``detect_latency_cycles`` 24, spread 0

``make ir-map`` redrew ``full-05-ir-vdd.png`` and ``full-05-ir-vss.png`` from this run.

Open after the fourth ECO
-------------------------

- Slew: 17 pins over 70 ps at SS after the threshold-voltage step (18 in the recorded run). They are the
  leaf buffer inputs on ``clknet_3_2_0_clock_port_net_regs``, which drives two of the new copies, and
  data pins on nets that the ECO's route detoured around x = 157 to 191 um, y = 129 to 140 um. The ECO
  times the nets it creates or changes from placement, so it could not see them. A further ECO, which
  would upsize or buffer those drivers and then route again, was not run: with its route and sign-off it
  takes about three hours.
- Trunk-layer share 89.6% against 90%: the tap entry clock trunks on M4 and M5 around the global
  route's overflow. This needs a new global route, with those clock gates and root buffers spread.
- The whole recorded sign-off run of the threshold-voltage step's database (commit 68e3882) ended
  SIGNOFF OPEN: electrical (slew) is the only check that fails.
- ``make signoff`` from a clean checkout was not run: the global route stage alone takes over 2 hours,
  and the ECO's detailed route 1 h 36 min.
- The SRAM clocks at the early edge (the delay buffer change) were not run.
