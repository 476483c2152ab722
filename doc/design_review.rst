Design review
=============

The plan was reviewed from the requirements and the plan alone before design work, and a second
set of cases (C-1 to C-4) was found later by reading the plan. Faults that the project's own runs
found afterwards are added as F rows. Each row gives the failing case, its severity, the change
made and the test or run that covers it. Model cases are those of ``model/cases.py``
(tests/cases), bench runs those of the chip testbench.

.. list-table:: Findings
   :header-rows: 1
   :widths: 8 34 8 30 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - NTSC with one echo at 810 samples and a window at 806 to 813: the regressor ``W[m - d]``
       is outside the waveform for every capture sample, so taps at delays of 512 and more never
       adapt.
     - high
     - The stored waveform has a line position ``W`` and the capture start ``S`` runs to
       ``W + 1016``; error and regressor are taken at ``S + m - W`` and ``S + m - d - W``
       (specification, Reference-line LMS).
     - model case window_echoes (open: -19.4 dB against -30 dB); bench run ``windows``
   * - DR-2
     - A frame with one register write, then spi_cs_n high resets the request toggle, which the
       core sees as a second request to address 0.
     - high
     - spi_cs_n clears only the bit counter, shift register and MISO register; the toggle, held
       fields and acknowledge synchronizer are reset by rst_n alone.
     - bench run ``spi``
   * - DR-3
     - PAL with no echo: the burst swings by 90 degrees line to line, so one phasor leaves the
       chroma 3 dB low and a line-rate swing in the near taps.
     - high
     - Carrier loop and burst LMS compare against ``P`` or ``conj(P)`` by the V switch.
     - model case pal_near_idle; bench run ``pal``
   * - DR-4
     - PAL reference-line phases step by 90 and 180 degrees, so a sign alone averages to 0.71 at
       45 degrees.
     - high
     - Each field is turned by ``j**q`` from the NCO phase at the start of the reference line.
     - model cases average_ntsc and average_pal; bench runs ``average_ntsc`` and ``average_pal``
   * - DR-5
     - The falling-edge SPI output register at the end of a scan chain reaches scan_out at
       31.3 ns against 29 ns.
     - high
     - That register is first in its chain, right after scan_in.
     - floorplan check (chains); shift-mode timing
   * - DR-6
     - Delay 1 enters in cycle 7 and the loop takes 6 cycles, so y[n] written in cycle 8 of its own
       slot does not exist yet.
     - medium
     - Slot n writes y[n - 1] in cycle 8; y[n] is ready by cycle 5 of slot n + 1.
     - RTL assertion on the loop latency; canceller unit test with windows at delay 9
   * - DR-7
     - At 32 taps two window units read the same bank in cycle 0.
     - medium
     - Reads are scheduled by bank, unit k reading bank (t + k) mod 4 in cycle t.
     - RTL assertion on bank requests; canceller unit test at every alignment modulo 4
   * - DR-8
     - The 250 um tap channel holds about half of the logic put in it.
     - medium
     - A 600 um channel with hist_bank2 and hist_bank3 flush on the south edge.
     - first placement's density map
   * - DR-9
     - The locked cell limit is twice the planned count (about 32,000 at the time).
     - medium
     - No change: the limit is a ceiling on synthesis, and the project's own cell count holds the
       planned size.
     - cell count at each synthesis
   * - C-1
     - With P = 1 and a near ghost of 0.3j, a carrier loop locked at the canceller input leaves the
       true burst at -16.7 degrees, and the burst LMS moves the near taps until the ghost returns.
     - high
     - The carrier loop's phase detector sits at the canceller output, so the correct taps are a
       zero of both loops.
     - model case loops_near_ghost
   * - C-2
     - Reception that starts four fields into the polarity sequence inverts every weight and the
       average is minus the reference.
     - high
     - The sequence position is found from four probe fields correlated with the stored waveform
       before averaging, and again after each loss of lock.
     - model cases average_*_field4; bench run ``average_pal``, which starts at field 4
   * - C-3
     - With zero taps a subcarrier leaves at half gain because the decimator removes its negative
       image.
     - high
     - The output is formed as ``Re w - H(Im w)`` with a Hilbert transformer. Its first
       coefficients, fitted to unit gain from 2.3 to 5.5 MHz, left PAL tones from 0.75 to
       1.75 MHz at 0.969 to 0.979, because their negative image passes the halfbands only in
       part while the Hilbert gain is still low. The coefficients are now fitted to the output
       gain of both standards (back end section, Review case C-3).
     - model cases zero_taps_ntsc and zero_taps_pal; back-end response check, 46 tones from 0.5
       to 5.5 MHz, worst 0.9834
   * - C-4
     - rst_n released near the spi_clk edge that loads the held registers writes a wrong register.
     - medium
     - An armed flag, cleared by rst_n and set only by spi_cs_n high after release, makes the port
       ignore a frame that overlaps reset.
     - bench run ``spi`` (rst_n released during a frame); control unit test
   * - F-1
     - The mixer took 512 as zero while the back porch sits at code 240, so a tone at minus the
       subcarrier, five times the burst, filled the burst gate and the burst LMS built a notch
       against it.
     - high
     - The mixer subtracts the programmed blanking level and the remixer adds it back.
     - model cases pal_near_idle and zero_taps_*
   * - F-2
     - After F-1, codes above 752 overflowed the 16-bit mixer output at the scale 2**-5, so white
       and saturated colours clipped.
     - high
     - The mixer scale is 2**-6; every loop gain and step was scaled with it.
     - model cases zero_taps_*
   * - F-3
     - The second field numbered its lines from the half-line broad pulse, one line early, so the
       reference line was tagged on different lines in the two fields.
     - medium
     - Line 0 of the second field is the first full line after the broad pulse.
     - model cases average_*
   * - F-4
     - An echo of the bars joined a sync pulse into one long low run, taken for a broad pulse,
       which restarted the line count and tagged the reference line twice a field, so the
       polarity sequence stepped twice a field.
     - high
     - A field start needs a broad pulse on a half-line boundary near the predicted field end,
       and the averager steps once per field.
     - model case window_echoes; bench run ``windows``
   * - F-5
     - The burst gate took in the burst envelope's edges and the decimator's image of the burst,
       which biased every near tap.
     - medium
     - The gate lies inside the envelope and the burst error takes the mean of two outputs.
     - model cases pal_near_idle and loops_near_ghost
   * - F-6
     - The reference-line LMS takes one gradient step per averaged round, and the stored
       waveform's correlation between neighbouring delays spreads each step over several taps,
       so three rounds in 40 fields leave -10.6 dB of a near echo and -19.4 dB of far echoes.
       Two causes were found. The single step is one. The other lies in the two cases: their
       echo gains are not a composite gain turned by the subcarrier phase over the delay, so
       each echo acts on the luma image below 3.17 MHz (NTSC) with the conjugate of its gain,
       which one complex tap per delay cannot follow. With the echo gains written into the taps and the
       LMS off, the residual is -18.1 dB and -22.6 dB.
     - high
     - Fixed for delayed copies of the composite signal, in the model and the RTL. The LMS
       engine solves each averaged round by coordinate descent (LMS engine and reference
       averager, Reference-line LMS and Block solve of a round): eight passes over the taps and
       a delay-0 coordinate, one step at each burst window close, each step normalized by the
       waveform energy and the error updated in place in the average banks. It shares the
       engine's multiplier, accumulator and update bus, and adds 1,044 logic cells (56,396 to
       57,440 by the count with units kept apart), where an earlier trial with a multiplier of
       its own in the averager added about 4,500 and was not kept. The model cases give -35.6 dB
       on near_ghost (against -17.4 dB with one step) and -49.1 dB on window_ghosts (against
       -39.8 dB). The LMS unit test matches the model take by take through whole solves, and its
       case near_ghost leaves -41.5 dB of the echo on the reference waveform. near_echo (-11.2
       dB) and window_echoes (-21.7 dB) stay listed misses. They need a tap response that
       changes at the composite zero frequency, where most of the luma lies. That was reasoned,
       and no search over tap settings was run. The layout was not rebuilt for this RTL, so its
       placed utilization is not measured.
     - model cases near_ghost and window_ghosts, near_echo and window_echoes (listed misses),
       LMS unit test case near_ghost

