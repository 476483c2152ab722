signoff-5: whole sign-off run on the layout of the frozen RTL
=============================================================

``signoff run signoff/dragonet.toml -D build=build/f2 -j 12 --record`` read route-3, the layout
of the RTL of 7340a3d with the flow and configuration of e156851, in functional and shift mode at the slow,
typical and fast corners with extracted parasitics and 5% derates. It took 51 minutes. 27
checks passed, among them DRC (591 rules of the kit's deck and density, extra rules off as for a
release), LVS (25 of 25), slack, electrical, ir, power, gatesim, rtl, equiv, crossings and
coverage. The verdict was SIGNOFF FAIL for one bookkeeping item: the mutant check passed both of
its bars, so the pending row of the mutants had nothing left under it, and that row is removed
(signoff-6 repeats the run without it). routing stays open on the top-layer item, which counts
the bond pads' own TopMetal2 pins and is listed as a fault of the check.

::

   PASS  slack        42 of 42 items passed
   PASS  ir           2 of 2 items passed
   FAIL  mutants      2 of 3 items passed
         fail pending/all: nothing fails under the pending row dragonet:mutants:all: remove the row
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   figures: setup_slack_ns=1.0175 hold_slack_ns=0.057679 power_mw=67.235 die_area_um2=6.2001e+06
   SIGNOFF FAIL dragonet (not signed off): 27 passed; failed: mutants; open: routing

.. list-table:: Worst slack by mode and corner
   :header-rows: 1

   * - Mode, corner
     - Setup
     - Hold
   * - func, slow
     - +1.018 ns (register file to the averager's capture)
     - +0.230 ns
   * - func, typical
     - +3.443 ns
     - +0.139 ns
   * - func, fast
     - +4.744 ns
     - +0.058 ns (history write data into hist_bank1)
   * - shift, slow
     - +4.632 ns
     - +0.064 ns
   * - shift, typical
     - +4.341 ns
     - +0.082 ns
   * - shift, fast
     - +4.211 ns
     - +0.066 ns

.. list-table:: signoff-3 (route-2, RTL of 77c55e8) against signoff-5 (route-3, RTL of 7340a3d)
   :header-rows: 1

   * - Figure
     - signoff-3
     - signoff-5
   * - logic cells, synthesis
     - 78,483
     - 56,286
   * - die
     - 2,690 um square
     - 2,490 um square
   * - core_clk setup, slow
     - +0.761 ns
     - +1.018 ns
   * - hold, worst of both modes
     - -0.045 ns (shift, fast)
     - +0.058 ns (func, fast)
   * - IR drop, VDD and VSS
     - 0.58%, 0.63%
     - 0.56%, 0.55%
   * - power (workload, typical)
     - 
     - 67.2 mW
   * - mutants, all and control
     - 25 of 30, control passed
     - 26 of 30, 14 of 20
   * - coverage, lines and branches
     - 90% or more
     - 97.98%, 97.31%

The own checks ran on the same layout and on this run's current files (``make checks``): the
four-state reset check on the RTL and the synthesized netlist, utilization 53.91%, DC current
density at 0.539 of the limit at worst (Metal1 on VSS), the pad list against the GDS (64 of 64,
with labels) and the scan shift of the four chains (16,385 bits, no miss), all passing; every
signal segment of the routed DEF lies on Metal1 to Metal5 (``make check-layers``). The hand-off
views were written from the same database (``make handoff``).

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 53.91%, specification 54% +- 1 point
   current_density      pass  worst ratio 0.539 (Metal1 on VSS), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses

Latency and throughput are held to their limits by the sign-off command's goals check (43
vid_clk cycles against 48, 10 core cycles per sample against 10), so no own script repeats it.
