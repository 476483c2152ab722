outline-3: trial outline of 2,200 um
====================================

outline-2 routed without a violation at 2,240 um, with six edges of global route overflow at
the SRAM pin edges and a peak bin of 93%. This trial goes one step of 40 um further:
``make grt FLOORPLAN_CORE_SIDE=1416`` at commit 4d39c07, a core of 1,416 um and a die of
2,200 um, then ``make route`` on its database.

.. list-table:: Placement, global and detailed route, slow corner, as outline-1
   :header-rows: 1

   * - Item
     - outline-2 (2,240 um)
     - outline-3 (2,200 um)
   * - core, utilization at the start
     - 1,456.3 um, 64.0%
     - 1,416.0 um, 67.8%
   * - cells after layout in the free area, placement density
     - 75.1%, 0.81
     - 81.8%, 0.87
   * - core_clk WNS placed, after global route
     - +1.059, +0.692 ns
     - +0.865, +0.973 ns
   * - clock gates' enables, after global route
     - +1.256 ns
     - +1.017 ns
   * - hold after global route (fast)
     - +0.100 ns
     - +0.100 ns
   * - global route overflow (edges)
     - 6
     - 2
   * - wire length after global route
     - 4,116,088 um
     - 3,900,823 um
   * - peak placement bin
     - 93%
     - 93%
   * - detailed route violations
     - 0
     - 0

The two edges left over lie in the tap channel at (1044, 857) and by the pin edge of the upper
history banks at (1058, 936), one track each. Global route overflow did not grow with density
here, since the shorter wires (5% less than outline-2) offset the smaller area, and timing after
global route is the best of the three trials.

This is the outline chosen. A smaller one is limited by the free area rather than by routing: at
2,200 um the cells take 81.8% of the core less the SRAMs and their halos, and the placer's bins
peak at 93%. At 2,160 um the share would be 88%, and the floor that the SRAMs set (the row of
avg_bank0 and avg_bank1 with their halos needs a core of 1,353 um, a die of 2,140 um) would need
93%, which leaves no room for the hold repair after routing or for a later ECO's cells. The
pads allow a smaller die still (1,920 um), and at 89 um the pad pitch on the shorter side keeps
9 um between pads.

.. image:: outline-3.png
   :width: 320
