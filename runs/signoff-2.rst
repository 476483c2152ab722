signoff-2: sign-off run on route-2
==================================

``make signoff`` was run on the layout of route-2 with the configuration that lists the pad
cells and bond pads in the platform's LEFs and leaves out the extra DRC rules. This record was
written while the run was still going, and lists the checks that had ended by then. The run's
own report in its out folder is the full result.

.. list-table:: Checks that had ended
   :header-rows: 1

   * - Check
     - signoff-1
     - signoff-2
   * - design, bench, coverage, macros
     - error (pad cell models)
     - pass
   * - lock, size, placement, structure, grid, antenna, crossings, parasitics, electrical,
       equiv, corners, exceptions, clocks, constrained, sdc
     - pass
     - pass
   * - slack
     - fail, 37 of 42 items
     - fail, 39 of 42 items
   * - routing
     - fail, top_layer
     - not ended
   * - mutants, gatesim, power, ir, rtl, drc, lvs, goals
     - error or not ended
     - not ended

Functional timing passed at all three corners again. Of the 87 shift-mode hold misses at the
fast corner, one remains, on the chain's step from the spi_clk registers into the core_clk
registers.

::

   fail hold/shift/fast_1p32V_m40C: -0.045263 ns (at least 0), u_core.u_spi_port.req_wdata[26]$_DFFE_PN0P_/Q to u_core.u_remixer.phase_buffer[32][3]$_DFFE_PP0P_/SCD; 1 of 22424 endpoints miss
   fail output_setup/shift/slow_1p08V_125C: -5.4082 ns (at least 0), u_core.u_spi_port.miso_reg$_DFF_NN0_/Q to spi_miso; 1 of 20 endpoints miss
   fail output_setup/shift/typ_1p20V_25C: -1.709 ns (at least 0), u_core.u_spi_port.miso_reg$_DFF_NN0_/Q to spi_miso; 1 of 20 endpoints miss

.. list-table:: Shift-mode hold at the fast corner
   :header-rows: 1

   * - Layout
     - Worst
     - Endpoints that miss
   * - route-1 (signoff-1)
     - -0.765 ns
     - 87 of 22,424
   * - route-2 (signoff-2)
     - -0.045 ns
     - 1 of 22,424

The remaining hold miss came out 0.145 ns below the estimate at the clock tree stage, where the
shift mode was last repaired. A hold repair in shift mode on the routed database, or a larger
margin for the chain's steps between trees, is the next fix. The spi_miso output in shift mode
stays open until the shift constraints change (signoff-1).
