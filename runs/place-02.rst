Placement of the pipelined RTL
==============================

Run ``place-02`` took the RTL of commit 2c073fe (the engine's CORDIC issue, job decode and lane stages
and the detection lane's multiply pipelined after ``place-01``) through synthesis, floorplan and
placement, with a setup repair after resizing (8 threads). Timing is at SS with the end-of-life derates,
scan flops, clock gates, OCV and uncertainty, with ideal clocks, after detailed placement. The SRAM
figures rest on their typical-only views and are estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after synthesis
     - 157,191 (20,711 flops, 154 clock gates)
   * - Instances after placement
     - 184,112 (38,532 buffers, 14,673 inverters, 8 macros, 5,856 taps)
   * - Core
     - 298.1 x 186.3 um, 52.0% at the floorplan, 57.6% used after placement
   * - Setup at SS
     - WNS -112.0 ps, TNS -28.8 ns, 1,002 failing endpoints (-205 ps before the repair)
   * - Hold at SS and FF (before the clock tree)
     - -3.6 ps and -7.5 ps, 2 and 13 endpoints
   * - Global route
     - no overflow, 21.0% of the resources, M2 at 45.4%
   * - VT share
     - LVT 32.5%, RVT 59.0%, SLVT 8.6%
   * - Run time
     - synthesis 11 min, floorplan 12 min, global placement 28 min, resizing with setup repair 45 min,
       detailed placement 7 min

The worst paths, from the flow's report:

::

   -112.0  42  u_update_engine.g_issue[1].u_lane.b_re_0[5]  ->  u_update_engine.g_issue[1].u_lane.prod_ir[35]
   -110.0  42  u_tracker.decided[83]  ->  u_tracker.c_term_i[3][20]
   -106.1  41  u_update_engine.g_issue[0].u_lane.b_im_0[5]  ->  u_update_engine.g_issue[0].u_lane.prod_ii[37]
    -91.4  39  u_cordic.g_stage[3].state[0]  ->  u_cordic.g_stage[4].state[64]

The placement target, WNS no worse than -62 ps, is missed by 50 ps. The remaining paths are logic, with
four buffers or fewer each: the update lane's 20 x 18 partial products end in a ripple of 14 majority
cells, the tracker's error term adds two conditionally negated operands behind a sign bit that fans out
to 80 cells 146 um away, and the CORDIC stage holds two iterations. Synthesis with Booth multipliers was
tried next (``place-03``).
