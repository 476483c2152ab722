bench-16: bench passes for the two window faults of release 1.5
================================================================

Two faults of release 1.5's RTL at the SPI windows were mended in 962ad31, and no run of the
bench showed either. The averager's address multiplexer gave an average bank to the probe
capture in the cycle in which a probe reads its capture sample, although that read does not use
the bank and the window counts the bank as free. A window read issued in that cycle on the same
bank returned the capture sample's word. The coefficient window served no read in cycle 0 of a
slot. Near tap 0 shows at the operand port in cycle 9 only, which a slot of 9 cycles puts into
cycle 0 of the next, so after a core_clk hold a read of 0x100 or 0x101 waited for the catch-up
to end and was answered after the SPI turnaround. The mend gives the capture the address only
where its read uses the bank, and lets cycle 0 serve reads.

Two passes were added to existing runs, so design.json keeps its twelve runs (test plan, Average
reads during a probe and Coefficient reads across holds). ``average_ntsc`` goes on after its
round with ref_lms_enable cleared and set again and a polarity of 0x00, and plays the video on
from four short fields back. The averager then probes two fields while the memory holds the
solve's last errors, which the model gives. Six reads at 10 MHz fall in each capture, four of
them aimed from a trial run at the capture's own cycle, and each word is compared with the
model's during the probe and again with vid_clk stopped. ``spi`` ends with core_clk back at five
vid_clk periods and 115 coefficient reads at 10 MHz, each across a hold of 15 cycles started 0
to 54 core_clk cycles after bit 12 of its frame, 300 vid_clk cycles after the hold before. 0x100
and 0x101 are swept over the whole range between them, and every other word is read twice.

Each pass was run on four RTLs in the project's simulator: release 1.5's (``rtl/canceller.sv``
and ``rtl/reference_averager.sv`` of 7f4565e in a copy of the file list), each of the two files
of 1.5 alone, and the present RTL. Each pass fails exactly where its own file is of 1.5, and
every other check of the two runs passes on all four. In Verilator the bench built with the
sign-off command's options on release 1.5's RTL failed both runs as well.

.. list-table:: The two runs on each RTL (simulator, two threads)
   :header-rows: 1

   * - RTL
     - ``average_ntsc``
     - ``spi``
   * - release 1.5 (both files of 7f4565e)
     - BENCH FAIL, 8 misses: 8 of 12 probe reads wrong, each aimed at the capture's cycle;
       26.35 ms, 10.3 s
     - BENCH FAIL, 18 misses: 9 reads of 0x100 and 9 of 0x101 after the turnaround, no other
       word; 8.66 ms, 5.2 s
   * - averager of 1.5 alone
     - BENCH FAIL, the same 8 misses; 12.9 s
     - BENCH PASS; 4.3 s
   * - canceller of 1.5 alone
     - BENCH PASS, 0 of 12 wrong; 10.5 s
     - BENCH FAIL, the same 18 misses; 5.6 s
   * - present (74945cd)
     - BENCH PASS, 0 of 12 wrong; 26.35 ms, 8.7 s in ``make bench``
     - BENCH PASS, 115 reads right; 8.66 ms, 3.2 s in ``make bench``
   * - release 1.5 in Verilator
     - BENCH FAIL, the same 8 misses
     - stopped by the late_answer assertion at the first late read (7,356,949 ns)

The single runs went two or three at a time beside other runs, so their wall times carry that
load. From the release 1.5 runs::

   MISS average_ntsc at 25321271.580 ns: average 253 Q read at capture sample 509 of probe field 0 is 0xffffe6, the memory holds 0xfffffd (0xffffe6 at the capture sample)
   probe reads: 12 average words at 10 MHz in 2 probe captures, 12 inside a capture (4 in its last 128 samples), 8 aimed at the capture's own read, 8 wrong
   MISS spi at 7362645.851 ns: coefficient word 0 reads 0x00000000 with core_clk held from 0 cycles after bit 12, expected 0xff812345
   ERROR: rtl/spi_port.sv:177: spi_port: read answer came after the turnaround bits
   spi: 115 coefficient reads at 10 MHz across holds of 15 cycles from bit 12 to bit 16, wrong at 0x100 (9) 0x101 (9)

On release 1.5 the late reads were those whose hold started 0 to 17 cycles after bit 12 (0x100
at the even cycles 0 to 16, 0x101 at the odd cycles 1 to 17). A trial that read every word with
the hold at every one of the 55 cycles (1,760 reads, not kept) found 0x100 and 0x101 late from
cycles 0 to 16 and 18, and no other word. The probe aim comes from a trial with the probe's
capture read and the window's issue printed from inside the design (not kept): the capture of
sample ``m`` is read at the fourth core_clk edge after the vid_clk edge 20 edges past the capture
of input sample ``L + 2 (W + m)``, and a window read issues five core_clk cycles after the first
edge that follows bit 15.

``make bench`` passed all twelve runs, and ``make bench-locked`` passed the locked bench's twelve
runs in 25.9 s. ``signoff run signoff/dragonet.toml --only design,bench`` passed 14 of 14 design
items and 18 of 18 bench items at 74945cd, once at ``-j 4`` (the runs took 108 s, with single
runs beside it) and once at ``-j 3`` beside the same check on 962ad31, which gives the times
below. Both notes say the runs are over the advice of 40 s.

.. list-table:: Bench times before and after, each pair run side by side
   :header-rows: 1

   * - Measure
     - 962ad31
     - 74945cd
   * - ``average_ntsc`` simulated, sign-off wall, ``make bench`` wall
     - 23.93 ms, 19.9 s, 7.8 s
     - 26.35 ms, 22.7 s, 8.7 s
   * - ``spi`` simulated, sign-off wall, ``make bench`` wall
     - 7.15 ms, 6.1 s, 2.8 s
     - 8.66 ms, 7.5 s, 3.2 s
   * - all twelve runs, simulated
     - 101.09 ms
     - 105.02 ms
   * - sign-off bench check at ``-j 3``: runs, check
     - 87 s, 85 s
     - 93 s, 88 s
   * - ``make bench SIM_THREADS=2``
     - 41.9 s
     - 43.2 s

The passes add 3.93 ms of simulated time, 3.6% of the bench, and about 4 s of sign-off run time.
More than half of the 2.42 ms of the probe pass is the first replayed field, which is not probed
because its vs has already risen when the video resumes. The replay must go back a multiple of
four fields for the line, field and subcarrier phase to continue, so that field cannot be left
out.

The sign-off mutant and coverage checks (``--only mutants,coverage -j 6``, default draw) passed
at 74945cd in 11.6 minutes. The mutant check caught 29 of 30 over all modules (25 failed a run,
4 hung in ``resets``, 4 more proved equivalent) and 20 of 20 in control logic (17 and 3, 1 more
proved equivalent, 107 set aside by the command's rule for idle RAM pins), with 15 the survivor
as before. ``average_ntsc`` and ``spi`` were the first failing run of 1 and 2 of the caught
mutants. No drawn mutant lies on the lines of the mend. Coverage reached 99.16% of lines and
98.50% of branches.

Not run: the passes at 24 and 32 taps (the bench does not override parameters), the gate-level
check, the ten other runs on release 1.5's RTL, and the mixed RTLs in Verilator.
