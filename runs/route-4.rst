route-4: the layout of the final RTL in the frozen outline
=========================================================

route-4 takes the RTL with the block solve of the reference round, the refitted Hilbert
transformer, the timed output start and the saturated initial error of review finding R-1
(commit 17adb4f) through every stage to the GDS, in the outline of the freeze: a core of
1,619.5 x 1,621.6 um in a square die of 2,490 um. The flow scripts are those of route-3, with the
floorplan check now holding the outline and a utilization ceiling of 59% placed. A first build
of the same RTL without the R-1 fix (commit 72ac83b) routed with setup within 0.01 ns and a placed
utilization 0.1 point lower, and was judged only up to the floorplan check.

Synthesis gave 57,056 logic cells with 9,028 registers (59,779 cells with 2,650 synthesis
buffers, 2 ties and 71 pads and SRAMs), against 56,286 and 8,924 at the freeze and the planned
58,000. With the units kept apart the count is 57,417 (canceller 16,721, LMS engine 14,127,
remixer 6,383). Synthesis estimates the core clock met by 0.24 ns.

.. list-table:: Stage figures of route-4 (the flow's own reports; slow corner for setup, fast for hold)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - hold
     - other
   * - placement (ideal clocks)
     - +0.64 ns
     -
     - utilization 56.8% placed (floorplan check, ceiling 59%), 54.38% of the netlist's cells
       (own check, ceiling 57%); route-3 read 56.1% and 53.91%
   * - clock tree
     - +0.43 ns
     -
     -
   * - global route
     - +1.01 ns
     -
     - overflow of the first routes 12,326 tracks, 5 tracks on 5 gcell edges after rerouting
       (route-3: 2 on 2), 0 antenna violations
   * - detailed route
     -
     -
     - 0 violations
   * - hold ECO (the router's own extraction)
     - func +0.769 ns, shift +1.355 ns
     - func +0.040 to +0.053 ns, shift -0.297 to +0.053 ns
     - 18 cells added, 29 nets routed again
   * - final
     -
     -
     - utilization 58%, 1,535,707 um2

The shift mode's hold misses before the ECO were 11 ends at up to -0.297 ns, against 5 at
-0.059 ns on the rebuild of route-3. They are scan-data paths, and the ECO's delay cells mended
all of them on the routed database. The equivalence check of the placed netlist against the RTL
gave EQUIVALENT (exit 0). The slack check of the sign-off command on this layout gave +0.821 ns
setup and +0.037 ns hold (run ports, before signoff-10).

The fill reached Activ 36.5%, GatPoly 16.5%, Metal1 44.6%, Metal2 40.1%, Metal3 51.2%, Metal4
53.8%, Metal5 54.6%, TopMetal1 48.7% and TopMetal2 42.6%. The fill took 9 minutes.

.. image:: routed.png
   :width: 320
   :alt: routed chip of route-4
