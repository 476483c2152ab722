route-3: the layout of the frozen RTL
=====================================

route-3 takes the netlist of the RTL freeze (synth-3, 56,286 logic cells) from a clean build
folder through every stage to the GDS, in the outline that its 54% fixes: a core of
1,619.5 x 1,621.6 um in a die of 2,490 um. The flow is that of route-2 with the hold ECO stage
(eco-1) after detailed routing. The first build left one router violation, a TopMetal1 spacing
of 1.59 um between a VSS pad strap and a VSS core strap that ends in the ring beside it at the
north-east corner::

   violation type: Metal Spacing
        srcs: net:VSS
        bbox = (2037.7900, 2057.5400) - (2039.3800, 2067.5400) on Layer TopMetal1

The pad strap script kept its straps clear of the other net's core straps only. It now keeps
clear of both nets' straps, and the second build (the one recorded below, and judged in
signoff-5) routed with no violation. A sign-off run that had started on the first build
(signoff-4) was stopped after its timing, electrical and power checks had passed, so that the
second build could be judged whole.

.. list-table:: Stage figures of route-3 (the flow's own reports; slow corner for setup, fast for hold)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - hold
     - other
   * - placement (ideal clocks)
     - +1.275 ns
     - +0.278 ns
     - utilization 53.9% by the own check
   * - clock tree, functional
     - +1.297 ns
     - +0.100 ns
     - 
   * - clock tree, shift
     - scan_clk +4.453 ns
     - +0.100 ns
     - 
   * - global route
     - +1.222 ns
     - +0.101 ns
     - overflow 2 tracks on 2 gcell edges, rerouted
   * - detailed route
     - 
     - 
     - 0 violations, 0 antennas
   * - hold ECO (the router's own extraction)
     - -0.097 ns
     - shift -0.040 to +0.056 ns
     - 10 cells added, 20 nets routed again
   * - final
     - 
     - 
     - utilization 58%, 1,520,867 um2

The ECO stage reads setup 1.3 ns worse than the global route estimate, since it times the
layout from the router's own extraction with the slow corner's capacitance scaled by 1.12; the
sign-off figures come from sign-off's extraction (signoff-5). The fill reached Activ 36.4%,
GatPoly 16.6%, Metal1 44.6%, Metal2 40.3%, Metal3 51.4%, Metal4 54.2%, Metal5 55.3%, TopMetal1
48.7% and TopMetal2 42.6%. The flow took 5 minutes to the merged GDS on 4 threads and the fill
14 minutes more.
