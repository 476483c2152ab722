signoff-1: first whole sign-off run
===================================

``make signoff`` was run on the layout of route-1, with the configuration of that time, and
``signoff run`` read it whole with 8 jobs. The run was stopped after 40 minutes, while the
density deck and the DRC deck's extra rules were still running, because a second layout with
the fixes below was ready. The extra rules are now left out, as a release of over 10,000 cells
does. The checks that had ended are listed here.

.. list-table:: Checks that ended
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, size, placement, structure, grid, antenna, crossings, parasitics, electrical,
       equiv, rtl, corners, exceptions, clocks, constrained, sdc
     - pass
     -
   * - design, bench, coverage, mutants, gatesim, power, ir
     - error
     - the pad cells were listed as macros with the kit's Verilog model, whose ``pad`` is an
       inout, so the RTL did not elaborate in Verilator (ASSIGNIN on ``rst_n``)
   * - macros
     - error
     - the same entries, and the bond pad, need a Liberty view and a model
   * - slack
     - fail, 37 of 42 items
     - shift mode only, see below
   * - routing
     - fail, 5 of 6 items
     - top_layer: the 43 signal ports are drawn on TopMetal2 at the bond pads
   * - drc, lvs, goals
     - not ended
     -

Functional timing passed at all three corners. In shift mode two faults remain.

::

   fail output_setup/shift/slow_1p08V_125C: -5.2364 ns (at least 0), u_core.u_spi_port.miso_reg$_DFF_NN0_/Q to spi_miso
   fail hold/shift/slow_1p08V_125C: -1.8528 ns (at least 0), adc_data[7] to u_core.u_video_input.adc_capture[7]$_DFF_PP0_/D; 79 of 22424 endpoints miss
   fail hold/shift/fast_1p32V_m40C: -0.76495 ns (at least 0), adc_data[7] to u_core.u_video_input.adc_capture[7]$_DFF_PP0_/D; 87 of 22424 endpoints miss
   fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 2089.000 um, ...

The flow repaired hold in the functional mode only. In shift mode the chains run on scan_clk
through trees that differ by up to 0.73 ns, and the test pins have no minimum input delay, so
scan paths and the ADC capture registers missed hold. The clock tree stage now repairs hold a
second time under the shift constraints and then reads the functional ones again (route-2).

spi_miso misses in shift mode because its register launches on the falling edge of scan_clk,
25 ns into the 50 ns cycle, and the 16 mA pad alone takes 4.3 ns into 10 pF, against 29 ns for
the 20 ns output delay and 1 ns of uncertainty. No layout can meet it, so the shift constraints
must time that output from the falling edge, or the register must be bypassed in test mode.

The ports are the bond pads' pins, on TopMetal2, and no router wire lies above Metal5 (the router
reported zero wire length on TopMetal1 and TopMetal2). The top_layer item counts the pin shapes
of the ports as routing.

.. list-table:: Shift-mode hold, worst endpoint (ns)
   :header-rows: 1

   * - Layout
     - slow
     - fast
   * - route-1, sign-off
     - -1.853
     - -0.765
   * - route-2, clock tree stage estimate
     - not reported
     - +0.100
