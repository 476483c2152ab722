route-2: hold in shift mode and Metal2 fill
===========================================

route-2 starts from the placement of route-1 and changes two steps, each after a fault that
signoff-1 or the fill of route-1 showed.

After the functional repair, the clock tree stage now switches to a mode of its own, reads the
shift constraints, repairs hold there with the same 0.1 ns margin, and reads the functional
constraints again for the later stages. The functional repair found 167 endpoints and inserted
214 hold buffers as before. The shift repair then found 148 endpoints, the scan paths and the
ADC capture registers, and inserted 273 buffers. Its worst hold at the fast corner rose from
-0.765 ns in signoff-1 to +0.100 ns by the estimate of that stage. The shift mode is not timed
again after routing in the flow, so the sign-off run is the first routed figure.

The fill now puts Metal2 over the pad ring's fillers and corners, which carry no Metal2 at all
against 70% to 80% of every other metal, and ends with 0.3 um bars between free tracks of
Metal2 and Metal4. Bars alone, tried on route-1's layout, added 0.7% of Metal2 and were not
enough.

.. list-table:: route-1 against route-2
   :header-rows: 1

   * - Figure
     - route-1
     - route-2
   * - core_clk setup, clock tree stage (slow)
     - +0.995 ns
     - +0.995 ns
   * - core_clk setup, global route (slow)
     - +0.948 ns
     - +0.922 ns
   * - functional hold, global route (fast)
     - +0.100 ns
     - +0.100 ns
   * - shift hold, worst (fast)
     - -0.765 ns (signoff-1)
     - +0.100 ns (clock tree stage)
   * - global route overflow
     - 1 edge, 1 track
     - none
   * - detailed route violations, antennas
     - 0, 0
     - 0, 0
   * - worst setup slack, stock final report
     - +0.92 ns
     - +0.88 ns
   * - utilization
     - 57%
     - 57%
   * - Metal2 density after fill
     - 32.6%
     - 40.0%

The other densities of route-2 after fill, from its fill log, are Activ 36.9%, GatPoly 17.4%,
Metal1 44.4%, Metal3 49.8%, Metal4 52.4%, Metal5 53.4%, TopMetal1 48.4% and TopMetal2 42.6%.
The fill took 19 minutes beside the sign-off run of route-1. The local density windows, the
fill's own spacing rules and the bars' placement between tracks are left to the DRC deck of the
sign-off run (signoff-2), and no separate deck was run on this GDS.
