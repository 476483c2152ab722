clock-power-1: why the clock network took less power in release 1.4
====================================================================

The sign-off power check on the functional workload gave the clock network 10.31 mW in release
1.3 (signoff-16) and 8.46 mW in release 1.4 (signoff-19), at the same RTL, clock gates and
activity. The cause was read from the clock tree reports of both layouts (the flow's
``cts_clocks.rpt``, the power check's per-instance table ``power/instances.tsv`` and the routed
DEFs), on the clean-clone builds of signoff-17 (release 1.3 rebuilt, its final DEF equal to
signoff-16's) and signoff-19. Nothing was run again for this record.

Release 1.3's layout is that of release 1.1 with two ECOs, in a die of 2,490 um with a core of
1,619.5 x 1,621.6 um. Release 1.4 laid the same RTL out from synthesis in a die of 2,200 um with a
core of 1,416.0 x 1,417.5 um, 23.6% less core area. The clock trees reach the same 8,758 core_clk
sinks over shorter distances, so the tree builder used fewer and smaller buffers and less wire:

.. list-table:: Clock trees of the two layouts
   :header-rows: 1

   * - Figure
     - 1.3 (signoff-17)
     - 1.4 (signoff-19)
   * - core_clk insertion delay, min / mean / max (ns, flow's report)
     - 3.770 / 4.371 / 4.423
     - 2.798 / 3.411 / 3.474
   * - vid_clk insertion delay, mean (ns)
     - 2.239
     - 1.970
   * - clock tree cells (buffers and inverters)
     - 2,542
     - 2,386
   * - of them sg13g2_buf_8 / buf_16
     - 282 / 20
     - 142 / 27
   * - clock nets, routed length
     - 2,732 nets, 246.2 mm
     - 2,581 nets, 215.0 mm
   * - power of the clock tree cells (mW)
     - 9.861
     - 8.022
   * - power of the 173 clock gates (mW)
     - 0.420
     - 0.418
   * - clock network, sign-off power check (mW)
     - 10.31
     - 8.46

The clock tree cells' power (internal and the switching of the nets that they drive) fell by
1.84 mW, which is the whole fall of the clock network: 13% less clock wire, 6% fewer tree cells
and half as many buf_8 cells. The clock gates take the same power in both.
