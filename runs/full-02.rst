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

Detailed routing, fill, GDS and the whole sign-off run come next, with detailed routing alone on the
machine because of its memory (``full-01``).
