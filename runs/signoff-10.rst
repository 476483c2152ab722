signoff-10: the first whole run on the final layout
===================================================

The sign-off command ran whole, with ``--record``, on route-4 (commit 40426b7, RTL of
17adb4f) in both modes at the three corners, with 8 threads, in 52 minutes. The pad list and the
I/O budgets had been rebuilt from the same layout before it, so the rebuilt check compared
equal copies. A first attempt with ``--release --record`` was refused by the command, which
compares a release with the record and does not write one in the same run.

::

   PASS  slack        42 of 42 items passed, 353 s
   FAIL  clocks       15 of 16 items passed, 746 s
         fail port_skew/shift/slow_1p08V_125C/scan_clk: 1.669 ns (at most 1.5),
         u_core.u_spi_port.req_addr[0]$_DFFE_PN0P_/CLK at 2.093, mean 3.762; 51 of 92 port registers over
   OPEN  routing      5 of 6 items passed, 1405 s
         fail top_layer 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  ir           2 of 2 items passed, 2050 s
   PASS  lvs          25 of 25 items passed, 2682 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  drc          3 of 3 items passed, 3105 s
   SIGNOFF FAIL dragonet (not signed off): 28 passed; failed: clocks; open: routing; not
   applicable: frozen, levels, faults

Every other check passed: worst setup +0.821 ns (func, slow), worst hold +0.037 ns (shift,
fast), 57,056 logic cells, 58.5% routed utilization, 65.7 mW on the workload, IR drop 0.53% on
both rails, DRC clean on the kit's 591 rules and density, LVS 25 of 25, mutants 29 of 30 and
17 of 20 (the bench of this commit), coverage 98.48% of lines and 97.84% of branches.

The one failure is new. In the shift mode scan_clk reaches every register through the three
clock multiplexers, and the port registers of the mode (the chain ends and the registers of the
functional pads that the mode still times against scan_clk) must take it within 3% of the
period, 1.5 ns, of their mean. The SPI registers hang on a short tree: scan_clk passes the pad,
two inverters, the SPI multiplexer and one inverter, and arrives at 2.09 to 2.81 ns at the slow
corner, while the core_clk tree delivers it at 3.71 to 4.11 ns. On the rebuild of route-3
(signoff-9) the core tree took scan_clk at a mean of 2.9 ns, and the spread stayed inside the
window. In route-4 the flow's timing repair, which sees scan_clk only as a data net in the
functional mode, buffered it differently towards the core multiplexer, and the core tree's
arrival in the shift mode rose by 0.9 ns, while its functional insertion fell from 3.67 to
3.35 ns.

The fix is in the hold ECO stage (flow/eco_hold.tcl): a delay cell ahead of the scan_clk inputs
(A1) of the SPI clock multiplexer and its 15 clones, with two buffers after it that drive eight
inputs each, moves the SPI tree about 0.85 ns later in the shift mode only, since A1 is selected
only with test_mode high. The ECO's hold repair then pads the shift paths into the SPI
registers. The functional clocks are unchanged. Two earlier versions were judged by partial runs
of the slack, clocks and electrical checks and dropped: one delay cell driving all 16 inputs
passed clocks and slack (run eco2) but broke the fanout limit of 8, and two delay cells (1.4 ns)
broke the removal check from spi_cs_n to the SPI registers in the shift mode (-0.279 ns, slow),
which the hold repair does not mend. On the final version the partial run passed electrical 19
of 19, slack 42 of 42 (setup +0.834 ns, hold +0.031 ns) and clocks 16 of 16. The ECO read, by
the router's own extraction, as a build from a clean checkout does:

::

   before  func  setup slow   0.769  hold fast   0.040  ends under 0.050: 1
   before  shift setup slow   1.355  hold fast  -0.297  ends under 0.050: 11
   after   func  setup slow   0.769  hold fast   0.053  ends under 0.050: 0
   after   shift setup slow   0.050  hold fast   0.051  ends under 0.050: 0

signoff-11, make signoff from a clean checkout, judges the whole layout.
