drift-1: the chip testbench under independent clocks
=====================================================

Until this run every bench run had vid_clk at exactly five core_clk periods on one edge grid, so
the FIFOs, the catch-up slots and every crossing ran at one ratio and one phase. The bench now
gives each clock a period and start phase of its own (test plan, Clocks and pins). The design was
first characterized with trial runs of ``drift_trial`` (named ``drift`` while the trials ran, at
1d4cee9), and the bench then got the run ``drift`` and drift passes in ``spi`` and
``reset_sweep`` (8ac398c to fa3d059). The specified relation of core_clk to five vid_clk periods
was then narrowed from plus or minus 10,000 ppm to 2,000 ppm, and ``drift`` was given passes at
that tolerance (d294984, below). The RTL is unchanged.

Characterization
----------------

Each trial played the whole ``workload_ntsc`` set (110,687 samples, 0.25 fields, 4.4 ms
simulated, 2 to 5 s each) with every output sample compared, at seed 1 unless the table says
otherwise. The variants were: no clock events, ``+holds`` (core_clk held for 15 cycles again and
again from sample 2,000, each hold 41 vid_clk edges after the one before), ``+stops=8`` (eight
vid_clk stops of 1 to 300 periods from sample 3,000), and both. A pass is every sample in place,
a latency of 43 and IRQ_STATUS free of input_overflow and output_error.

::

   +test=drift_trial +core_offset_ppm=P [+holds] [+stops=8] +seed=S

.. list-table:: Trials of the workload set
   :header-rows: 1

   * - Offset (ppm)
     - No events
     - Holds
     - Stops
     - Holds and stops
   * - +150,000 to +500,000
     - pass
     - not run
     - not run
     - pass
   * - +200, +1,000, +10,000, +50,000, +100,000
     - pass
     - pass
     - pass
     - pass
   * - -200, -1,000, -5,000
     - pass
     - pass
     - pass
     - pass
   * - -8,000 to -16,000 (steps of 2,000)
     - pass at -10,000
     - pass, seeds 1 to 3
     - pass at -10,000
     - pass, seeds 1 to 3
   * - -18,000
     - pass
     - pass, seeds 1 to 3
     - pass
     - pass, seeds 1 to 3
   * - -20,000
     - pass
     - fail: output_error, output restarts at 46, first wrong sample 20,031
     - pass
     - fail: the same, first wrong sample 6,215
   * - -30,000
     - pass
     - fail: output_error at the first hold (vid_clk edge 2,012), restart at 46 and lossless
       after it (1,843 samples before the hold differ at 46)
     - pass
     - fail: output_error at the first hold, and the last 4,000 samples fit 44
   * - -50,000, -90,000
     - pass
     - fail from the first hold, IRQ_STATUS not read (the run ended at its 20th miss)
     - pass
     - fail as with holds
   * - -94,000 to -100,000
     - pass
     - not run
     - pass
     - not run
   * - -102,000
     - fail: output_error, restart at 46
     - not run
     - fail
     - not run
   * - -106,000
     - fail: output_error, the last 4,000 samples fit 56
     - not run
     - fail
     - not run
   * - -110,000
     - fail from sample 4
     - fail
     - fail
     - fail

With holds and stops the ``average_ntsc`` set (539,142 samples, 1.2 fields, 23 ms simulated)
passed at -12,000 to -18,000 ppm at seeds 1 and 2, and failed at -20,000 at both seeds (6,427 and
4,931 samples wrong, output_error, restart at 46). The design's own limit with the specified holds
and stops is therefore -18,000 ppm slow, to a resolution of 2,000 ppm. Fast, no offset up to
+500,000 ppm lost a sample, so that side is bounded by core_clk's own timing. Without holds the
core fails below -100,000 ppm, where it has fewer than 9 core_clk cycles for each sample pair.

No trial set input_overflow, and every failure began as an underflow of the output FIFO. Beyond
the limit the canceller's input buffer of four entries can overflow without a flag of its own (a
probe on its internal assertion, used for the diagnosis only, fired at -50,000 ppm with holds and
at -102,000 and below). After an underflow the output restarts at 46. The specification's 47 came
from runs at a ratio of exactly five.

Bench runs
----------

.. list-table:: At fa3d059
   :header-rows: 1

   * - Run
     - Seed
     - Offsets (ppm)
     - Verdict
     - Simulated time (ms)
     - Wall time, ``make bench`` / sign-off (s)
   * - ``drift``
     - 3
     - -10,000, +10,000, -18,000, -30,000
     - pass in both simulators
     - 3.46
     - 2.5 / 3.9
   * - ``drift`` (listed failure)
     - 1
     - the same
     - fail, restart after the flush at 44
     - 3.46
     - 2.3 / not run
   * - ``spi``
     - 1
     - -10,000 in its last part
     - pass
     - 7.15
     - 3.8 / 9.2
   * - ``reset_sweep``
     - 2
     - -10,000 and +10,000 in its last two passes
     - pass
     - 5.94
     - 5.3 / 9.1
   * - ``starts``
     - 1
     - none
     - pass, same log lines as the three runs that it replaces
     - 1.90
     - 1.7 / 2.3

