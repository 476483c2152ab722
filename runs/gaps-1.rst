gaps-1: chip-level runs for the listed gaps, and the two surviving mutants
==========================================================================

The bench gained two runs at 8819cdb, on the RTL of eco-2. ``output_fifo`` runs the output FIFO
dry and over its 16 words, and ``solve_pal`` runs a PAL solve to its end while it reads the
history window. The three runs of clock stops in the output's start became the three parts of
``start_clock_stops``, so that design.json keeps the sign-off command's limit of twelve runs. The
vector generator gained the set ``solve_pal`` and its history file. The RTL did not change.

Runs
----

.. list-table:: ``make bench`` at 8819cdb, two simulator threads
   :header-rows: 1

   * - Run
     - Result
     - Simulated time (ms)
     - Wall time (s)
   * - ``output_fifo``
     - pass
     - 1.16
     - 2
   * - ``solve_pal``
     - pass, 522,995 output samples and 3,259 history reads
     - 23.33
     - 12
   * - ``start_clock_stops``
     - pass, 13,975 samples in each of the three parts
     - 1.90
     - 2
   * - the twelve runs
     - pass
     - 91.2
     - 58

The sign-off bench check (``--only bench -j 4``) passed all twelve runs in Verilator, 18 of 18
items in 85 s, the runs taking 104 s of processor time in all. In the mutant check's own bench
step they took 116 s, against 72.5 s at 446725a, and the command notes its advice of 40 s.

``output_fifo`` holds core_clk for 20 cycles at samples 4,000 and 16,000 and stops vid_clk for
100 periods after samples 10,000 and 22,001. Its log shows each restart:

::

   core_clk hold at sample 4000: latency 47 from vid_clk edge 4016 (sample 3981) to edge 10005, 7 words at latency 43 up to sample 3980 and 4 zeros before it
   vid_clk stop at sample 10000: latency 43 from vid_clk edge 10032 (sample 10001) to edge 16005, 4 words at latency 47 up to sample 9973 and 23 zeros before it

The underflow restarts at 47 with no sample lost, and the flush loses the 27 samples from 9,974
to 10,000 and restarts at 43, as the specification gives them (Clock stops). Trial runs with
other holds kept 43 for 16 and 17 cycles and set 47 for 18 to 22 and 48 for 23 to 26, those of
18, 19 and 23 cycles started in each of the ten core_clk cycles of a sample pair. No operation
set 44 or 45, so no stop leaves exactly 16 words. A copy
of the RTL with mutant 14 of the earlier draws (bit 0 of the pointer difference inverted in the
full test) failed the run at both stops.

The history reads of ``solve_pal`` take ``y[j]`` as present from the capture of input sample
``2j + 18`` on, found in a trial that read across the location being written. In that trial a
probe inside the design (not kept) counted 656 requests of 3,259 that met a canceller read on
their bank and 64 that met the write. A copy of the sequencer that issues the read without
waiting for a free bank failed at its first reads:

::

   MISS solve_pal at 3253826.098 ns: history location 18 reads 0x0fcdf082 between samples 3020 and 3034, the model has 0xfffe0040 at sample 2066

Mutants
-------

``signoff run signoff/dragonet.toml --only bench,mutants -j 4 --out build/signoff-mutants`` at
8819cdb ran both draws in 21 minutes (mutants 1,274 s):