Changes after the review
------------------------

After the RTL freeze the reference-line LMS was changed from one gradient step per round to the
block solve of finding F-6, with the averager's port list extended by the engine's write path
into the average banks. The Hilbert transformer was refitted (finding C-3), and the output
FIFO's first start was timed from the first capture (specification, Clock stops).

Review of the changes
---------------------

The canceller on three real multiplies, its shared accumulator and 4-cycle delay-1 loop, the
front and back end on shared arithmetic, and the block solve were reviewed afresh against the
requirements and the specification only, by working concrete cases through the RTL, the model
and the unit tests. The review found the three faults below, all of low severity, and found
the canceller's products, accumulator width, slot and bank schedule, the solve's divider (a
bit-level model matched it on 200,000 cases), its operand widths and memory schedule, and the
front end's phase detector sound on the cases worked. It did not look at the interpolator,
remixer and Hilbert RTL beyond their documents, the decimator, the solve's clock-gating terms,
a pipeline reset or an SPI write during a solve, or the layout.

.. list-table:: Findings on the changes after the freeze
   :header-rows: 1

   * - ID
     - Finding
     - Severity
     - Resolution
     - Test or run
   * - R-1
     - The solve's initial error wrapped in 18 bits in the RTL where the model saturates it.
       With ``cfg_avg_fields_log2`` written from 4 to 0 after ``avg_ready`` and before the
       solve's first window close, average word 216 read 0x00d7a7 in the RTL against the
       model's 0xfe0000, and the unit test stopped with 47,706 errors.
     - low
     - Fixed: the engine forms the initial error at 25 bits and saturates it to 18, as the
       model does.
     - LMS unit test case depth_change, which writes that change (passes after the fix)
   * - R-2
     - The specification's update-slot table gave one reference increment of tap ``k`` on the
       ``k``-th line, while the solve offers eight steps a tap with an empty line for the
       delay-0 coordinate.
     - low
     - Fixed in the specification (Coefficient update schedule).
     - LMS unit test case near_ghost, takes at ``p = 8``
   * - R-3
     - The back end section said that the shared back end took the pad-to-pad latency from 43
       to 44 vid_clk cycles, against 43 everywhere else.
     - low
     - Fixed in the back end section: bench run workload measures 43.
     - bench run workload

