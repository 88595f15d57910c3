Seventh full pass: the chain-end repair laid out with full-08's flow
=====================================================================

Run ``full-09`` lays out the RTL of ``function-04`` (the repair of a group's offset 63 at the reseed
chain's end, commit 62b24a2) with the flow of ``full-08``'s second ECO pass, unchanged. Timing is at SS
with the end-of-life derates. Figures resting on the SRAMs' typical-only views are estimates.

How it was run
--------------

``make eco`` started at 07:20 from a clean checkout of commit 62b24a2, with ``build/`` an empty folder
under ``/var/cache``. At the end of the clock tree stage OpenROAD stopped on signal 11 inside
``write_db`` (in odb's writer of a technology layer's corner spacing rule, after the tree, the scan
reorder and the legalization had finished and reported). ``make eco`` was started again at 08:27 in the
same checkout; it took up the flow at the clock tree stage from the saved placement, and the stage
passed. The crash was not traced; it did not come back.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis
     - 5 min 17 s
     - 159,394 cells (``function-03``'s RTL in ``full-08``: 158,926)
   * - Floorplan, grid
     - 1 min 13 s
     -
   * - Placement
     - 24 min 13 s
     - global placement 10 min 6 s, repair 12 min 10 s (WNS -41.5 ps after it, estimate), detailed 1 min
       38 s
   * - Clock tree
     - 5 min 34 s
     - the second attempt; the first stopped on signal 11 after 4 min 6 s
   * - Global route stage
     - 30 min 22 s
     - repair after the tree (setup 19 min 25 s), no overflow (23.8% of the resources used), 1,326,625
       um of wire
   * - Flow's detailed route
     - 25 min 25 s
     - iteration 0 only, peak 48.9 GB
   * - Final report
     - 3 min 12 s
     -

The ECO started at 09:33 on the flow's routed database. The top ``make eco`` was stopped after its
first ECO's route had begun, so that the second pass could be started by hand once the first ECO's
result had been read; ``make eco-fix`` is the command that ``make eco`` runs for its one pass
(``ECO_FIX_PASSES`` 1), and it ran with no change.

The first ECO and its route
---------------------------

- Clock split: 4 passes with 54, 16, 6 and 3 copies; 7 clock gates to ICGx8DC; the 8 memory clock
  drivers to BUFx16f. ``clknet_0_clock_port_net`` (42.3 ps) stayed over the 40 ps aim, a top net left
  alone.
- Repairs, from worst setup -64.3 ps and hold -42.1 ps after the split (the flow's routed wires, the
  changed nets on their estimate): 1,272 slew buffers in
  855 nets, 136 setup buffers, 2,428 hold buffers (``full-08``: 2,826; ``full-07``: 810); 4,495 cells
  new, resized or moved, 8,442 nets to route again.
- Its route from the guides: 0 violations after iteration 4, about 58 min with the guides.
- Threshold-voltage step (its own extraction): setup -38.9 ps to +5.5 ps with 648 cells to SLVT; 111
  drivers to SLVT for slew; hold -7.3 ps. It left 156 pins over 66 ps, the worst 195.1 ps at
  ``_202246_/A``: most of the worst are loads of the ECO's hold buffers (BUFx2), on their routed wires.
- ``make eco-hold-find``: 19 swaps (registers from LVT to RVT), then setup +5.5 ps and hold -5.9 ps at
  ``u_cordic.g_stage[5].state[60]/SI``, with no cell left to swap.

So the first ECO alone is far from the limits, worse in slew than ``full-08``'s (32 pins over 66 ps),
and the second pass is needed.

The second ECO pass
-------------------

``make eco-fix`` first stopped at 11:12, in the routed-slew step, on a pin it could not look up: the
input ``u_inv_ram.u_macro/wd_in[100]`` of the inverse memory, over the 56 ps target, whose bus brackets
the lookup escaped (mended in 85b57a2, with ``tests/flow/slew_pin_test.tcl``). It ran again at 11:33 at
that commit on the same first ECO database:

- Clock split: 2 passes, 5 and 0 copies. Two top nets below the clock port had a load pin over 60 ps:
  the driver of ``clknet_2_1_0_clock_port_net`` moved half-way toward its loads (77.4 ps to 57.2 ps on
  the placement estimate, the net above at 52.9 ps) and that of ``clknet_2_2_0_clock_port_net`` a
  quarter of the way (60.8 to 50.4 ps, the net above at 54.3 ps).
- Routed-slew step first: 1,268 pins over 56 ps on 431 data nets; 287 drivers resized, 167 buffers;
  then ``repair_design`` with 185 buffers in 121 nets, and the routed-slew step again (3 resized, 1
  buffer); 11 setup buffers; 1,131 hold buffers for 547 endpoints. Setup and hold were +5.5 and -5.9
  ps on the first ECO's routed wires, and -10.6 and -31.7 ps after the split and the moves (the changed
  nets on their estimate); after the repairs +3.6 and +10.0 ps. 1,852 cells new, resized or moved, 3,568
  nets to route again.

Its detailed route from the guides began at 11:50 and ended at 12:48 with 0 violations after iteration
5 (30,326, 5,343, 3,655, 115 and 8 violations after iterations 0 to 4; peak 41 GB by iteration 1). Its
threshold-voltage step, in its own extraction of the routed wires: setup -32.8 ps to +5.1 ps with 102
cells to SLVT, hold +1.3 ps, and one driver to SLVT for slew (``_189743_/A1`` at 67.5 ps), after which
no pin was over 66 ps. These are the best figures of any ECO's own extraction so far; the sign-off
command is the judge, and it has not run. The finder then proposed 6 swaps (setup +5.1 ps, hold +2.4 ps
after them, in its own extraction), and the final report and GDS followed. ``make -j3 views`` built the
views from that database, committed as c9f7842. The sign-off command and the project's scripts did not
run on ``full-09``.

What the run shows
------------------

- The flow and the first ECO take longer on this netlist than on ``full-08``'s: 1 h 35 min against 1 h
  11 min to the flow's final report (setup repair after the tree 19 min against 13 min, the flow's route
  25 min against 17 min), and about 58 min against 40 min for the first ECO's route.
- The first ECO's hold repair (2,428 buffers from hold -42.1 ps after the split) leaves many
  of its BUFx2 hold buffers on long routed wires: 156 data pins over 66 ps after its threshold-voltage
  step, worst 195.1 ps. ``full-08``'s first ECO left 32. Why the hold misses on the routed wires are this
  large after the flow's repair at +9.7 ps on its estimate was not traced; the clock tree's routed
  latencies against their estimates are the first suspect.
- A whole ``make signoff`` with the one ECO pass would take about 5 h 30 min on this netlist: the flow 1 h
  35 min, the first ECO about 1 h 25 min, the pass about 1 h 25 min, the views 4 min, the sign-off
  command about 1 h 10 min, the project's scripts about 15 min.

Open
----

- Sign-off's own figures on the pass's database, at every corner in both modes (the pass's own
  extraction: setup +5.1 ps, hold +2.4 ps, no pin over 66 ps).
- The sign-off command and the project's scripts on ``full-09``, and the gate-level runs of the new
  ``dmrs_close`` on its netlists.
- The clock tree stage's crash in ``write_db`` (signal 11), which did not come back on the second attempt.
