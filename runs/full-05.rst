Third full pass: clock tree and global route with the slew margin and ICGx4 clock gates
======================================================================================

Run ``full-05`` rebuilds ``full-04`` from the floorplan (RTL of commit 82d7971) with the M8 strap offset
midway between rails, the scan_out buffers beside their ports, a 20% slew margin in every
``repair_design``, ICGx4 clock gates, and the SRAM drivers kept at or after the earliest register. The
repairs after the tree moved into the global route stage (commit 2dfefa1). Timing is at SS with the
end-of-life derates. Figures resting on the SRAMs' typical-only views are estimates. The run reached
global route. Its detailed route was started and stopped with the session, so no routed figure exists.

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

- The ``scan_out`` ports miss setup at SS in ``func`` by up to 296 ps. The output buffers now sit beside
  their ports, so each chain's last flop drives the whole way from its place in the die, while the port
  has its 625 ps output budget. In ``full-04`` the buffer sat beside the last flop and the paths met
  timing, but the port nets reached 220 ps of slew. A chain must end near its own port: the restitching
  orders the flops by clock leaf and ends a chain wherever its tree order ends.
- The SRAM clocks, left at the leaf level, landed 19 to 37 ps after the earliest register, and the hold
  repair after the tree inserted 4,858 buffers, about 2,200 more than in ``full-04``. A delay buffer in
  front of a driver moved one level up would put the SRAMs at the early edge, between the two
  placements. Not run.

Not run: detailed route, the clock figures after routing, and every sign-off check.
