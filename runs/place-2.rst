place-2: 16 taps through global placement
=========================================

The netlist of synth-2 (16 taps) was taken through the floorplan, the scan swap, timing-driven
global placement, the chain stitch, the setup repair and legalization (``make place``), then
``make check-floorplan``.

The first attempt stopped in two checks of the flow itself. Placement found four unconstrained
endpoints, the scan-data pins of the first flop of each chain behind scan_in, which a bare
maximum delay does not cover; scan_in is now timed from core_clk in functional mode. The smaller
core moved the north supply pad pad_vss_n1 so that its 28 um strap got no via onto the VSS ring
(FLW-0733); straps are now centred in their room at 20 um. The second attempt passed.

.. list-table:: Placed design, slow corner, 5% derates, ideal clocks
   :header-rows: 1

   * - Item
     - place-1 (24 taps)
     - place-2 (16 taps)
   * - die, core
     - 2,760 um, 1,896 um
     - 2,690 um, 1,819 um
   * - utilization
     - 55.2%
     - 55.5%
   * - core_clk WNS
     - +0.899 ns
     - +0.691 ns
   * - vid_clk WNS
     - +5.968 ns
     - +5.271 ns
   * - spi_clk WNS
     - +19.932 ns
     - +19.435 ns
   * - hold, slow and fast
     - +1.125, +0.422 ns
     - +0.911, +0.338 ns
   * - SRAM read paths
     - +0.84 to +1.34 ns
     - +1.33 to +1.40 ns
   * - peak density (100 um bins)
     - 75%
     - 72%
   * - floorplan checks
     - 103 of 103
     - 103 of 103

place-1 was made from the RTL before the blanking and scale fixes, with a private copy of the
constraints that timed scan_in; it decided the floorplan and the chain order. Clocks are ideal
in both, so hold and the port budgets are judged again after the clock tree. The tap channel
(DR-8) holds the canceller at a peak of 72% in 100 um bins, with no bin full.

.. image:: placed.png
   :width: 320
