signoff-8: function checks with the extended bench
==================================================

After the bench gained the reference round in average_ntsc, the core_clk stop in the saturation
run and the idle clear_taps in the spi run (test plan, commits d22c633 to 2be6a22), the sign-off
command's function checks ran again from a clean clone of commit 337fb2a, with the netlists of
route-3 from signoff-7's build: ``signoff run signoff/dragonet.toml --only
design,bench,coverage,mutants,gatesim -j 8``. The RTL and the layout did not change. The run took
19 minutes.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        15 of 15 items passed, 58 s
   PASS  coverage     3 of 3 items passed, 64 s
   PASS  gatesim      18 of 18 items passed, 686 s
   PASS  mutants      2 of 2 items passed, 1150 s
         note: survivor 14 (all): rtl/async_fifo.sv:75: bit 0 of 'wr_gray ^ rd_gray_in_wr' inverted ...
         note: survivor 98 (control): rtl/canceller.sv:124: u_core.u_canceller.upd_take stuck at 1
         note: survivor 104 (control): rtl/history_sequencer.sv:296: '!(|hist_pipe)' stuck at 1 ...
         note: survivor 110 (control): rtl/lms_engine.sv:548: ... 'if (window_close && avg_ready)' ...
   SIGNOFF PARTIAL dragonet (not signed off): 5 passed

.. list-table:: signoff-7 against signoff-8
   :header-rows: 1

   * - Figure
     - signoff-7
     - signoff-8
   * - mutants, all modules
     - 26 of 30
     - 29 of 30
   * - mutants, control logic
     - 14 of 20
     - 17 of 20
   * - coverage, lines and branches
     - 97.98%, 97.31%
     - 98.75%, 98.19%
   * - latency, throughput
     - 43 vid_clk cycles, 10 core cycles
     - 43 vid_clk cycles, 10 core cycles

The gate-level runs of the synthesized and the routed netlist passed every bench run from each
of their start states. The four survivors, and why no run reaches them, are listed in the test
plan. The bench check gave no note on the runs' time in this run. In repeated checks on a shared
machine the runs took 37 to 44 s, so they stay at about the advice of 40 s. The whole sign-off
run was not repeated, since the timing, layout and power checks read no bench run but the
workload, which did not change. CI passed from a clean clone of the same commit in 15 minutes.
