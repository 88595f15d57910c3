Clock tree and global route of place-04
=======================================

Run ``full-02`` carries the ``place-04`` database (RTL of commit 82d7971) on with the flow of commit
3c23156: the clock tree with gate balancing, setup repair on the worst 5% of the failing endpoints and
hold repair with up to 40,000 passes, then global routing. Timing is at SS with the end-of-life derates
and propagated clocks, on placement parasitics. The SRAM figures are estimates.

Clock tree
----------

The stage took 21 minutes: 1.5 for setup repair and 12 for hold repair. Figures from
``make report-physical PHYSICAL_STAGE=4_cts``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - ``clk`` skew at SS and FF, over 20,795 registers and 8 SRAM clock pins
     - 72.4 ps and 73.0 ps
     - 80 ps
   * - ``clk`` insertion delay at SS
     - 527.3 ps (registers 454.9 to 507.6 ps, SRAMs 479.7 to 527.3 ps)
     - 350 ps
   * - ``pclk`` skew and insertion delay at SS
     - 9.5 ps and 153.2 ps
     - 80 ps and 350 ps
   * - Tree size
     - 621 nets above the leaves, 1,585 leaf nets, 3,418 buffers, 154 clock gates
     -
   * - Hold buffers
     - 27,994, 7.7% of the cell area
     - below 8%
   * - SLVT share
     - 7.8% of 211,241 cells
     - at most 25%
   * - Utilization
     - 62.0%
     - at most 70%
   * - Setup after the stage
     - WNS -23.8 ps (-38.9 ps before the repair; 63 endpoints left of 785)
     - 0
   * - Hold after the stage
     - WNS +6.5 ps at the worst corner, every one of 13,768 failing endpoints repaired
     - 0

The latest sink is an SRAM clock pin, 20 ps after the latest register. The inverse memory's nearest
ungated leaf buffer is 51.7 um from its clock pin. The registers alone spread over 52.7 ps.

The scan shift simulation (``scripts/scan_shift.sh``) on this stage's netlist, with its clock tree and
hold buffers, passed all 12 chains.

Global route
------------

Pin access took 16 minutes and the stage 27 minutes (10 threads), with no overflow and no repair after
routing (``SKIP_INCREMENTAL_REPAIR = 1``):

::

   Layer   Resource   Demand   Usage
   M2      1248784    615428   49.28%
   M3      1723441    608710   35.32%
   M4      1332073    396469   29.76%
   M5      1365803     62142    4.55%
   M6      1054209    109180   10.36%
   M7      1004806     27493    2.74%
   Total   7729116   1819422   23.54%

Detailed route
--------------

Detailed routing ran alone on the machine with 12 threads and the flow's arguments (ORFS
``detail_route.tcl``), from the global route above. The machine has 47 GB of memory; 80 GB of swap on the
scratch disk kept the router alive. It was stopped in its fourth iteration, since it could not have ended
in the time left for this pass, and left no database.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Memory (router's own figure)
     - Violations after it
   * - Pin access
     - 18 min
     - 2.5 GB
     -
   * - Track assignment
     - 1 min
     - 4.9 GB
     -
   * - Iteration 0
     - 69 min
     - 46.9 GB, and 16 GB in swap
     - 55,031
   * - Iteration 1
     - 91 min
     - 45.6 GB, and up to 36 GB in swap
     - 7,516
   * - Iteration 2
     - 69 min
     - 43.4 GB, and about 30 GB in swap
     - 5,300
   * - Iteration 3
     - stopped after 11 min
     -
     -

The router's memory grows with the share of the die it has routed, not with its threads: in iteration 0
it held 19.9 GB at 10%, 33.2 GB at 20% and 40.2 GB at 30% with 12 threads, and 18.7 GB and 31.9 GB at
10% and 20% with 6 (``full-01``). The process held 1,012 anonymous mappings of 50.7 GB in all, the pattern of
the C library's per-thread heaps. Two short runs of iteration 0 from the same global route with 6 threads
each tested whether that is fragmentation. With the jemalloc allocator the router held 17.7 GB at 10% and
30.3 GB at 20% (18.7 GB and 31.9 GB with the C library's), so the memory is held, not scattered; its pin
access took 17 minutes with 6 threads, against 18 with 12. The run with two heaps at most
(``MALLOC_ARENA_MAX = 2``) had not finished pin access after 35 minutes and was stopped. Without swap,
iteration 0 runs at about 3 minutes for each 10% with 12 threads and 6 with 6 threads; with swap in use it
took twice as long.

After iteration 2, the 5,300 violations were mostly on M2 and M3: 1,003 shorts and 560 spacing violations
on M3, 1,731 end-of-line keep-outs and 375 end-of-line spacings on M2. The wire length was 1,051,509 um
(M2 281,000, M3 368,900, M4 295,100, M5 38,200, M6 56,900, M7 11,500) with 2,005,482 vias.

Fill, GDS and the whole sign-off run have not run on this pass.

Global route with fewer tracks on M2 and M3
-------------------------------------------

The same clock tree database, routed globally again with the adjustments of ``flow/grt_layers.tcl``
(M2 0.5, M3 0.4, M4 0.25, M5 to M7 0.15; 3 threads, 15 extra iterations), had no overflow. Demand moved
off the layers where the detailed route left its violations: M2 464,068 (615,428 before), M3 557,767
(608,710), M4 502,694 (396,469), M5 129,083 (62,142), M6 149,027 (109,180), M7 33,105 (27,493); 24.95% of
the resources in all. Whether the detailed route converges faster on it has not been run.