The passes of ``drift`` at seed 3 in the project's simulator:

::

   drift slow: -10000.0 ppm, 24006 vid_clk cycles (0.05 fields), phase moved by -1235.2 core_clk cycles (-247.0 sweeps of a vid_clk period), 500 holds, 3 vid_clk stops
   drift fast: 10000.0 ppm, 24006 vid_clk cycles (0.05 fields), phase moved by 1235.1 core_clk cycles (247.0 sweeps of a vid_clk period), 500 holds, 3 vid_clk stops
   drift limit: -18000.0 ppm, 16006 vid_clk cycles (0.04 fields), phase moved by -1485.8 core_clk cycles (-297.2 sweeps of a vid_clk period), 318 holds, 3 vid_clk stops
   drift beyond: output 0 from vid_clk edge 72033, 6 edges after the hold, for 3 edges
   drift beyond: the output restarts at vid_clk edge 72036 with a latency of 46 (0 mismatches over 2000 samples)
   drift beyond: output 0 from vid_clk edge 76027, 2 edges after the stop, for 23 edges
   drift beyond: the output restarts at vid_clk edge 76050 with a latency of 43
   drift beyond: samples compared 7984 at 43, 3991 at 46, 5975 at 43 after the flush

``make bench`` took 50 s and the sign-off bench check (``--only design,bench -j 4``) 85 s, with
98 s of runs against its advice of 40 s. The check passed 17 of 17 items.

The check of ``beyond`` was seen to fail. With ``+beyond_ppm=-10000`` at seed 3 the hold and the
stop are lossless and the run ends in ``BENCH FAIL``:

::

   MISS drift at 3195576.975 ns: beyond: IRQ_STATUS is 0x00 after a hold of 15 cycles at -10000.0 ppm, expected output_error alone
   MISS drift at 3273350.475 ns: beyond: IRQ_STATUS is 0x00 after a vid_clk stop at the latency of the restart, expected output_error alone
   MISS drift at 3455782.178 ns: beyond: the output at a latency of 43 first differs at vid_clk edge -1, where an underflow was expected near the hold at edge 72027

The count of SPI frame starts was seen to fail as well. A copy of ``spi`` (not kept) whose random
frames all ran at 100 ns and started at a core_clk edge ended with
``MISS spi at 5791917.787 ns: no frame started in 6 of the 8 phase bins of core_clk``.

Restart after the flush
-----------------------

At seed 1 the ``beyond`` pass fails. The specification (Clock stops) gives 43 for the restart
after a flush, and the run saw 44. Ten seeds in the project's simulator gave the figures below.
The first restart came 3 to 6 edges after the hold, always at 46.

.. list-table::
   :header-rows: 1

   * - Seeds
     - Output 0 after the overflow
     - Restart latency
   * - 3, 4, 5, 6
     - 23 edges
     - 43
   * - 1, 2, 7, 8, 9, 10
     - 24 edges
     - 44

The vid_clk side restarts when its read level reaches the start level of four words, and the
back end section allows such a restart one cycle more or less by the phase at which the fourth
word arrives. On the drift schedule that phase is free, so the figure of 43 holds only at some
phases. The characterization shows the same at -30,000 ppm with holds and stops, which ended at
44. ``drift`` at seed 1 was therefore a listed failure at fa3d059, and the bench list ran seed 3,
which gave 43 in both simulators.

The specification (Clock stops) now gives 43 or 44 for the restart after a flush, and 46 or 47
after an underflow, and the RTL stays as it is. A flush only follows an error outside the
specified tolerance, and a reset of both the video interface and the pipeline sets 43 again.
``beyond`` accepts either figure of each pair since d294984, and ``drift`` is back at seed 1 in
the bench list with no listed failure left.

A first version of the ``reset_sweep`` passes wrote the kept coefficient with the canceller
enabled (CONTROL 0x42), so the echo moved the sync edges and 15 pairings of input and output
edges failed. The passes now run the soft resets with CONTROL 0x40, as ``resets`` does.

At the corrected tolerance
--------------------------

