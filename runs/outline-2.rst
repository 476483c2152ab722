outline-2: trial outline of 2,240 um
====================================

outline-1 closed at 2,280 um with no more congestion than release 1.1's layout, so this trial takes the
plan's smallest candidate: ``make grt FLOORPLAN_CORE_SIDE=1456`` at commit 4d39c07, a core of
1,456 um and a die of 2,240 um.

.. list-table:: Placement and global route, slow corner, as outline-1
   :header-rows: 1

   * - Item
     - outline-1 (2,280 um)
     - outline-2 (2,240 um)
   * - core, utilization at the start
     - 1,496.2 um, 60.7%
     - 1,456.3 um, 64.0%
   * - cells after layout in the free area, placement density
     - 69.5%, 0.75
     - 75.1%, 0.81
   * - core_clk WNS placed, after global route
     - +1.024, +0.859 ns
     - +1.059, +0.692 ns
   * - clock gates' enables, after global route
     - +2.142 ns
     - +1.256 ns
   * - hold after global route (fast)
     - +0.101 ns
     - +0.100 ns
   * - global route overflow (edges)
     - 3
     - 6
   * - peak placement bin
     - 83%
     - 93%

Of the six edges left over, two lie at (1087, 907) to (1087, 922), in the 80 um gap between
hist_bank1 and hist_bank0 just south of their pin edge, where the read data of both banks
meets (two tracks over on one edge), and three at (1418 to 1490, 1246 to 1282) by the east end
of wave_bank. The SRAM pin edges are where congestion first grows. The detailed route of this
database (``make route``) ended with no violation, so the trial closes, and with the shorter
wires timing holds. The next trial goes smaller than the plan's candidates.

.. image:: outline-2.png
   :width: 320
