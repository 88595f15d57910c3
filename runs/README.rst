Runs
====

One row per run that decided something. Timing is at SS with the end-of-life derates, scan flops, clock
gates, OCV and uncertainty. WNS and TNS are setup figures of the ``func`` mode on the core clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Instances
     - WNS (ps)
     - TNS (ns)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - synth-01
     - a39db5e
     - synthesis
     - 152,674
     -
     -
     -
     -
     -
     - 26,607
     - ``synth-01.rst``
   * - mutants-01
     - a0f97b5
     - RTL (function checks)
     -
     -
     -
     -
     -
     -
     -
     - ``mutants-01.rst``
   * - place-01
     - a0f97b5
     - detailed placement
     - 183,182
     - -394.8
     - -354.3
     - -7.8
     - 0
     -
     - 23,850
     - ``place-01.rst``
   * - place-02
     - 2c073fe
     - detailed placement, setup repair
     - 184,112
     - -112.0
     - -28.8
     - -7.5
     - 0
     -
     - 24,181
     - ``place-02.rst``
   * - place-03
     - 720e8c8, Booth
     - detailed placement, no repair
     - 189,177
     - -286.6
     - -69.1
     - -9.0
     - 0
     -
     - 24,672
     - ``place-03.rst``
   * - full-01 (clock tree)
     - 97b006d on place-03
     - clock tree, hold repair
     - 209,040
     - -323.8
     -
     - -63.3
     -
     -
     - 26,905
     - ``full-01.rst``
   * - full-01 (global route)
     - 97b006d on place-03
     - global route, no repair
     - 209,040
     -
     -
     -
     - 0
     -
     - 26,905
     - ``full-01.rst``
   * - function-02
     - 82d7971
     - RTL (function checks)
     -
     -
     -
     -
     -
     -
     -
     - ``function-02.rst``
   * - scan-01
     - 006826e on place-02
     - scan shift, 12 chains
     - 184,120
     -
     -
     -
     -
     -
     -
     - ``scan-01.rst``
   * - place-04
     - 82d7971, flow f16708d
     - detailed placement, setup repair
     - 179,818
     - -1.9
     - -0.002
     - -7.4
     - 0
     -
     - 23,906
     - ``place-04.rst``
   * - full-02 (clock tree)
     - 3c23156 on place-04
     - clock tree, setup and hold repair
     - 211,241
     - -23.8
     -
     - +6.5
     -
     -
     - 26,998
     - ``full-02.rst``
   * - full-02 (global route)
     - 3c23156 on place-04
     - global route, no repair
     - 211,241
     -
     -
     -
     - 0
     -
     - 26,998
     - ``full-02.rst``
   * - full-02 (detailed route)
     - 3c23156 on place-04
     - detailed route, stopped in iteration 3
     - 211,241
     -
     -
     -
     -
     - 5,300 after iteration 2
     - 26,998
     - ``full-02.rst``
   * - logic-01
     - 1fc44e6, then 07d7dd1, on full-02 after global route
     - sign-off's logic checks and gate simulation
     - 211,241
     -
     -
     -
     -
     -
     -
     - ``logic-01.rst``
   * - full-03
     - 03e4040 on full-02 (clock tree)
     - detailed route (iteration 2), fill, GDS, whole sign-off run
     - 211,241
     - -36.1
     - -0.96
     - -8.1 (SS), -12.9 (TT)
     - 0 (global route)
     - 3,751 (router); 10 rules in sign-off's DRC
     - 26,998
     - ``full-03.rst``
   * - place-05
     - 843ee6c (RTL 82d7971)
     - detailed placement, setup repair
     - 179,227
     - -3.1
     - -0.017
     - -8.6 (FF)
     - 0
     -
     - 23,819
     - ``place-05.rst``
   * - cts-01
     - 03b8219 on place-05
     - clock tree, seven structures, no repair
     - 182,574 to 182,890
     -
     -
     -
     -
     -
     -
     - ``cts-01.rst``
   * - full-04 (clock tree)
     - 4e67a74 on place-05
     - clock tree, setup and hold repair
     - 187,121
     - +2.3
     -
     - +10.0 (with margin)
     -
     -
     - 25,291
     - ``full-04.rst``
   * - full-04 (global route)
     - 9ceb825 on place-05
     - global route, slew, setup and hold repair
     - about 188,700
     - -10.8
     - -0.034
     - +8.8 (with margin)
     - 0
     -
     -
     - ``full-04.rst``
   * - full-04 (detailed route)
     - 9ceb825 on place-05
     - detailed route (no cap), fill, GDS, own scripts, sign-off checks run alone
     - 188,693
     -
     -
     -
     -
     - 0 (router)
     - 25,427
     - ``full-04.rst``
   * - full-05 (global route)
     - 2dfefa1, RTL 82d7971
     - global route, slew, setup and hold repair; detailed route stopped unfinished
     -
     - -295.6 (scan_out)
     - -0.827
     - +10.0 (with margin)
     - 0
     -
     -
     - ``full-05.rst``
   * - full-05 (detailed route)
     - 931fd7a (flow of 2dfefa1), RTL 82d7971
     - detailed route (no cap), fill, GDS, own scripts, whole sign-off run (``-D variant=base``)
     - 200,591
     - +4.9 (registers); -272.6 (``scan_out[10]``)
     - -0.541
     - +7.4 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,395
     - ``full-05.rst``
   * - full-05 (first ECO)
     - e4a15b8, routed with c5f1566
     - ECO repair (no cell list), detailed route from the guides (no cap), fill, GDS, own scripts, sign-off stopped in its routing check
     - 200,933
     - -260.5 (registers, through ``HB1xp67`` wire buffers); scan_out met
     - -8.028
     - +10.0 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,428
     - ``full-05.rst``
   * - full-05 (second ECO)
     - 96ad733, routed with c5f1566; sign-off at 9511871
     - ECO repair (flow's cell list), detailed route from the guides (no cap), fill, GDS, views, own scripts, whole sign-off run (recorded)
     - 200,990
     - -65.7 (registers, through the ECO's slew buffers); scan_out met
     - -0.588
     - +8.5 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,433
     - ``full-05.rst``
   * - full-05 (third ECO)
     - 8a4c9af, guides fixed and routed with 0515cf6; views 466ff92
     - ECO repair (vias with resistance, estimates behind the extraction, pclk port buffer), detailed route from the guides (no cap), fill, GDS, views, own scripts, whole sign-off run (recorded), timing reports, drop maps
     - 201,016
     - +7.0 (registers); scan_out met
     - 0
     - +8.9 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,442
     - ``full-05.rst``
   * - full-05 (fourth ECO)
     - aa7024f; views 984554a
     - ECO with the clock net split (29 driver copies), detailed route from the guides (no cap), fill, GDS, views, own scripts, whole sign-off run (recorded)
     - 202,295
     - -24.4 (10 endpoints)
     - -0.092
     - +1.9 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,546
     - ``full-05.rst``
   * - full-05 (fourth ECO, threshold-voltage step)
     - 1754559; sign-off 68e3882
     - 73 cells to SLVT on the routed database, final report, GDS, views (unchanged), partial sign-off run (not recorded), timing reports, whole sign-off run (recorded: SIGNOFF OPEN, 28 checks pass, electrical open on its pending row), drop maps
     - 202,295
     - +6.9
     - 0
     - +1.9 (FF)
     -
     - sign-off's DRC passes
     - 26,546
     - ``full-05.rst``
   * - full-05 (second ECO pass)
     - 68e3882; views and sign-off 99993e7
     - second pass on the routed ECO database (1 clock net split, 116 nets buffered or resized, 149 hold buffers, 20 clock nets' guides moved to M6 and M7), detailed route from the guides (0 violations after iteration 6, 1 h 32 min, 47.8 GB), threshold-voltage step (no swap), GDS, views, own scripts (10 of 10 pass, trunk share 91.3%), scan shift 12 of 12, timing reports, whole sign-off run (recorded: SIGNOFF OPEN, 28 checks pass, electrical open on its pending row: 2 slew pins at SS, 1 at TT), drop maps
     - 202,586
     - +4.8
     - 0
     - +9.9 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,571
     - ``full-05.rst``
   * - full-05 (third ECO pass)
     - 1d2183c; views and sign-off 2c1badf
     - third pass on the second pass's routed database with the new slew step (1 clock net split, 75 buffers from repair_design, 9 drivers resized and 1 buffer on routed-slew nets, 218 hold buffers), detailed route from the guides (0 violations after iteration 6, 1 h 21 min, 47.8 GB), threshold-voltage step (no swap), GDS, views, own scripts (10 of 10 pass, trunk share 91.2%), scan shift 12 of 12, timing reports, whole sign-off run (recorded: SIGNOFF PASS, 29 checks pass), drop maps
     - 202,881
     - +0.5
     - 0
     - +9.9 (FF)
     -
     - 0 (router); sign-off's DRC passes
     - 26,595
     - ``full-05.rst``
   * - full-06
     - 1ee5905 from a clean checkout, stopped in the ECO; resumed at 86a44c2 in the same checkout
     - ``make signoff``: synthesis to the flow's route (first iteration only; global route with no tree NDR and no repair, 59 s, no overflow), ECO (8 min: 9 clock net splits, 1,136 slew buffers, 2 routed-slew buffers, 134 setup endpoints, 1,179 hold buffers), its detailed route from the guides (0 violations after iteration 6, 33 min, 47.8 GB), threshold-voltage step (25 cells to SLVT), GDS, views, whole sign-off run (recorded: SIGNOFF FAIL, 27 checks pass, rebuilt fails on the views committed before the run), own scripts (10 of 10 pass, trunk share 92.6%), scan shift 12 of 12, timing reports, drop maps; about 3 h 3 min in all
     - 199,354
     - +5.4
     - 0
     - +2.6 (FF)
     - 0
     - 0 (router); sign-off's DRC passes
     - 26,271
     - ``full-06.rst``
   * - function-03
     - 3dbeecd
     - RTL (function checks): the repairs of five faults found at the ports, their tests (bench runs
       ``cut``, ``short`` and ``settings``, the engine's unit bench) failing on the frozen RTL and passing
       on the repaired one; design, bench, coverage and mutants pass (27 of 30 and 17 of 20 caught)
     -
     -
     -
     -
     -
     -
     -
     - ``function-03.rst``
   * - full-07
     - 26a3937 from a clean checkout, moved to 2ac3827 before the ECO and to 3e2282b after the views;
       hold swap dd53dbd; sign-off 985b4d2
     - ``make signoff`` with the repaired RTL and the grid's pairs every 7.2 um: synthesis to the flow's
       route (iteration 0 only, no overflow at global route), ECO (4 clock split passes, 73 copies, 8
       memory clock drivers upsized, 1,158 slew buffers, 189 setup buffers, 810 hold buffers), its route
       from the guides (0 violations after iteration 7, about 44 min, 47.8 GB), threshold-voltage step
       (928 cells to SLVT), views; sign-off failed on one hold miss (-1.1 ps at FF), mended by one swap
       (then ``flow/eco_hold.swaps``, now ``runs/full-07-hold.swaps``); whole sign-off run (SIGNOFF OPEN, 28 checks pass, the drop goal open), own scripts (10 of 11 pass, clock
       net slew fails), scan shift 12 of 12, timing reports, drop maps
     - 199,246
     - +3.7
     - 0
     - +0.7 (FF)
     - 0
     - 0 (router); sign-off's DRC passes
     - 26,278
     - ``full-07.rst``
   * - full-08
     - 011fc91 from a clean checkout to the flow's final report; ECO again at 6db964b; swaps 8a6b21e;
       views and sign-off ca168d8
     - ``make signoff`` with 14 M9 straps at rail ends: synthesis to the flow's route (iteration 0 only,
       no overflow at global route); a first ECO with copies beside top-net drivers, taken back (36 pins
       over 70 ps in the project's timing report); the ECO again (4 clock split passes, 91 copies, 29
       clock gates to ICGx8DC, 8 memory clock drivers upsized, 1,267 slew buffers, 178 setup buffers,
       2,826 hold buffers), its route from the guides (0 violations after iteration 5, 40 min, 47.8 GB),
       threshold-voltage step (869 cells to SLVT), 28 swaps of ``make eco-hold-find``, views; sign-off
       (SIGNOFF FAIL, 27 checks pass, slack and electrical fail, the drop goal passes at 0.78% and
       0.69%), own scripts (10 of 11 pass, clock net
       slew fails), scan shift 12 of 12, timing reports, drop maps
     - 201,912
     - -0.4
     - -0.0004
     - +4.2
     - 0
     - 0 (router); sign-off's DRC passes
     - 26,521
     - ``full-08.rst``
   * - full-08, second ECO pass
     - the first ECO's routed database (8a6b21e); pass at c38d492 (a first attempt at 10a8225); views
       and sign-off 668fbaf
     - ``flow/eco_fix.tcl`` on the first ECO's routed database: clock split (3 passes, 7 copies), the
       driver of ``clknet_2_2_0_clock_port_net`` moved toward its loads, the routed-slew step first (209
       drivers resized, 137 buffers), ``repair_design`` (189 buffers), 33 setup and 602 hold buffers;
       its route from the guides (0 violations, 43 min, 47.8 GB), threshold-voltage step (34 cells to
       SLVT), the finder (no swap), views; sign-off (SIGNOFF FAIL on the stale pending row of the mended
       setup miss; electrical open, one pin at 71.4 ps; slack met everywhere), own scripts (10 of 11
       pass, clock net slew fails at 62.5 ps), scan shift 12 of 12, timing reports, drop maps
     - 202,880
     - +0.4
     - 0
     - +5.7
     - 0
     - 0 (router); sign-off's DRC passes
     - 26,603
     - ``full-08.rst``
   * - function-04
     - f270d43
     - RTL (function checks): the repair of a group's offset 63 at the reseed chain's end, its tests
       (bench run ``dmrs_close``'s chain-end sweep, the engine's unit bench) failing on the RTL before the
       repair and passing on the repaired one; design, bench, coverage and mutants pass (27 of 30 and 18
       of 20 caught)
     -
     -
     -
     -
     -
     -
     -
     - ``function-04.rst``
   * - full-09
     - 62b24a2 from a clean checkout; second ECO pass at 85b57a2 on its first ECO's database
     - ``make eco`` with the RTL of ``function-04``: synthesis to the flow's route (1 h 35 min without a
       clock tree stage that stopped on signal 11 in ``write_db`` and ran again; no overflow), first ECO
       (4 clock split passes, 79 copies, 1,272 slew buffers, 136 setup buffers, 2,428 hold buffers), its
       route (0 violations after iteration 4, about 58 min), threshold-voltage step and finder (setup
       +5.5 ps, hold -5.9 ps, 156 pins over 66 ps); second pass (stopped once on a memory bus pin,
       mended in 85b57a2) (1,852 cells changed, 1,131 hold buffers), its route (0 violations after iteration 5) and threshold-voltage step (own extraction: setup +5.1 ps, hold +1.3 ps, no pin over 66 ps); finder (6 swaps, hold +2.4 ps); sign-off not run
     - 
     - 
     - 
     - 
     - 0
     - 
     - 
     - ``full-09.rst``
   * - function-05
     - e2fd6d8
     - RTL (function checks): bench run ``cut`` gains three blocks cut inside the reseed chain of the
       block before; the monitor without its hold on a block's first beat fails it, the RTL passes;
       design, bench, coverage and mutants pass (27 of 30 and 18 of 20 caught)
     -
     -
     -
     -
     -
     -
     -
     - ``function-05.rst``