The specification now gives plus or minus 2,000 ppm for core_clk against five vid_clk periods,
where holds of 16 cycles still pass, so that the allowance of 15 keeps one cycle for a pointer
synchronizer that takes a word late. ``drift`` (d294984) runs that tolerance in four passes of
20,000 samples each, at -2,000 and +2,000 ppm with holds of 15 cycles and then with holds of 16.
The hold length is now an argument of the hold train (``+hold_cycles`` in ``drift_trial``). The
passes at -10,000 and +10,000 ppm stay, with holds of 15, as the design's margin beyond the
specified relation, and so do those at -18,000 and -30,000. To keep the run near 5 ms the
passes at 10,000 and -18,000 ppm were cut from 24,000 and 16,000 samples to 7,500, and
``beyond`` from 18,000 to 9,300 with its hold and stop moved by whole lines, so that both still
fall in active video. A first cut of ``beyond`` stopped vid_clk after sample 7,000, where the
output after the stop lies in the sync tip, and the check then placed the overflow 24 edges
after the stop with one edge of 0, against 2 edges and 23 or 24 edges of 0 in active video.
Every pass printed at seed 1 in the project's simulator:

::

   drift slow: -2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by -205.8 core_clk cycles (-41.2 sweeps of a vid_clk period), 409 holds of 15 cycles, 3 vid_clk stops
   drift fast: 2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by 207.0 core_clk cycles (41.4 sweeps of a vid_clk period), 409 holds of 15 cycles, 3 vid_clk stops
   drift slow late: -2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by -206.7 core_clk cycles (-41.3 sweeps of a vid_clk period), 407 holds of 16 cycles, 3 vid_clk stops
   drift fast late: 2000.0 ppm, 20006 vid_clk cycles (0.04 fields), phase moved by 208.2 core_clk cycles (41.6 sweeps of a vid_clk period), 407 holds of 16 cycles, 3 vid_clk stops
   drift margin slow: -10000.0 ppm, 7506 vid_clk cycles (0.02 fields), phase moved by -394.9 core_clk cycles (-79.0 sweeps of a vid_clk period), 125 holds of 15 cycles, 3 vid_clk stops
   drift margin fast: 10000.0 ppm, 7506 vid_clk cycles (0.02 fields), phase moved by 400.4 core_clk cycles (80.1 sweeps of a vid_clk period), 125 holds of 15 cycles, 3 vid_clk stops
   drift limit: -18000.0 ppm, 7506 vid_clk cycles (0.02 fields), phase moved by -735.9 core_clk cycles (-147.2 sweeps of a vid_clk period), 125 holds of 15 cycles, 3 vid_clk stops
   drift beyond: the output restarts at vid_clk edge 107130 with a latency of 46 (0 mismatches over 2000 samples)
   drift beyond: the output restarts at vid_clk edge 109427 with a latency of 44
   drift beyond: samples compared 4554 at 43, 2273 at 46, 2422 at 44 after the flush

Every pass but ``beyond`` compared every output sample at a latency of 43 with IRQ_STATUS 0x00.
``beyond`` now accepts 46 or 47 after the underflow and 43 or 44 after the flush. Ten seeds of
the new run in the project's simulator all passed, with 3 edges of output 0 after the hold and
a restart at 46 in every seed. After the flush the restart came at 44 in seeds 1, 4 and 10
(24 edges of output 0) and at 43 in the other seven (23 edges). The sign-off command's
simulator gave 46 and 44 at seed 1 as well. With ``+beyond_ppm=-10000`` at seed 1 the run ends
in ``BENCH FAIL`` with the three misses of the earlier check.

.. list-table:: ``drift`` before and after
   :header-rows: 1

   * - Figure
     - fa3d059
     - ac2a904
   * - Passes
     - -10,000 and +10,000 (24,000 samples), -18,000 (16,000), beyond (18,000)
     - -2,000 and +2,000 with holds of 15 and of 16 (20,000 each), -10,000 and +10,000 and
       -18,000 (7,500 each), beyond (9,300)
   * - Seed in design.json
     - 3, with seed 1 a listed failure
     - 1
   * - Restarts accepted in ``beyond``
     - 46, then 43
     - 46 or 47, then 43 or 44
   * - Simulated time
     - 3.46 ms
     - 5.00 ms (4.94 in the sign-off)
   * - Wall time, ``make bench`` / sign-off
     - 2.5 / 3.9 s
     - 5.1 / 6.5 s

``make bench`` took 45 s and the sign-off bench check (``--only design,bench -j 4``) 97 s at
ac2a904, with 113 s of runs against its advice of 40 s. The check passed 17 of 17 items.

Not run or not checked
----------------------

* The gate-level and mutant checks of the sign-off command were not run with the new runs.
* The holds of 16 cycles stand for a synchronizer that takes a word a cycle late only as one
  more cycle of hold. No run models that synchronizer.
* No seed has yet given a restart at 47 after the underflow.
* No drift pass runs a reference round, a solve or the PAL set.
* A simulation without delays does not model a synchronizer's metastability or the cycle in
  which a pointer synchronizer takes a word when the edges fall close together.
