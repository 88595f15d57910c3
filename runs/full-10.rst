Release run: the RTL of ``function-05`` through ``make signoff``
=================================================================

Run ``full-10`` lays out the RTL as it stands (the chain-end repair of commit 62b24a2; the bench of
``function-05``) with the flow of ``full-09`` and takes it through ``make signoff``, the release run.
Timing is at SS with the end-of-life derates. Figures resting on the SRAMs' typical-only views are
estimates.

How it was run
--------------

``make signoff`` started at 06:52 from a clean checkout of commit ff41978, with ``build/`` an empty
folder under ``/var/cache``. Synthesis gave 159,394 cells and the placement's repair left WNS -41.5 ps
(its estimate), both as in ``full-09``. At 07:46 the clock tree stage stopped on signal 11 inside the
jemalloc allocator, in ``report_clock_skew`` after the tree and the memory clock moves had reported, and
then hung in the signal handler, which took a lock inside the allocator again. ``full-09``'s first
attempt had stopped the same way inside ``write_db``. The allocator is there for the detailed router's
memory, and every stage before the route ran under it, since ``make finish`` preloads it for the whole
chain. Commit cc56edf runs the stages up to global route with the C library's allocator, at the same
thread count (14), and only the router's stages under jemalloc. The hung process was stopped, the
checkout moved to cc56edf (a change to ``flow/flow.mk`` only), and ``make signoff`` started again at
07:48; it took up the flow at the clock tree stage from the saved placement.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Notes
   * - Synthesis
     - 7 min 38 s
     - 159,394 cells, as in ``full-09``
   * - Floorplan, grid
     - 1 min 52 s
     -
   * - Placement
     - 34 min 57 s
     - global placement 14 min 28 s, repair 17 min 30 s (WNS -41.5 ps after it, estimate), detailed 2 min
       23 s; these ran under jemalloc, while the gate-level probe below ran beside them
   * - Clock tree
     - 7 min 28 s
     - the second attempt, with the C library's allocator
   * - Global route stage
     - 42 min 49 s
     - setup repair after the tree 27 min 17 s, 4,993 hold buffers; no overflow (23.82% of the
       resources used), 1,326,625 um of wire, the same total as ``full-09``
   * - Flow's detailed route
     - 25 min 39 s
     - iteration 0 only, peak 48.7 GB
   * - Fill, merge, final report
     - 5 min 15 s
     -

The flow reached its final report at 09:10, 2 h 18 min after the start, of which 1 h 21 min ran from
the restart at the clock tree stage. The ECO started then on the flow's routed database.

The first ECO (09:10 to 11:02, its route from the guides 74 min) and the second pass (repair to 11:20,
its route to 0 violations after iteration 5 by 12:27) gave the same figures as ``full-09`` at every step
read: 2,428 hold buffers and 156 pins over 66 ps after the first ECO's threshold-voltage step (111
drivers to SLVT), and 1,852 cells changed, 1,131 hold buffers and 3,568 nets routed again in the pass.

Open
----

- The session ended while the second pass's threshold-voltage step and final report were still to run,
  so the views, the sign-off command and the project's scripts did not run on ``full-10``. Nothing of
  it is signed off.
- A gate-level probe (``signoff run --only gatesim``, 07:04 to 07:14, on the synthesized netlist and
  the floorplan's netlist standing in for the final one) passed 24 of 24 items, ``cut`` and
  ``dmrs_close`` included, with a detection latency of 24 cycles in every run. It is not the final
  netlist's run.
