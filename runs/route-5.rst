route-5: the first layout with the clock gates
==============================================

route-5 takes the RTL with the clock gates of release 1.1 (commit 29d48d9, with gates held open
in reset and 174 gates) through every stage to the GDS in the outline of the freeze, with the
flow scripts of route-4. The sign-off command then ran whole on that build (8 threads, 28
minutes, no record). A second build of the same scripts at 2197a22 (the interpolator's step
counter back on the free clock, 173 gates) was judged by the slack, clocks and antenna checks
after the fixes below.

Synthesis gave 48,369 logic cells with 9,028 registers (57,056 at release 1.0), and the layout
took 6 minutes to the GDS at 8 threads. The clock tree builder built through every gate and made
15 copies of the clock multiplexers, as it made 20 in route-4.

.. list-table:: Clock tree of core_clk at the slow corner, registers only (sign-off timing,
   extracted parasitics, functional mode)
   :header-rows: 1

   * - Layout
     - Sinks
     - Earliest (ns)
     - Mean (ns)
     - Latest (ns)
     - Spread (ns)
   * - route-4 (release 1.0, signoff-12)
     - 8,751
     - 2.995
     - 3.073
     - 3.240
     - 0.246
   * - route-5, second build
     - 8,751
     - 3.944
     - 4.064
     - 4.177
     - 0.233

The insertion delay rose by about 1 ns, the gate and the subtree below it, and the spread stayed
as it was. The flow's clock report (``cts_clocks.rpt``, placement parasitics) gave the second
build's 163 core_clk gates their clock at 2.794 to 3.639 ns, the 6,696 registers below them at
3.886 to 3.988 ns and the 2,062 free ones at 3.501 to 3.982 ns. The enables at the gates met
setup by 1.479 ns at the slow corner and hold by 0.293 ns at the fast corner at global route.

Sign-off of the first build
---------------------------

::

   FAIL  antenna      0 of 1 items passed, 126 s
         fail nets: 1 nets break an antenna rule: net3086 on Metal4 at
         u_core.u_canceller.u_history.hist_bank0.macro/A_ADDR[3] (ratio 202.58, at most 200.00)
   FAIL  clocks       14 of 16 items passed, 421 s
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 3.612 ns (at most 1.5),
         u_core.u_video_input.adc_capture[0]$_DFF_PP0_/CLK at 1.15, mean 4.762
         fail port_skew/shift/typ_1p20V_25C/scan_clk: 2.1677 ns (at most 1.5)
   PASS  power        5 of 5 items passed, 891 s
   SIGNOFF FAIL dragonet (not signed off): 26 passed; failed: antenna, clocks, rebuilt, record;
   open: routing

Every other check passed: setup +0.671 ns and hold +0.066 ns (func), setup +2.029 ns and hold
+0.066 ns (shift), gatesim 24 of 24 from random starts, rtl, equiv, crossings, LVS, DRC, IR drop
0.32%, mutants 29 of 30 and 20 of 20. The rebuilt check failed for want of the hand-off tables in
that build folder, and the record check on the figures that the change moves (38.80 mW against
65.67, 49,597 synthesized cells against 59,751).

.. list-table:: Power on the workload, typical corner (sign-off power check, mW)
   :header-rows: 1

   * - Part
     - route-4 (signoff-12)
     - route-5, first build
   * - clock network
     - 16.04
     - 10.06
   * - sequential
     - 37.94
     - 19.45
   * - combinational
     - 7.74
     - 6.20
   * - SRAMs
     - 0.77
     - 0.77
   * - pads
     - 3.18
     - 2.32
   * - total
     - 65.66
     - 38.80

In the shift mode scan_clk reaches every register through the three clock multiplexers, and the
port registers must take it within 1.5 ns of the mean of all registers, which the core tree
sets. That mean rose from 3.76 to 4.76 ns with the gates, while the video tree took scan_clk at
1.15 ns (ADC capture) and 2.68 ns (video outputs) and the SPI tree at 2.83 ns behind route-4's
one delay cell. The ECO stage now puts three delay cells ahead of the video multiplexer's scan
input and two ahead of the SPI multiplexer's, and one on spi_cs_n, whose removal check at the SPI
frame registers a second SPI delay cell broke on route-4's layout. The antenna ratio of 202.58
was on a net that the router's own check had passed, so the ECO repairs antennas with a margin of
10% and routes again. On the second build the slack, clocks and antenna checks passed (func setup
+0.597 ns, hold +0.068 ns). The second build is the layout of signoff-13.
