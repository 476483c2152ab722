outline-1: trial outline of 2,280 um
====================================

The first trial of release 1.4's outline, from the plan in the specification (Floorplan):
synthesis of the 1.3 RTL, then ``make grt FLOORPLAN_CORE_SIDE=1496`` at commit 4d39c07 (floorplan,
placement, clock trees, global route, 8 threads). The core side of 1,496 um with the margin of
390 um a side gives a die of 2,280 um, the middle of the plan's three candidates (2,320, 2,280
and 2,240 um), so that the next trial could go either way.

.. list-table:: Placement and global route, slow corner, scan flops, clock gates, 5% OCV, 2% uncertainty
   :header-rows: 1

   * - Item
     - release 1.1 (2,490 um, the base of 1.2 and 1.3 as signoff-16 built it)
     - outline-1 (2,280 um)
   * - core, utilization at the start
     - 1,619.5 um, 51.8%
     - 1,496.2 um, 60.7%
   * - cells after layout in the free area, placement density
     - 55.6%, 0.62
     - 69.5%, 0.75
   * - core_clk WNS placed, after global route
     - +0.934, +0.762 ns
     - +1.024, +0.859 ns
   * - clock gates' enables, after global route
     - +1.479 ns
     - +2.142 ns
   * - hold after global route (fast)
     - +0.100 ns
     - +0.101 ns
   * - global route overflow (edges)
     - 3
     - 3
   * - wire length after global route
     -
     - 4,122,864 um
   * - peak placement bin
     -
     - 83%

The three edges left over by the global router are each one track over on a layer whose
capacity the flow derates (Metal2 by 65%, Metal3 by 50%), at (1080, 922) by the pin edge of
hist_bank0 and hist_bank1, at (1123, 821) in the tap channel, and at (1390, 1476) by the read
data of avg_bank1. Release 1.1's layout ended its global route with three such edges as
well, and its detailed route removed them. Timing is better than release 1.1's at the same
stage, since the wires are shorter. The outline closes with room to spare, so the next trial is
smaller.

.. image:: outline-1.png
   :width: 320
