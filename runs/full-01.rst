First full pass
===============

Run ``full-01`` carried the ``place-03`` database (Booth netlist of the RTL of commit 720e8c8, placed
without setup repair) through the clock tree, global and detailed routing, fill and GDS with the flow
of commit 97b006d, to see every later stage once. It was run with ``CTS_SETUP_REPAIR = 0``, since the
setup repair after the tree held WNS between -237 and -252 ps for 430 iterations on this netlist. Timing
is at SS with the end-of-life derates and propagated clocks. The SRAM figures rest on their typical-only
views and are estimates.

Clock tree
----------

The tree took 73 s to build and the stage 17 minutes, of which 7.5 minutes went to hold repair. Figures
from ``make report-physical PHYSICAL_STAGE=4_cts``, with placement parasitics and clock nets on M6 and M7:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - ``clk`` skew at SS and FF, over 20,695 registers and 8 SRAM clock pins
     - 54.9 ps and 52.5 ps
     - 80 ps
   * - ``clk`` insertion delay at SS
     - 479.3 ps (registers from 424.4 ps, SRAMs 448.2 to 479.3 ps)
     - 350 ps
   * - ``pclk`` skew and insertion delay at SS
     - 4.0 ps and 172.4 ps
     - 80 ps and 350 ps
   * - Tree size
     - 551 nets above the leaves, 1,571 leaf nets, 3,280 buffers, 154 clock gates
     -
   * - Hold buffers
     - 16,567, 4.6% of the cell area
     - below 8%
   * - SLVT share
     - 5.9% of 209,040 cells
     - at most 25%
   * - Utilization
     - 61.8%
     - at most 70%
   * - Setup and hold after the stage
     - WNS -323.8 ps; hold WNS -63.3 ps
     - 0

Balancing delayed 27 clock gates and moved the earliest registers from 395.7 ps to 424.4 ps. Hold repair
found 13,210 failing endpoints and stopped with 24 ns of hold TNS left (RSZ-0064). Of the 30 worst that
remain, 24 are scan inputs fed straight from the previous flop of a chain or from a scan port, and the
rest are SRAM write data and beam input registers:

::

   -60.3  u_lane[1].u_detect.g_weight[0].value[4]/SI
   -50.6  u_weight_ram[1].u_ram.rdata[0]/SI
   -36.4  u_chan_ram1.u_macro/wd_in[57]
   -35.0  u_ingress.in_data[12]/D

Global route
------------

Pin access took 13 minutes and routing 8 minutes, with no overflow:

::

   Layer   Resource   Demand   Usage
   M2      1249607    632171   50.59%
   M3      1723441    643853   37.36%
   M4      1332073    431095   32.36%
   M5      1365803     73090    5.35%
   M6      1054209    104991    9.96%
   M7      1004806     33156    3.30%
   Total   7729939   1918356   24.82%

The repair after global routing was left out (``SKIP_INCREMENTAL_REPAIR = 1``), and antenna checking
found no violation (ASAP7 has no antenna rules).

Detailed route
--------------

The first detailed route ran with 12 threads. After 24 minutes it was halfway through its first
iteration (11,859 violations, as usual for a first pass) and held 46 GB of the machine's 47 GB, growing
by about 2 GB for each tenth of the iteration, so it was stopped before the kernel would stop it. A
second attempt with 6 threads held 18.7 GB at a tenth and 31.9 GB at a fifth of the first iteration,
about as much as with 12 threads, so the memory follows the routed design rather than the thread count.
It was stopped to leave room for ``place-04``. This pass ends at global routing, and detailed routing
is to run alone on the machine, on the ``place-04`` netlist.
