Placement after the timing fixes
================================

Run ``place-04`` took the RTL of commit 82d7971 (update lane products split, tracker signs and CORDIC
directions out of the adders) through synthesis with array multipliers, floorplan and placement with
setup repair, with the flow of commit f16708d (8 threads). Timing is at SS with the end-of-life
derates, scan flops, clock gates, OCV and uncertainty, with ideal clocks, after detailed placement. The
SRAM figures rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after synthesis
     - 160,783; sign-off's size check counts 148,780 without buffers and ties
   * - Instances after placement
     - 179,818 (20,877 flops, 154 clock gates, 31,018 buffers, 14,743 inverters, 8 macros, 6,062 taps)
   * - Core
     - 299.8 x 187.4 um, 56.4% used after placement
   * - Setup at SS
     - WNS -1.9 ps, TNS -2.0 ps, 2 failing endpoints (-144.4 ps and 598 endpoints before the repair)
   * - Hold at SS and FF (before the clock tree)
     - -3.3 ps and -7.4 ps, 1 and 13 endpoints
   * - Global route
     - no overflow, 21.4% of the resources, M2 at 46.5%
   * - VT share
     - LVT 30.0%, RVT 61.4%, SLVT 8.6%
   * - Input and output registers
     - within 4.7 um of the west and east pins
   * - Floorplan and scan check
     - all passed; 12 chains (11 of 1,890 or 1,891 flops on ``clk``, 76 on ``pclk``)
   * - Run time
     - synthesis 12 min, floorplan 1 min, global placement 36 min, resizing with setup repair 4 min
       (repair 2 min), detailed placement 3 min

The worst paths, from the flow's report:

::

     -1.9  30  u_update_engine.tap[1]  ->  u_update_engine.cordic_a_x[13]
     -0.1  33  u_update_engine.g_issue[1].u_lane.a_re_0[4]  ->  u_update_engine.g_issue[1].u_lane.prod_rr_high[25]
      0.1  33  u_update_engine.g_issue[1].u_lane.a_re_0[4]  ->  u_update_engine.g_issue[1].u_lane.prod_rr_high[27]

Placed timing is within the target of 5% of the period (WNS no worse than -62 ps). The update lane's
split products and the engine's CORDIC operand selection are now the longest paths, both within 2 ps
of the clock.

``signoff run signoff/chukar.toml --early`` on this database passed placement (every one of the 179,818
cells on a row with its taps), exceptions, constrained (timed endpoints 86,484, of which 212 are under
the 14 exceptions) and sdc.
