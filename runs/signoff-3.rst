signoff-3: whole sign-off run on route-2
========================================

``signoff run signoff/dragonet.toml -D build=build/route2 -j 12`` read the routed layout of
route-2 (RTL of 77c55e8) with the constraints of commit 1d14972 and later, which strobe
spi_miso at 10 ns in shift mode. signoff-2, on the same layout, had stopped before its end when
the run that started it ended; its checks that had ended agreed with these.

.. list-table:: Checks
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, placement, structure, grid, antenna, crossings, coverage,
       macros, parasitics, electrical, corners, equiv, exceptions, clocks, constrained, sdc,
       power, gatesim, ir
     - pass
   * - slack
     - fail, 41 of 43 items: hold in shift mode at the fast corner, -0.045 ns on one of 22,424
       endpoints (listed), and the spi_miso row that nothing failed any more (removed)
   * - routing
     - open: top_layer, the bond pads' TopMetal2 pins (listed as a fault of the check)
   * - mutants
     - open: 25 of 30 caught over all modules (bar 26); control logic passes
   * - record
     - error: runs/signoff.csv had no row yet; a run with ``--only slack,goals --record`` on the same
       layout wrote its period and slacks (setup +0.761 ns, hold -0.045 ns), and there slack read
       OPEN, with only the listed hold miss left
   * - rtl, drc, lvs, goals
     - pass; drc with the kit's main rules and density, the extra rules left out as for a release
       of over 10,000 cells; rtl with 1,350 of 34,358 points resting on 20,000 random cycles

::

   fail hold/shift/fast_1p32V_m40C: -0.045263 ns (at least 0), u_core.u_spi_port.req_wdata[26]$_DFFE_PN0P_/Q
        to u_core.u_remixer.phase_buffer[32][3]$_DFFE_PP0P_/SCD; 1 of 22424 endpoints miss
   VDD  Worstcase IR drop: 6.94e-03 V   Percentage drop  : 0.58 %
   VSS  Worstcase IR drop: 7.55e-03 V   Percentage drop  : 0.63 %

The verdict was SIGNOFF FAIL: 26 checks passed, slack and record failed, mutants and routing
were open. The slack failure beyond the listed hold miss was the pending row of spi_miso, which
the run still read although nothing failed under it; the row is removed. DRC counts no marker
outside the black boxes; the 823 markers where a bond pad meets its I/O cell are the kit's
own and not counted. LVS matched all 25 items.

Functional setup and hold are met at the slow, typical and fast corners with extracted
parasitics and 5% derates, and the static drop is 0.58% on VDD and 0.63% on VSS against 3%, fed
only at the six core supply pads of each rail. The gate-level bench passes on the synthesized
and the final netlist from three random starts and from all ones. The one shift-mode hold miss
is on a chain step between the spi_clk and core_clk trees; hold in shift mode is repaired only at
the clock tree stage, and an ECO on the routed database is the next fix.