::

   PASS  mutants      2 of 2 items passed, 1274 s
           note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1 in 'bit_count == LAST_TURNAROUND_BIT', in the logic of u_core.u_spi_port.data_shift (Yosys's $eq, pin A, bit 0 of 6)
           note: survivor 107 (control): rtl/history_sequencer.sv:306: '!(|hist_pipe)' stuck at 1, in the logic of u_core.u_canceller.u_history.hist_waiting

.. list-table::
   :header-rows: 1

   * - Draw
     - eco-2
     - gaps-1
   * - all modules (bar 26)
     - 29 of 30: 28 failed a run, 1 hung, 4 more equivalent
     - 29 of 30: 25 failed a run, 4 hung, 4 more equivalent
   * - control logic (bar 14)
     - 19 of 20: 18 and 1, 1 more equivalent
     - 19 of 20: 16 and 3, 1 more equivalent
   * - survivors
     - 15, 107
     - 15, 107

The check names ``output_fifo`` as the failing run for 14 mutants of the first draw and 3 of
the control draw, and ``solve_pal`` for 2 of the control draw. Mutant 14 of the earlier draws is
not in this draw.

Proofs
------

``make proofs`` compares each mutant, as a copy of its RTL file synthesized by gatesyn, with the
RTL in mode reset. A second job shows each netlist equal to its changed copy, and passed in
about 1 s in all four cases. Each proof had a budget of 600 s on two threads.

.. list-table::
   :header-rows: 1

   * - Target
     - Claim
     - Result
     - Time
   * - ``proof-spi-turnaround``
     - mutant 15 equal to the SPI port, from spi_rst_n, scan_en at 0
     - no answer (exit 2), no relation between the registers found
     - 210 s
   * - ``proof-spi-turnaround-bad``
     - the compare with ``bit_count[0]`` stuck at 0 differs
     - difference (exit 1), as required
     - 0.9 s
   * - ``proof-history-wait``
     - mutant 107 equal to the history sequencer, at 16 taps, with the canceller's slot
       schedule and a next request no sooner than 8 cycles after an acknowledge
     - no answer (exit 2), budget used up at 540 s
     - 541 s
   * - ``proof-history-wait-bad``
     - the same with the next request allowed at once differs
     - difference (exit 1), as required
     - 1.6 s

The settled mode on mutant 15 gave no answer either, after 130 s. The first form of the history
environment let the slot stages run free. The checker found a difference then, and a random
simulation of the pair showed it after a bank collision that the canceller cannot make, so the
environment now forms the stages as the canceller does.

Since the equivalence checker gave no answer, the open model checker stands in
(``make miter-proofs``, ``scripts/miter_proof.py``): yosys builds a miter of the design and the
changed copy with every clock, latch and asynchronous clear as logic of one global clock, all
inputs free and every register at 0, and ABC's dprove (signal correspondence, then PDR on what
is left) proves that no output differs or finds a trace to a difference. The time limit is
1,200 s.

.. list-table::
   :header-rows: 1

   * - Target
     - Miter
     - Result
     - Time
   * - ``miter-spi-turnaround``
     - 392 registers, 2,216 AND gates
     - proved
     - 15 s
   * - ``miter-spi-turnaround-bad``
     - 388 registers, 2,032 AND gates
     - difference at step 48, as required
     - 6.4 s
   * - ``miter-history-wait``
     - 5,106 registers, 29,727 AND gates
     - proved
     - 1,033 s
   * - ``miter-history-wait-bad``
     - 5,106 registers, 29,725 AND gates
     - difference at step 13, as required
     - 5.6 s

PDR alone proved mutant 15 in 29 s (113 frames) and left 107 undecided at 1,200 s in frame 165.
Signal correspondence followed by PDR proved 107 in 53 s. The script now runs dprove, which
took 1,033 s for 107, so ``make miter-history-wait`` needs most of its limit.

The SPI port is taken in functional mode, with scan_en low. A first miter with scan_en free
found a difference at step 47: with the clock gates open, ``req_wdata`` takes ``data_shift`` at
every edge and so shows the early load at bit 23. Random simulations of each pair under the
proofs' assumptions (400,000 input changes for the SPI port, 200,000 cycles for the sequencer,
not kept) gave no difference.

Open
----

* Mutants 15 and 107 survive the sign-off check. The equivalence checker decides neither. The
  open model checker proves both, 107 under the stated request spacing and with a RAM model
  that keeps one data bit, and ``make miter-history-wait`` takes 17 minutes with dprove.
* The output FIFO's full test at exactly 16 words is not run, because no operation sets a
  latency of 44 or 45.
* The bench takes 116 s in the sign-off check, nearly three times the command's advice.
* The sign-off coverage and gate-level simulation checks were not run on the new bench, and
  ``make units`` was not run.
* The branch with the drift runs of another worktree will need the run list shared within the
  twelve entries when the two are merged.
