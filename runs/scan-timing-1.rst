scan-timing-1: scan_en and the capture cycle on release 1.2's layout
=====================================================================

scan_en is a constant in both sign-off modes, so nothing had timed it from its pad to the 9,028
scan flops, and release 1.3 moves the SCE of the 173 clock gates from test_mode to scan_en as
well. This run timed both, and the capture cycle once, on copies of release 1.2's routed netlist
(``6_final.v``), its routed DEF and signoff-15's extraction of that layout, with the scripts of
commit 266eb78:

::

   make scan-en-timing scan-en-timing-bad capture-timing capture-timing-bad REPORTS_RUN=scan-timing-1 \
       SCAN_EN_NETLIST=build/rel12/6_final.v SCAN_EN_DEF=build/rel12/final.def \
       SCAN_EN_PARASITICS=build/rel12/parasitics

Each target runs the slow and the fast corner in two sessions at once on two threads each, about
0.7 GB apiece. The targets took 22 s, 47 s, 31 s and 30 s. The tables in ``doc/handoff`` are the
output of the first and third, and ``make scan-en-timing`` and ``make capture-timing`` at a2b5ff0,
whose table scripts also refuse a slack that reads as nan, wrote them again byte for byte.

Scan enable
-----------

::

   scan flops  slow setup 9028 of 9028   +3.782  max 23.782 u_core.u_spi_port.miso_reg$_DFF_NN0_/SCE
   scan flops  slow hold  9028 of 9028   -3.295  min 3.295  u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_/SCE
   scan flops  fast hold  9028 of 9028   -1.380  min 1.380  u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_/SCE
   insertion slow scan flops  0.201 to 5.584 ns
   insertion fast scan flops  0.082 to 2.188 ns
   FAIL  scan flops slow hold: worst -3.295 ns at u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_/SCE, 8284 of 9028 pins below zero
   FAIL  clock gates, slow: 0 of 173 SCE pins timed from scan_en, none at u_core.u_canceller.g_coef[0].u_coefficient_bank.g_tap[0].u_coef_i_gate.gate_cell/SCE (net net1160) and 172 more

Setup is met with room to spare: the worst pin is the MISO register, which captures on the
falling edge, half a period after the launch. Hold is missed at most flops. The worst one takes
SCE straight from the pad's output net, so scan_en reaches it 0.48 ns after the scan_clk edge at
the pins at the slow corner, while scan_clk passes its own pad, a clock multiplexer and 20 tree
stages and arrives at 4.02 ns (0.21 ns against 1.65 ns at the fast corner). A change of scan_en
at the scan_clk edge, which the pad budget's minimum of 0 ns allows, thus lands before the edge
at the flop. The minimum input delay at which every flop would meet hold is 3.295 ns, and the
largest maximum at which every flop meets setup is 23.782 ns, so a delay at the root of the tree
would have to add 3.295 to 3.782 ns at the slow corner and at least 1.380 ns at the fast corner.
No fix was tried: the layout is frozen but for metal, and whether the tester or the tree should
take the difference is for integration to judge.