The review also noted, without a run, that ``upd_valid`` is a register, so a take in the first
cycle after cfg_ref_lms_enable falls still adds a solve step and, at the last take, pulses
``avg_consumed`` and ``event_ref_done``, where the LMS section says that a lowered enable
withdraws the offer at once. It is a one-cycle race and is listed as a weakness of the LMS
engine, not fixed.

Before RTL freeze the units were rebuilt to come closer to the planned size, from 78,483 to
56,286 logic cells at 16 taps. The rebuild shares multipliers and adders over the cycles of a
sample, and changes no unit boundary, clock, memory, sample format or schedule of the
specification. Three changes touch the plan's description of the canceller and were not put
before a second review: each complex product of the tap units takes three real multiplies in
place of four, one accumulator takes every unit's products in place of a final sum of partial
sums, and the delay-1 loop now closes in 4 core cycles. The bench and the unit tests hold every
unit bit-exact with the model, and the pad-to-pad latency stays at 43 vid_clk cycles.

Review of the clock gates
-------------------------

Release 1.1 puts the registers that hold between samples behind clock gates (specification,
Clock gates). The change was reviewed afresh from the requirements, the specification and the
RTL change alone. The review worked enable setup at the slow corner against the gate's earlier
clock (the deepest enable, the sync separator's line number, by hand at about 1.5 ns of margin),
enable hold at the fast corner, shift and capture, each reset and its release, clock stops,
enables from other domains and the activity behind the gates, and found the faults G-1 to G-3.
G-4 and G-5 were found while the change was built and released. The review did not run the
chip testbench, synthesis, timing or the power check, and it did not time the shift registers
whose rows sit behind different gates. Those are covered by the runs named in the table.

.. list-table:: Findings on the clock gates
   :header-rows: 1

   * - ID
     - Failing case
     - Severity
     - Resolution
     - Test or run
   * - G-1
     - Every gate's SCE is test_mode, so in capture every gate is open whatever its enable. A
       defect that holds the canceller's slot start gate shut stops slot_x, fifo_read and
       last_pos in functional mode, and no scan pattern can observe it. This now covers the
       enable logic of 173 gates where release 1.0 had two.
     - medium
     - Kept, and written into the specification (Clock gates): the project has no test pattern
       generation, and scan_en on SCE would make the enable of every gate a timed path of the
       shift mode. The enable cones are covered by the functional bench only. Listed.
     - none: no stuck-at coverage figure exists for the chip
   * - G-2
     - The interpolator's step counter gate was open in 9 cycles of each 10 (enable
       ``y_valid || step != STEP_IDLE``) for 4 bits, so it saved less than its own latch and
       clock pin take.
     - low
     - Fixed: the counter is back on the free clock.
     - bench run workload, power check of signoff-13
   * - G-3
     - The specification described only a clock that stops low. A clock stopped high leaves the
       latch closed and GCLK high, which is safe but was not written down.
     - low
     - Fixed in the specification (Clock gates).
     - reasoning only
   * - G-4
     - A gated register is cleared in simulation only at an edge of its asynchronous reset. The
       sign-off bench and the netlist simulations start with the reset synchronizers' outputs
       already low, so registers behind a closed gate kept their start values: the register
       file read 0 from every configuration register in the spi run, and the interpolator sums
       and the remixer read index (reset values not zero) failed every run.
     - high
     - Fixed: every gate but the SPI port's two opens while its registers' reset is asserted.
     - sign-off bench and gatesim of signoff-13; unit tests of the control and back end
   * - G-5
     - A make signoff under another REPORTS_RUN than the committed I/O budget table's ended
       SIGNOFF FAIL on the rebuilt check alone, since the table named its run on two lines.
     - medium
     - Fixed: the table no longer names its run or commit.
     - signoff-13, a make signoff whose run name differs from every committed label
