bench-15: the chip testbench of release 1.5 in the sign-off
=============================================================

The twelve runs of design.json at the release commit 99d4e8b, in the sign-off command's bench
check of signoff-21 (Verilator 5.046, one thread a run, four runs at a time beside the other
checks of that run) and in ``make bench`` (the project's simulator, two threads, at 1e7b33a,
whose bench differs only in its module and file names). Every run ended in ``BENCH PASS``. The
check passed 18 of 18 items in 174 s and noted ``the runs took 132 s in all; over 40 s makes
gatesim and mutants slow``, against 84 s for release 1.4's twelve runs in signoff-19. The
locked bench of release 1.4 passed its twelve runs in ``make bench-locked`` of the same
``make signoff``.

.. list-table:: Runs, seeds, offsets and times
   :header-rows: 1

   * - Run
     - Seed
     - core_clk against five vid_clk periods
     - Simulated (ms)
     - Sign-off wall (s)
     - ``make bench`` wall (s)
   * - ``workload``
     - none
     - ratio five
     - 4.37
     - 7.4
     - 3.0
   * - ``pal``
     - none
     - ratio five
     - 4.11
     - 4.8
     - 2.7
   * - ``windows``
     - none
     - ratio five
     - 4.00
     - 5.1
     - 3.7
   * - ``saturation``
     - none
     - ratio five
     - 2.93
     - 3.4
     - 2.1
   * - ``average_ntsc``
     - none
     - ratio five
     - 23.93
     - 33.6
     - 11.6
   * - ``average_pal``
     - none
     - ratio five
     - 15.79
     - 21.2
     - 7.3
   * - ``spi``
     - 1
     - ratio five, then -10,000 ppm for the frames at random spi_clk periods
     - 7.15
     - 8.4
     - 4.8
   * - ``resets``
     - 1
     - ratio five
     - 1.48
     - 2.4
     - 1.4
   * - ``reset_sweep``
     - 2
     - ratio five, then -10,000 and +10,000 ppm
     - 5.94
     - 6.6
     - 6.1
   * - ``starts``
     - none
     - ratio five
     - 3.06
     - 4.5
     - 2.7
   * - ``drift``
     - 1
     - -2,000 and +2,000 (holds of 15 and of 16 cycles), -10,000, +10,000, -18,000 and
       -30,000 ppm
     - 5.00
     - 8.2
     - 4.2
   * - ``solve_pal``
     - none
     - ratio five
     - 23.33
     - 31.0
     - 10.6

The drift passes printed, at seed 1::

   drift slow: -2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by -203.6 core_clk cycles (-40.7 sweeps of a vid_clk period), 409 holds of 15 cycles, 3 vid_clk stops
   drift slow late: -2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by -205.1 core_clk cycles (-41.0 sweeps of a vid_clk period), 407 holds of 16 cycles, 3 vid_clk stops
   drift limit: -18000.0 ppm, 7506 vid_clk cycles (0.02 fields), phase moved by -708.5 core_clk cycles (-141.7 sweeps of a vid_clk period), 125 holds of 15 cycles, 3 vid_clk stops
   drift beyond: the output restarts at vid_clk edge 107125 with a latency of 46 (0 mismatches over 2000 samples)
   drift beyond: the output restarts at vid_clk edge 109427 with a latency of 44
   drift beyond: samples compared 4549 at 43, 2278 at 46, 2422 at 44 after the flush

``spi`` counted its frame starts in each eighth of a core_clk period (23 16 27 15 14 21 25 20 of
161 frames), and ``solve_pal`` made 3,259 history reads, 401 of them while their location was
written, 97 of which returned the new sample. The fourth pass of ``starts`` restarted at 47
after each 20-cycle hold and at 43 after each overflowing stop.

The drift passes are short slices of the workload set (0.02 to 0.04 fields), chosen for the
number of phase sweeps, and the three runs with a reference round take 86 s of the 132 s. The
total stays above the command's advice, which slows the gate-level and mutant checks (18 and 24
minutes in signoff-21). The gate-level check passed 24 of 24 items, the mutant check 2 of 2 (29
of 30 and 19 of 20) and coverage 3 of 3 in the same run.
