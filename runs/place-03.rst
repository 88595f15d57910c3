Placement with Booth multipliers
================================

Run ``place-03`` synthesized the RTL of commit 720e8c8 with Yosys's Booth multipliers (``-booth``) and
placed it with the flow of commit 006826e (8 threads). The setup repair after resizing ran for 70 minutes
without finishing its first round of 102 endpoints and was stopped, so the database was placed again
without it. Timing is at SS with the end-of-life derates, with ideal clocks. The SRAM figures are
estimates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Instances after placement
     - 189,177 (20,777 flops, 154 clock gates, 40,380 buffers, 14,176 inverters, 8 macros, 6,062 taps)
   * - Core
     - 299.8 x 187.4 um, 57.8% used after placement
   * - Setup at SS, no repair
     - WNS -286.6 ps, TNS -69.1 ns, 1,110 failing endpoints (``place-02`` before its repair: -205 ps)
   * - Hold at SS and FF (before the clock tree)
     - -8.9 ps and -9.0 ps, 1 and 12 endpoints
   * - Global route
     - no overflow; M2 47.1%, M3 33.6%, M4 30.0%
   * - VT share
     - LVT 33.2%, RVT 60.7%, SLVT 6.1%
   * - Run time
     - resizing 3 min and detailed placement 4 min without the repair

All of the worst paths run from the broadcast sample register into the detection lanes' first multiply
stage:

::

   -286.6  42  lane_bcast_sample[3]  ->  u_lane[3].u_detect.partial_ii_high[18]
   -273.6  39  lane_bcast_sample[3]  ->  u_lane[3].u_detect.partial_ii_low[18]
   -261.0  40  lane_bcast_sample[16]  ->  u_lane[3].u_detect.partial_qq_low[18]

Booth encoding made the small 8 x 12 and 9 x 12 products of the detection lanes slower by about 80 ps
before repair, added 5,000 cells, and made the setup repair too slow to finish. Synthesis goes back to
the array multipliers of ``place-02``; the update lane's wide products are split in the RTL instead.
This database is carried through the clock tree and routing as the first full pass.