The clock gates of release 1.2 take SCE from test_mode, so the target failed on that class as
intended. For their figures a stand-in netlist was made for this run only and not committed:
release 1.2's routed netlist with the SCE of every ``sg13g2_slgcp_1`` moved to ``_000548_``, the
net of ``pad_scan_en/p2c``. The parasitics then lack the wires of the moved pins (346 lines of
each corner's file named connections that the stand-in no longer has), and the 173 extra pins
load the pad's output, which moves the flops' figures too.

.. list-table:: scan_en at the test enables (ns)
   :header-rows: 1

   * - Class
     - Netlist
     - Setup slow, fast
     - Hold slow, fast
     - Pins below zero in hold, slow and fast
     - Insertion delay slow, fast
   * - scan flops
     - release 1.2
     - +3.782, +3.939
     - -3.295, -1.380
     - 8,284 and 8,698 of 9,028
     - 0.201 to 5.584, 0.082 to 2.188
   * - scan flops
     - stand-in
     - +3.297, +3.711
     - -2.851, -1.191
     - 6,965 and 7,725 of 9,028
     - 0.506 to 6.068, 0.227 to 2.417
   * - clock gates
     - stand-in
     - +29.538, +29.150
     - -3.457, -1.463
     - 173 and 173 of 173
     - 0.506 to 1.265, 0.227 to 0.575

The worst gates are those of the video interface (``u_start_count_gate`` of the video output at
the slow corner, a word gate of the input FIFO at the fast corner), whose clock comes later
through the hold ECO's delay cells on the vid_clk branch. The gates' figures show the size of
the miss only, since the ECO of release 1.3 connects them in its own way and its extraction
decides them. On the stand-in the window for a delay at the root closes: the gates need 3.457 ns
at the slow corner, and the flops' setup allows 3.297 ns.

Both bad inputs were caught:

::

   FAIL  scan flops slow setup: worst -36.218 ns at u_core.u_spi_port.miso_reg$_DFF_NN0_/SCE, 9028 of 9028 pins below zero
   scan_en_late: failed as expected (exit 2)
   u_core.u_video_output.vout_vs$_DFF_PP0_/SCE: net net1469 taken off
   FAIL  scan flops, slow: 9027 of 9028 SCE pins timed from scan_en, none at u_core.u_video_output.vout_vs$_DFF_PP0_/SCE (net unconnected)
   FAIL  slow: the parasitics do not match the netlist (2 warnings)
   scan_en_open: failed as expected (exit 2)

Capture cycle
-------------

::

   setup slow (slow_1p08V_125C)   +2.736  u_core.u_spi_port.miso_reg$_DFF_NN0_/RESET_B
   setup fast (fast_1p32V_m40C)   +3.402  u_core.u_spi_port.miso_reg$_DFF_NN0_/RESET_B
   hold  slow (slow_1p08V_125C)   +0.242  u_core.u_spi_port.data_shift[13]$_DFFE_PN0P_/D
   hold  fast (fast_1p32V_m40C)   +0.069  u_core.u_reference_averager.wave_bank.macro/A_DIN[44]
   pass  every endpoint of the capture cycle meets setup and hold at every corner

No endpoint of the capture cycle fails at either corner, so no group needed mending. To see why,
the same script ran once more at each corner on ``constraints/shift.sdc`` and the two endpoint
tables were compared line by line: the same 54,737 endpoint checks, with slacks within 0.4 ps
(slow) and 0.2 ps (fast). The kit's scan flop carries its D and SCD checks without a condition
on SCE, so the shift mode of sign-off already times every capture path at scan_clk, and the hold
ECO of route-5, which repaired shift hold, covered them. The capture cycle on the stand-in
netlist gave the same figures within 0.3 ps.

With 0.5 ns of hold uncertainty added, the table grouped the misses and the comparison with the
shift constraints found the added line:

::

   FAIL  hold slow: 217 endpoints below zero, worst -0.208 ns at u_core.u_spi_port.data_shift[13]$_DFFE_PN0P_/D
   FAIL  hold fast: 7223 endpoints below zero, worst -0.381 ns at u_core.u_reference_averager.wave_bank.macro/A_DIN[44]
   failing  SRAM inputs, core_clk to core_clk, hold fast: 248 endpoints, add 0.381 ns, x 733 to 1493, y 490 to 1993
   failing  between registers of different clock trees, core_clk to vid_clk, hold fast: 27 endpoints, add 0.330 ns, x 595 to 1773, y 830 to 1850
   capture_hold: failed as expected (exit 1)
   capture_constraints: failed as expected (exit 1)

Not covered
-----------

The typical corner was not timed. The netlist leaves out seven antenna diodes that the
parasitics name (27 lines of each corner's file), so their pin capacitance is missing from the
delays. Neither target is part of ``make signoff`` or CI, since each needs a routed netlist and
a sign-off run's parasitics, and the scan_en target fails on release 1.2 by design, whose gates
are not on scan_en. The comparison of the capture cycle with the shift constraints was made
once by hand here and is no target.
