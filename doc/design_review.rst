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
     - Kept in releases 1.1 and 1.2. Release 1.3 addresses it: every gate's SCE is on scan_en
       (RTL of 40a478c, and a metal-only ECO on release 1.2's layout), so each gate follows its
       enable in capture. The scan_en paths to the gates are timed by the shift mode of
       sign-off (specification, Test mode and scan), and the figure counts stuck-at faults on
       the GATE pins only (finding R-8).
     - scan capture check, runs of release 1.3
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

Review of the update bus fix and the ECO
----------------------------------------

Release 1.2 gates the LMS engine's held offer with the enable of its kind (commit f7aa289) and is
made as an ECO on release 1.1's routed layout, with 64 groups of spare cells (specification, ECO
and spare cells). The change was reviewed afresh against the specification, the LMS section and
the register meetings of the interface. The review worked cycle sequences through the RTL of the
engine and the canceller, read the patch, ECO and spare cell scripts, traced the patch's cones on
release 1.1's netlist, and read the ECO stage's log and reports and the sign-off command's run on
a trial layout built from this branch's flow, which is not a run of record. It ran make unit-lms
(enable_take: PASS, 204 cases), ran the patch on the base netlist and on the base's routed
database with bad inputs, ran copies of the enable testbench and of the canceller unit test that
are not committed, and timed the patch's paths on the trial layout with the sign-off run's slow
and fast parasitics. It found the faults below. None of them changes the function of the trial
layout.

.. list-table:: Findings on the update bus fix and the ECO
   :header-rows: 1
   :widths: 18 38 7 22 15

   * - Finding
     - Case
     - Severity
     - Handling
     - Covered by
   * - E-1, nothing in the flow checks that the base of the ECO is release 1.1's netlist and
       layout
     - The [frozen] table of the sign-off configuration and the ECO report both compare the ECO
       layout with build/flow/base.def, which the same build makes from flow/base, so a base
       that is not 1.1's passes both. The base netlist is compared with a synthesis of 4c21e52
       only by make equiv-releases, which neither make signoff nor make ci runs, and the
       equality of base.def with signoff-13's routed DEF rests on one build, stated in a commit
       message. Three ways lead to another base and pass every check: make signoff with
       PNR_THREADS other than 8, the only count at which the integration notes say that the
       layout repeats, a new flow/base netlist that is still equal to the RTL after the patch,
       and base/5_4_eco.odb deleted after a sign-off run of 1.2. In the last case eco_hold.tcl
       takes the sign-off parasitics, which are newer than 5_route.odb and older than the run,
       and which belong to the ECO layout, not to the base.
     - medium
     - Commit digests of the base netlist and of signoff-13's routed DEF, and have make signoff
       and make ci compare flow/base and base.def with them and fail on a difference. Give the
       base's hold ECO the router's extraction, or a sign-off run of the base itself.
     - not covered
   * - E-2, the patch's check that the LMS clock enable reads upd_valid is met by the scan
       input alone
     - On a stitched database the kept loads include burst_pending[1]/SCD, so the check that
       some load was kept passes when no load reaches the clock gate. A copy of eco_patch.tcl
       whose gate pin name does not match (gate_cell_renamed), run on the base's routed
       database, moved _042581_/B, the nor4 of the clock enable, to the gated net and finished
       without an error ("2 loads moved to eco_upd_offer, 1 kept"). On the base netlist, which
       has no scan, the same copy stops. The clock enable would then read the bus and not the
       register, against the LMS section (Update bus).
     - low
     - Count the clock enable's loads apart from the scan input, and fail unless exactly the
       expected ones are found.
     - not covered (review run only)
   * - E-3, the patch's other checks have no committed bad input
     - The review saw each stop once on the base netlist. A buffer between upd_valid and both
       of its loads gives "review_split_buffer/A reaches the LMS clock enable and 76 other
       ends". A renamed upd_valid register gives "0 registers named
       u_core.u_lms_engine.upd_valid, one expected". A second pass of the patch stops with a
       Tcl error at the name clash, since the cell is not created, and writes no netlist. No make target runs
       such inputs.
     - low
     - Add a target that writes these netlists from the base with a script in tests/cases and
       needs each named error, and give the name clash a message of its own.
     - not covered (review run only)
   * - E-4, the patch takes a register's Q as its value without checking its polarity
     - In release 1.1's netlist a register that resets to 1 holds its complement:
       cfg_cancel_enable$_DFF_PP1_ drives _000074_, which _053822_ inverts. The four registers
       that the patch reads reset to 0 and their Q nets carry their names, so this patch is
       right. The same lookup would wire the complement of an enable that resets to 1, without
       a message.
     - low
     - Fail unless the Q net is named after the register's signal.
     - equivalence of the logical ECO (make ci) would find a wrong polarity, the patch does not
   * - E-5, the ECO stage's timing report is optimistic against sign-off and leaves out the
       shift mode
     - eco_function.tcl extracts with the kit's nominal rules and reads the result at both
       corners, where eco_hold.tcl scales the capacitance by 1.12 and 0.88 as sign-off does. On
       the trial layout the stage reports +2.490 ns of setup through the patch and +0.778 ns
       worst setup. With the sign-off run's slow parasitics the path from cfg_burst_lms_enable
       to the canceller's increment gate has +2.226 ns, and the worst functional setup is
       +0.598 ns. The report names no startpoint and times the functional mode only, while each
       of the four nets whose pins changed drives a scan input (shift hold at the fast corner
       +0.183 to +0.245 ns in the sign-off run).
     - low
     - Scale the extraction as the hold ECO does, print the startpoints, and time the shift
       mode as well.
     - slack section of the sign-off run on the trial layout (42 of 42)
   * - E-6, the spare grid skips points within 20 um of a memory, while the SRAM keep-out is
       40 um
     - Grid points (0,4) at (1244.6, 521.0) um, (5,4) at (1244.6, 1421.9) um and (8,3) at
       (1064.7, 1962.5) um lie in the 80 um channels between back-to-back SRAMs, inside the
       placement blockages of the 40 um halo (Floorplan, outline table) but more than 20 um from
       each macro. Their groups were kept, found no fill sites in the blockage, and took sites
       64 to 89 um from the point (cell origins, the stage log gives at most 87.8 um), where
       every other group lies within 41 um of its point. The ECO and spare cells subsection
       gives a halo of 20 um.
     - low
     - Test the grid points against the database's placement blockages (61 groups), or place
       those three groups at the channel ends on purpose, and give one halo figure.
     - ECO stage log (spare cell distance), no check
   * - E-7, the update bus assumption on upd_pos does not hold for the canceller, and the
       enable test does not drive the canceller's usual timing
     - The LMS section (Update bus) expects upd_pos stable for the two cycles before upd_take.
       With the input buffer empty, a sample written in cycle c gives fifo_count 1 in c + 1, where
       upd_pos shows its position and head_settled is 0, and slot_start with upd_take in c + 2,
       so upd_pos was 15 in c. A monitor in a copy of the canceller unit test (16 taps, seed 1)
       counted 700 of 1,005 takes with one cycle of upd_pos before the take. tb_lms_enable
       drives leads of 2 and 9 cycles only. The engine is right at a lead of 1: a copy of the
       testbench at that lead (48 cases) passed on release 1.2's engine and failed on 1.1's in
       10 cycles.
     - low
     - State one cycle in the LMS section (Update bus) and in the testbench's description, and
       add a lead of 1 to tb_lms_enable.
     - not covered (review run only)
   * - E-8, the Clock gates subsection says that every gate but the SPI port's two is open
       while its registers' reset is asserted, which the LMS and averager gates are not
     - u_lms_clk_gate takes lms_clock_enable and u_avg_clk_gate avg_clock_enable, and neither
       has a reset term. In a soft pipeline reset of 32 cycles every term of lms_clock_enable
       is low, so lms_clk stops for the whole reset, and avg_clk stops as well while
       cfg_ref_lms_enable is 0. The registers clear through their asynchronous reset, so nothing
       fails, but the statement is wrong for these two gates.
     - low
     - Name the two domain gates as the exception in the Clock gates subsection, with the
       reason.
     - reasoning only; gatesim of the sign-off run on the trial layout (24 of 24)
   * - E-9, the base holds a buffer without a load, which the ECO keeps
     - fanout16404 (sg13g2_buf_1 at 1411.2, 1326.8 um) drives net15971, which has no other pin,
       in base.def and in the ECO layout. Its input net net13717 also feeds
       spi_scan_delay17053, a delay cell of the hold ECO's scan_clk delay for the SPI clock
       multiplexers. The ECO stage's antenna check warns that net15971 has route guides and no
       wire. The cell serves no function.
     - low
     - None in release 1.2, since no base cell may be removed. At the next full layout the hold
       ECO should remove a buffer that it leaves without loads.
     - not covered (no check reports a cell without loads)

The review found no fault in these cases. An enable falling around a take, with upd_pos two cycles
ahead and T the take: in T - 3 (two before the rise) and T - 2 the offer is formed with the enable
low and upd_valid never rises. In T - 1, with the rise, upd_valid is high and upd_offer low, and
the register clears at the end of that cycle. In T neither the canceller's increment_take nor the
engine's taken is high, so no increment is applied and neither avg_consumed nor event_ref_done
pulses, and burst_pending clears or ref_state returns to REF_IDLE at the end of T. An enable that
falls in T + 1 leaves the take of T standing, and at the last take of a solve the two events pulse
in T + 1. This holds for the burst increments of slots 0 and 7, a solve step and the last take, for
both enables at once, and an offer stays when only the other enable falls, since offered_ref
selects the enable. An enable that rises again finds no offer, because upd_valid and burst_pending
are clear and ref_state is REF_IDLE one edge after the fall: a copy of tb_lms_enable with the
offer's own enable low for 1, 2 or 3 cycles and then set again (204 cases) passed on release 1.2
and failed on 1.1's engine in 33 cycles. A CONTROL write loads the enables behind u_control_gate at
the edge that ends the register file's access cycle, at any cycle of a slot. The take falls in
cycle 0 of the slot (slot_start), and an increment that stands is written to its tap at the end of
cycle 1. So a write whose value the engine reads in the cycle of the last take leaves 127 of the
solve's 128 steps in the taps and no ref_done, and one a cycle later leaves all 128 and sets
ref_done, while the averager drops the round in either case because its disabled branch comes
before avg_consumed. A soft pipeline reset clears upd_valid asynchronously (recovery +4.628 ns at
the slow corner, removal +0.661 ns at the fast corner in the sign-off run), while the canceller's
increment_pending, on core_rst_n, applies a take of the last cycle before the reset after it; rst_n
clears both. The LMS clock cannot stop with upd_valid high: the patch keeps _042581_ on the raw
register, and burst_pending with cfg_burst_lms_enable low or ref_state away from REF_IDLE with
cfg_ref_lms_enable low also hold the gate open, so the register always clears at the next edge. The
new cells sit next to upd_valid (986.9, 1217.2 um): the mux2 at (995.5, 1220.9) um and the and2 at
(994.1, 1224.7) um, with offered_ref at (961.0, 1251.2) um and the two enables in the register file
at (1165.4, 1152.9) and (1202.9, 1152.9) um, whose nets grew from 35.8 and 61.0 um to 266.8 and
281.9 um. At the slow corner (2% uncertainty, 5% derates, sign-off parasitics) the worst path from
cfg_burst_lms_enable reaches the increment gate at (1741.4, 1421.3) um: its clock arrives at 4.357
ns behind u_control_gate, and Q (0.555 ns), the mux2 (0.272 ns), the and2 (0.150 ns) and the
canceller's existing cone (2.890 ns) give 8.224 ns against 10.450 ns required (gate clock 10.631
ns, minus 0.148 ns of uncertainty and 0.222 ns of gating setup, plus 0.189 ns of common path),
+2.226 ns. From cfg_ref_lms_enable the slack is +2.241 ns, from offered_ref +2.350 ns and from
upd_valid +2.643 ns, and the engine's update registers have at least +2.633 ns. Hold at the fast
corner with the 50 ps margin is +0.435 ns (upd_valid to upd_tap[2]) and +0.490 and +0.495 ns from
the enables. The sign-off run's functional setup at the slow corner (+0.598 ns) and hold at the
fast corner (+0.078 ns) are those of signoff-13 (+0.597 and +0.078 ns). On release 1.1's netlist
upd_valid has two loads: _042453_, the and2 with upd_take's cone, whose 76 ends hold the
canceller's increment gate and the engine's update registers, and _042581_, the nor4 of
round_valid[2], upd_valid, avg_consumed and event_ref_done, whose only end is the LMS clock gate.
Moving the first and keeping the second gives exactly the RTL of f7aa289, and the trial's
equivalence check of the placed base netlist with the patch against the RTL passed, as did the
sign-off run's equivalence (6 of 6). The scan input stays on the raw register, which the chain must
shift, since the gated value would follow the enables while they shift. Each spare group has 17
inputs on three tie cells (8, 8 and 1 loads) and every output open. The 64 groups take 6,271 um2,
0.24 points of the core, and leak 1.0 nW a group with the inputs low at the typical corner (63.7 nW
in all, 172 nW at the slow corner), against 39.33 mW on the workload (signoff-13). The sign-off run
on the trial layout passed structure (6 of 6), placement, antenna, electrical, DRC, equivalence and
gatesim with them in. A fix of 1.2's size fits one group: group (4,3) lies 102 um from upd_valid.
The groups hold no flip-flop, which the specification states with its reason, and no cell above
drive 1, so a later fix that needs a state or drives a long net cannot be made in metal alone. The
integration notes on this branch still list the take race as open, and the next commit on the main
line rewrites that row.

The sign-off command's run on the trial layout ended SIGNOFF PARTIAL: every section that ran
passed (among them frozen 6 of 6 with 770 cells added and none moved, removed or resized, DRC 3 of
3, LVS 25 of 25 and mutants 2 of 2) except routing, whose top layer item is the listed count of the
bond pads' own pins, and lock, rebuilt and record were not run. Its placed utilization is 56.4%.
The review did not run the logical or routed equivalence targets, the chip testbench (the trial's
bench log shows 12 of 12 runs passing), a power or IR analysis of its own, or any check of the GDS
beyond the ECO report. Timing of the 155 neighbouring nets that the router rerouted was taken from
the sign-off run's totals only.

The findings were handled as follows before the release run of 1.2. The trial layout's figures
above are those of eco-2, built before these changes.

.. list-table:: Handling of findings E-1 to E-9
   :header-rows: 1
   :widths: 10 55 35

   * - Finding
     - Change
     - Covered by
   * - E-1
     - flow/base/digests.sha256 holds the digests of the base netlist and of signoff-13's
       final.def; make base-check compares base_netlist.v and base.def with them and fails on a
       difference, and make signoff runs it. make ci compares the netlist (base-check-netlist).
     - make base-check in make signoff, base-check-netlist in make ci
   * - E-2
     - The patch counts the loads that it keeps for the LMS clock enable apart from the scan
       input and stops if there is none.
     - reasoning; the routed database passes with one such load
   * - E-3, E-4
     - The patch stops with a message of its own when it is applied a second time, and when the
       Q net of a register that it reads is not named after the register (a register kept as
       its complement). make eco-patch-bad runs the patch on three bad base netlists (a register
       renamed, a Q net renamed, the patched netlist) and needs each message. The buffer that
       feeds both cones was not made a committed case.
     - make eco-patch-bad in make ci and make signoff
   * - E-5
     - The stage's lines name each path's startpoint, and the script says that its nominal
       extraction reads setup about 0.2 ns better than sign-off. The shift mode and the scaled
       corners are left to the sign-off command.
     - sign-off slack check
   * - E-6
     - The spare grid skips points inside a memory's placement halo of 40 um: 61 groups, 549
       logic cells and 183 tie cells, each within 37.7 um of its point.
     - ECO stage log, spare cell list
   * - E-7
     - The LMS section asks for upd_pos stable from the cycle before the take, and the enable
       test adds a lead of one cycle (252 cases): all pass on release 1.2, and release 1.1's
       engine fails in 36 cycles of 30 cases.
     - make unit-lms
   * - E-8
     - The Clock gates section names the two domain gates of release 1.0 as gates without a
       reset term.
     - specification
   * - E-9
     - None in release 1.2, since no base cell may be removed; listed for the next full layout.
     - not covered

Review of the test enable change
--------------------------------

Release 1.3 moves the SCE pin of every clock gate from test_mode to scan_en (RTL of 40a478c), and
makes the change as a metal-only ECO on release 1.2's routed layout, so that in capture each
gate follows its enable (finding G-1). The change was reviewed afresh from the specification
(Clocks, resets and modes, Clock gates, ECO and spare cells), the interface, the integration
notes (Test mode and scan) and the test plan's scan capture section. The review read the RTL
change and the control unit test's test mode check, the scan capture check and its list of
redundant faults, the test enable count, the scan_en timing script and the part of the build
that makes and checks the ECO: its patch, assignment and load check, the build rules for
release 1.2's DEF and GDS, the fill script's kept fill, the equivalence jobs and the ECO report's
metal-only rules. It did not read the DEF splice, the routing script of the changed nets, the
spare list, the scan_en table script or the capture constraints in detail, and it read only the
start of the delay of the tree's root from spare cells, which is still being built.

The review ran the following, each once unless a seed is given:

- make synth, make test-enable-count-synth (173 of 173 gates on scan_en) and make unit-control
  (511 checks, 0 errors).
- The scan capture check with the arguments of ``make scan-capture`` on the 1.3 stand-in
  (release 1.2's routed netlist with every SCE on the core net of pad_scan_en): 344 of 346 at
  131,072 patterns with seeds 1 and 2, and 317 of 346 at 1,024 patterns with seed 7.
- On the routed netlist of a build of the metal-only ECO stage at commit d63bd85, which is not
  a run of record: the scan capture check (344 of 346, the two listed faults accepted), the test
  enable count (173 of 173 from scan_en through 4 to 14 buffers and inverters), and
  ``make scan-en-timing`` at both corners, once on the stage's own extraction and once on the
  parasitics that the sign-off command's electrical section extracted in that build. The
  second run wrote its table and failed on hold as below. The first stopped at the table
  with 129 mismatches, all of them bond pad instances and nets that the stage's extraction
  names and the netlist leaves out.
- The ECO report in its metal-only mode, with 3 threads, of that build's final DEF and GDS
  against release 1.2's final DEF and GDS (the DEF has the digest that the ECO build holds for
  signoff-15's final DEF): no violation, no cell added, removed, moved or resized, 166 nets
  with changed pins and wiring, none other rerouted, no spare cell used, and only Metal2 to
  Metal5 and Via1 to Via4 differ in the GDS. It took 138 s.
- A copy of that netlist with one SCE on a spare tie net, under the capture check, the test
  enable count and the scan shift check (finding R-5), and a record-by-record comparison of two
  builds of release 1.2's GDS (finding R-7).

make scan-capture-selftest, make scan-capture-bad (on release 1.2's routed netlist and on the
ECO netlist with u_line_number_gate moved back to test_mode) and make test-enable-count-bad failed
on each bad input as they must. The review did not run an equivalence job, the capture timing,
the chip testbench, the sign-off command or the ECO report's bad inputs. The equivalence case
below was reasoned from the job definitions only.

.. list-table:: Findings on the test enable change
   :header-rows: 1
   :widths: 18 38 7 22 15

   * - Finding
     - Case
     - Severity
     - Handling
     - Covered by
   * - R-4, scan_en misses hold at the gates of the ECO layout as well as at the scan flops
     - On the ECO layout, with the sign-off parasitics of that build, scan_en misses hold at
       160 of 173 gates at the slow corner (worst -2.660 ns, u_start_count_gate of the video
       output) and at 167 at the fast corner (-1.191 ns). The flops miss at 8,232 and 8,685 of
       9,028, by up to -3.294 and -1.380 ns. The scan_en tree reaches the gates 0.827 to
       4.880 ns after its pad at the slow corner. When scan_en falls at the last shift edge,
       which the minimum of 0 ns allows, it reaches such a gate while its CLK is still low, so
       the latch takes GATE and a closed gate withholds that edge from its registers, and the
       load differs from the pattern. When it rises at the capture edge, it opens the gate
       ahead of that edge, and the flops take SCD, so a good part fails the expected
       response. The setup margin is +3.788 ns at the MISO register and +26.301 ns at
       the next endpoint (u_hilbert.im_history), both at the slow corner.
     - medium
     - With the MISO register's SCE taken ahead of the delay, the window for a delay at the
       root runs from 3.294 to about 26.3 ns at the slow corner, so the delay should be aimed
       well above the hold deficit and not at the window's lower end, and must give at least
       1.380 ns at the fast corner. A fix without cells is a minimum scan_en input delay of
       at least 3.4 ns after the scan_clk edge at the pins, stated in the integration notes for
       the test program and set in ``SCAN_EN_INPUT_MIN``.
     - make scan-en-timing (fails now); review run on the ECO layout
   * - R-5, neither equivalence nor the capture check sees an SCE held at 0
     - The project's placed and routed equivalence jobs hold scan_en at 0 and feed it past its
       pad on both sides, and sign-off's equivalence holds scan_en at 0, so an SCE tied low
       equals scan_en in what they prove. Only the logical job keeps the pad as a box, and it
       checks the logical ECO, not the routed layout. In a copy of the ECO netlist with the SCE
       of u_line_number_gate on spare_0_0_low_0, the capture check passed (344 of 346) and only named the tie cell
       among the test pin sources, because SCE is 0 in every capture. The test enable count
       failed ("1 of 173 clock gates take their test enable from elsewhere than scan_en"), and
       the scan shift check failed in chain 1 (scan_out 0 in cycle 2260, 1 expected). The test
       enable count printed the depth of that gate as "-1".
     - low
     - Have the capture check fail unless every SCE traces back to scan_en, make the tie-low
       copy a bad input of make test-enable-count-bad, and print a depth of 0 for a gate on no
       repeater.
     - test enable count and scan shift check (review runs only)
   * - R-6, the test_mode tree keeps 31 repeaters that serve no function
     - After the ECO, 31 of the 42 buffers and inverters of the test_mode tree reach no end:
       17 have no load on their output (net1155, net1183 and others), and 14 drive only those.
       The ECO report names 28 of them ("no end below"). rebuffer1152, rebuffer1161 and
       rebuffer1169 lost no load themselves, so the report does not name them, although every
       path below them ends in an open net.
     - low
     - None in release 1.3, since no cell may be removed. The ECO report should name every
       repeater whose outputs reach no end, and the next full layout should remove them.
       They are drive 1 and 2 buffers and inverters that a later metal fix could use once
       their inputs are cut from test_mode.
     - ECO report (28 of 31); no check
   * - R-7, release 1.2's GDS is rebuilt in each build and checked by nothing
     - The DEF of release 1.2 is held to signoff-15's digest, but the GDS against which the ECO
       report holds the front-end layers and top metals, and whose fill the ECO keeps, is made
       again from the same DEF by the GDS merge and the fill script. A change to either would
       change both sides of the comparison alike. Two builds of it (release 1.2's own and the
       metal-only stage's) were compared record by record: of 21,524,127 records only 309 date
       records differ, so a digest of the file would fail on every build.
     - low
     - Commit a digest of the GDS records less their dates, and check it with the DEF in make
       base-check.
     - not covered (review run only)
   * - R-8, the capture figure counts the GATE pins only
     - The 346 faults are stuck-at faults on the GATE pins. Faults inside the enable cones, such
       as one term of the LMS clock enable, and faults on an enable net that feeds several gates
       of a split group are not counted. The reset term of every enable is 0 in each capture,
       because rst_n is held high and the reset multiplexers select it, so its faults cannot be
       observed. They are redundant in silicon, where the asynchronous clear acts without a
       clock edge. At 1,024 weighted patterns the check observes 317 of 346, so a test program
       needs a pattern set of the weighted kind or pattern generation, and the project has
       neither patterns nor expected responses for a tester.
     - low
     - State in the test plan and in G-1 that the figure covers the GATE pins under weighted
       random loads and is not a stuck-at coverage of the enable logic, and that the test
       program is still to be made.
     - not covered
   * - R-9, the MISO register's capture is never unloaded
     - scan_en falls at most 20 ns after the last shift edge, so the falling-edge MISO register
       takes D at the falling edge of that cycle, half a cycle before the capture pulse. It
       shifts again at the falling edge of the capture pulse, once scan_en is high, and takes
       scan_in over its captured bit before the next register of its chain samples it. Its D
       logic is therefore not observed by any capture. The capture check counts it as taking no
       edge and keeps its loaded value, so its verdict is unaffected, since no gate clocks it.
     - low
     - Say in the integration notes (Capture cycle) when the MISO register captures, and mask
       it in the expected responses.
     - reasoning only

The review found no fault in these cases. In shift scan_en is high at every gate, so each gate is
open and the control unit test sees the gated clocks of its units follow scan_clk. In capture the
two domain gates follow their enables in that test, and on the ECO netlist all 171 register gates
and both domain gates change a captured bit under GATE stuck at 0, and every stuck at 1 but the two
listed. The two listed faults are redundant as written. With u_freq_adj_gate's enable low,
cfg_nco_enable is high and apply low, so freq_adj_next is freq_adj, and with
u_saturation_count_gate's enable low no saturation event counts and saturation_count_clear is low,
so the register takes sat_count_base, which is sat_count. In both cases D equals Q whatever the
loaded state. The check's rule (D equal to Q in every pattern that flips the edge) confirms this
only for the sampled patterns, and the RTL reason covers the rest. The capture check decides a GATE
pin fault as a fault simulation of one capture would, since the pin fault reaches only its own
latch, and X from the SRAM outputs can only lose an observation. For the SPI port in test mode,
spi_clk is scan_clk through its multiplexer and spi_cs_n is held low, which keeps frame_rst_n high,
and both SPI gates' faults are observed. Their enables (issue_read, issue_write) are formed from
armed, bit_count and header, which the chains load. In test mode the soft resets and the reset
synchronizers take the pad reset, so no register of the reset unit can clear a register during
shift or capture.

The ECO itself met its limits on that build. Every gate went to a scan_en net of its own polarity,
173 pins on 131 nets, with no spare buffer. After routing, the 166 changed nets carry at most 8
loads, 0.1206 pF and 0.761 ns of slew at the slow corner, against 8, 0.3 pF and 2.5074 ns. These
figures come from the nominal extraction, as in finding E-5, but the margin is far larger than the
12% scaling of sign-off. The nets whose loads did not change keep release 1.2's figures. In the ECO
build, make base-check compares release12.def with signoff-15's digest, so a base with another DEF
fails there, and the ECO report fails on any cell that differs from release12.def. By its commit
message, the sign-off configuration's [frozen] table of the ECO build starts at the same
release12.def. The review did not read that table and did not run make base-check. The stage
reads the database and parasitics of the same build, which the DEF digest covers only while they
are made together with it, and the GDS is not covered (finding R-7).

On equivalence, the project's jobs hold scan_en and test_mode at 0 and keep pad_test_mode as a box
whose output is free, so a gate whose SCE still comes from pad_test_mode differs from the RTL. The
ECO build's bad input of the logical ECO, release 1.2's netlist, is expected to differ at all 173
gates, which this review did not run. Sign-off's equivalence leaves test_mode free, so such a gate
differs there too, and so does an SCE on a branch of scan_en with the wrong polarity, which is 1
while scan_en is held at 0. Neither can see the shift or capture behaviour of a correct connection,
nor an SCE held at 0 (finding R-5).

The findings were handled as follows before the release run of 1.3.

.. list-table:: Handling of findings R-4 to R-9
   :header-rows: 1
   :widths: 10 55 35

   * - Finding
     - Change
     - Covered by
   * - R-4
     - The ECO puts a delay of seven spare groups (42 cells) at the root of the scan_en tree and
       moves the falling-edge MISO register's SCE onto the pad's net ahead of it (specification,
       ECO and spare cells). make scan-en-timing then meets setup and hold at every scan flop and
       gate at both corners. make scan-en-delay-bad stops the chain's script on four bad inputs.
       The neighbours whose wires covered a spare output that gained a net are routed again and
       listed, since the held wires left four such pins without access.
     - the shift mode of sign-off (shift-mode-1), which replaced make scan-en-timing, and make
       scan-en-delay-bad in make signoff
   * - R-5
     - The scan capture check takes ``--test-enable scan_en`` and fails a gate whose test pin comes
       from elsewhere. Both it and the test enable count have a bad input with one SCE on a spare
       tie net, and the count prints a depth of 0 for a gate on no repeater. Both trace a test
       enable through a spare cell whose other inputs sit on tie cells, as the root delay's cells do.
     - make scan-capture-bad, make test-enable-count-bad
   * - R-6
     - The ECO report names every repeater of a distribution that reaches no end, 31 of the
       test_mode tree's 42 in the trial build. They stay in the layout, as no cell may be removed.
     - make eco-report
   * - R-7
     - The fill writes its GDS without time stamps, so two builds of release 1.2's GDS are equal
       byte for byte, and make base-check compares it with a committed digest.
     - make base-check
   * - R-8
     - The test plan (scan capture check, Scope) states that the figure counts the GATE pins
       under weighted random loads and is no stuck-at coverage of the enable logic, and that no
       test program exists.
     - documents
   * - R-9
     - The integration notes (Test mode and scan) say when the MISO register captures and that
       its bit must be masked.
     - documents

Review of the smaller outline
-----------------------------

Release 1.4 lays the RTL of release 1.3 out anew from synthesis in a die of 2,200 um (specification,
Floorplan), and its shift mode leaves scan_en free with its input delay on scan_clk, so that the
sign-off times scan_en at every test enable together with the shift and capture paths. The review
read the specification (Floorplan, Power, ECO and spare cells, Clock gates, Clocks, resets and
modes), the interface, the integration notes (Pads and bonding, Supplies, Test mode and scan,
I/O budgets), the constraints document and the three constraints files, the sign-off
configuration and its limits, the trial outlines outline-1 to outline-3 and the flow's
configuration, floorplan script, macro placement, power grid, pad straps, clock tree repair,
spare placement and hold ECO.

The layout under review is the first complete build of release 1.4. Its hold ECO log shows two
delay cells ahead of the video clock multiplexer, as the script of commit 1766d48 puts them, where
the script at 48963b2 puts three. Its sign-off timing group (run try2, verdict PARTIAL, not a run of
record) ran the corners, parasitics, slack, clocks, electrical, constraints and exceptions checks.
No stage of the flow was run again. The review ran the following, each once:

- ``scripts/unit_area.py`` on the routed DEF.
- Short scripts of its own on the routed DEF, which are not kept in the project: the share of
  routing tracks used in boxes at the SRAM pin edges, in the 80 um gaps and in the middle of
  the tap channel and the LMS band, the vertical wires that cross a line through each SRAM row,
  the scan registers of the canceller, the LMS engine and the reference averager by band of the
  core, and the cell density of each band in its free area.
- Timer sessions on the final database in the shift mode, at the slow and the fast corner with
  the parasitics of try2, and at the slow corner with the router's extraction that the hold ECO
  read. One more session timed vout_field in the functional mode at the slow corner.
- Reading of the global route log, the congestion reports, the clock tree and hold ECO logs and
  try2's timing tables of both modes.

The review did not run the IR, power, grid, DRC or LVS checks, the capture timing, the scan shift
or scan capture checks, an equivalence job or the chip testbench. The IR drop and current density
of case 3 were reasoned from release 1.3's figures and were not measured on this layout.

.. list-table:: Findings on the smaller outline
   :header-rows: 1
   :widths: 18 38 7 22 15

   * - Finding
     - Case
     - Severity
     - Handling
     - Covered by
   * - A-1, the gap between hist_bank0 and hist_bank1 carries the north and south traffic of the
       middle of the core
     - Global route ends with 6 edges over by one track, all on Metal2, which the router derates
       to 35% of its tracks. Four lie in or beside the 80 um gap between hist_bank0 and
       hist_bank1 at (1051 to 1130, 893 to 965) and two at the east end of wave_bank at
       (1397 to 1411, 1253 to 1260). On a line through that row at y = 1,000 um, 184 nets cross
       the gap, on 121 of its 166 Metal4 tracks (73%) and 63 of its Metal2 tracks (38%), while the
       strips west and east of the banks use 18% to 21% of theirs. The gap between hist_bank2 and
       hist_bank3 and the one between avg_bank0 and avg_bank1 use 4% or less. The detailed
       router closed with no violation, so the layout holds, but a later fix that adds nets
       between the tap channel and the LMS band has about 20 Metal4 tracks left in the gap
       before the derated capacity, and Metal2 is above its derated capacity there already.
     - low
     - None for release 1.4. A later ECO on nets that pass the upper history row should be
       routed through the strips beside the banks, and its report should list the gap's
       overflow.
     - global route report of the flow; review run only
   * - A-2, the tap channel and the LMS band do not hold the units that size them
     - The floorplan sizes the tap channel from the canceller's cells and the LMS band from the
       LMS engine's. In the routed layout 19% of the canceller's 2,243 registers sit in the tap
       channel, 25% in the strips beside the upper history row and wave_bank, and 57% in the LMS
       band, where all 768 coefficient registers (``g_coef``) and 70% of the near unit sit. The
       tap channel holds the history sequencer (99% of its 283 registers) and the front and back
       end (remixer, decimator, carrier NCO, interpolator). Both bands are filled alike, at
       82.9% of the free area in the tap channel and 81.0% in the LMS band, against the 0.8
       that the plan assumed. The worst functional setup path, +0.284 ns, runs about 970 um
       from ``near_hist_i[0][6]`` at (563, 998) west of hist_bank0 to ``u_carrier_nco.sum_i[21]``
       at (1283, 748) in the tap channel.
     - low
     - The specification should give the band heights as a share of the cells above and below
       the upper history row, and say where the placer puts the coefficients. No change to the
       outline.
     - sign-off timing (try2, functional setup +0.284 ns)
   * - A-3, the MISO register takes scan_en behind the flow's own root delay
     - Release 1.3's delay at the scan_en root was made of spare cells by an ECO, with the
       falling-edge MISO register's SCE ahead of it. In release 1.4 the hold repair of the clock
       tree stage builds the delay itself from five sg13g2_dlygate4sd3_1 and one sg13g2_buf_1
       (hold13481 to hold13486), 3.39 ns at the slow corner and 1.25 ns at the fast corner, and
       the MISO register's SCE hangs behind it. Its setup at the falling edge is +1.307 ns at the
       slow corner, the least of the shift mode. Without the chain the SCE of
       ``u_spi_port.data_shift[13]`` would miss hold by about 0.9 ns (fast) and 2.6 to 2.7 ns
       (slow), so at the slow corner the chain must lie between about 2.7 and 4.7 ns.
     - low
     - The specification (ECO and spare cells) should describe the delay of release 1.4 and its
       window. An ECO on the scan_en tree must be timed in the shift mode at both corners.
     - sign-off timing, shift mode (try2)
   * - A-4, the repair sessions of another line of development hold scan_en high
     - Commit 5a9f13d, which is not part of this branch, adds ``set_case_analysis 1`` on
       scan_en to the shift mode of the clock tree repair and of the hold ECO so that release
       1.1's layout rebuilds to its digest, and says that the root delay of release 1.3 meets
       scan_en's hold. Release 1.4 has no such delay (the 1.3 stage has left the default flow), so with
       those lines the repair would not build the chain of A-3, and hold at the test enables
       would miss by about 0.9 ns (fast) and 2.7 ns (slow) at the SPI registers, and at most
       scan flops by the figures of release 1.2 (8,284 of 9,028 at the slow corner).
     - medium
     - Keep the constant out of the repairs of release 1.4, for example under a variable that
       only the rebuild of release 1.1 sets.
     - sign-off timing, shift mode (would fail); not covered before sign-off
   * - A-5, the hold ECO's shift timing is not the sign-off's at the pads
     - The ECO took the router's extraction because the sign-off parasitics were older than the
       routed database. That extraction puts 1.62 pF (nominal, 1.81 pF after the slow scaling)
       on the outer net of every pad with its bond pad, where the sign-off parasitics hold
       none. The stage reported shift setup at the slow corner of +0.145 ns before and
       -0.698 ns after its repair and went on. A session on the final database read -0.81 ns at
       spi_miso with that extraction, taken before the ECO's cells (scan_clk's input net
       2.04 ns with a slew of 2.59 ns),
       against +1.31 ns as the worst and +2.97 ns at spi_miso with try2's parasitics.
     - low
     - The stage should leave the pads' outer nets out of its own extraction or read the
       sign-off's, and fail on a negative figure in either mode.
     - review run only
   * - A-6, the bond pads sit at a closer pitch in the same package
     - The bond pads of 70 um now sit at 89 um instead of 102 um, with 19 um between them
       instead of 32 um, and the die edge lies 145 um further from the package's bond fingers on
       each side, since the board keeps its pinout. Longer and closer wires are a rule of the
       package, which the project does not hold.
     - low
     - State the pitch, the bond pad centres and the smaller die in the integration notes
       (Pads and bonding, which still gives 102 um) for the package's bonding rules.
     - not covered
   * - A-7, the spare grid keeps 47 groups, not 61
     - The specification gives 61 groups of 549 logic cells (1.14% of release 1.1's cells). In
       the smaller core the SRAMs and their halos cover more grid points: rows 0, 3, 4, 5 and 8 keep
       only 2, 2, 2, 4 and 1 points, so 47 groups remain with 423 logic cells (0.88%) and 141
       tie cells. No group lies between x = 602 and 1,596 um in grid rows 0, 3 and 4, which
       cross the history rows, and the nearest group to the middle of the upper gap is about
       220 um away. The groups sit at most
       21.5 um from their grid points.
     - low
     - State release 1.4's count and the rows without groups in the specification (ECO and
       spare cells).
     - clock tree stage log (47 groups, 564 cells); no check of the count
   * - A-8, hold into the SRAMs ends below the flow's own margin
     - The flow repairs hold with a margin of 0.1 ns at the clock tree stage, for the SRAM
       inputs at the fast corner, but the ECO pads only to 0.05 ns. In try2 the worst hold of
       both modes is +0.059 ns at ``hist_bank3`` A_DIN[18], and 63 ends of the shift mode are
       below 0.1 ns at the fast corner, 23 of them SRAM data and address pins.
     - low
     - None while sign-off meets hold with its 50 ps uncertainty. A margin of 0.1 ns in the ECO
       would keep what the configuration says the SRAMs need.
     - sign-off timing (try2)
   * - A-9, documents still describe scan_en as a constant
     - The constraints document gives the shift mode's case analysis as scan_en 1, the
       integration notes (Scan enable) and the README's weaknesses say that sign-off does not
       judge scan_en and that a free scan_en would be kept out of sign-off, and the
       specification still gives release 1.3's root delay as the way scan_en meets hold.
     - low
     - Change the documents to the shift mode of release 1.4.
     - documents

The review found no fault in the following cases.

The video outputs meet their budget over the new distances. vid_clk enters on the west side and
reaches ``vout_field``'s register on the east side 1.94 ns after its pad at the slow corner, the
register's output takes 0.70 ns, and the pad drives the board's 10 pF in 4.78 ns, which arrives
at 7.42 ns against 12.29 ns. In try2 the worst output setup is +4.860 ns (vout_field, slow) and
the worst output hold +2.294 ns (fast), against +4.642 ns in release 1.3's I/O budget table.
adc_data meets setup by 7.751 ns and hold by 2.552 ns at the capture registers.

In the shift mode of try2 scan_en is the worst start of all 9,201 test enables (9,028 scan flops
and 173 clock gates) and of no other endpoint. Every pin meets its checks at both corners.

.. list-table:: scan_en at the test enables in try2 (ns)
   :header-rows: 1

   * - Pins
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - 9,028 scan flops
     - +1.307
     - +2.871
     - +0.662
     - +0.330
   * - 173 clock gates
     - +19.512
     - +25.230
     - +2.298
     - +1.013

The gate's latch is open while its clock is low, and the Liberty view checks SCE against the
rising edge that closes it, so a change of scan_en within the low phase is judged by the setup
figure above. A change at the scan_clk edge reaches the gates after their clock has risen, which
the hold figure covers. Every hold check of the shift mode is met, the least at +0.059 ns
(A-8). Of the paths between the trees of the functional clocks, which are one clock in test mode,
only the SPI read data into the SPI shift register was looked at (+0.155 ns at the fast corner).
The capture timing, which sorts these paths by tree, was not run. Both repairs of the flow read
the same shift constraints as the sign-off, so they see the same paths, but with other
parasitics (A-5).

The pad ring is closed with fillers: each gap of 9 um holds one sg13g2_Filler1000 and two
sg13g2_Filler400, and each 72 um end beside a corner one sg13g2_Filler10000, one
sg13g2_Filler4000 and one sg13g2_Filler400. All twelve supply pads reach their ring through
straps of 20 um in the 40 um channel (the west VSS strap in two pieces), and the router routed
every pad net with no violation. The wires of the pad nets in the channel were not looked at
one by one.

The IR drop was reasoned from release 1.3's figures. Its worst drop was 3.86 mV (0.32%) at
39.3 mW. The core grid keeps its pitch of 75.6 um, so the 1,416 um core has 18 or 19 straps a net
on each top layer where release 1.3 had about 21. With the same total current each strap carries
about 1.15 times as much, over a length shorter by about the same ratio, so the drop along the straps stays
about the same, and the ring and the pad straps are shorter. The cells fill 80.5% of the free
area where release 1.3's filled about 56%, so the drop along the Metal1 rails between straps and
the current of the via stacks to the straps can rise by about 1.45 times. If all of the drop
rose that much, it would be about 5.6 mV (0.47%) against 3%. The current density ratios of
Metal1 (0.279) and Via1 to Via3 (0.338) would rise to about 0.40 and 0.49. The worst ratio of
release 1.3, 0.485 on Via4 of the SRAM straps, depends on the SRAMs alone. These are estimates,
and only the sign-off's ir check on this layout gives the figures.

.. list-table:: Handling of findings A-1 to A-9
   :header-rows: 1

   * - Finding
     - Handling
   * - A-1
     - Listed as open at release 1.4 (README); the detailed route of the release has no
       violation, and a later fix there must use the tracks that are left or the upper layers.
   * - A-2
     - Listed as open at release 1.4. The bands were sized from the units' area, and the placer
       chose otherwise; timing and routing met, so the plan's derivation stands with the note
       that the placer is free to mix the bands.
   * - A-3
     - No change. The MISO register's setup of +1.307 ns at the slow corner is the least of the
       shift mode and is judged by the sign-off in every run.
   * - A-4
     - Fixed before the release: the merge into release 1.4 keeps the repair sessions on the shift
       constraints with scan_en free, so the clock tree stage builds scan_en's delay itself.
   * - A-5
     - Listed as open at release 1.4; the hold ECO's own report is advisory and sign-off judges
       the shift mode on its own parasitics.
   * - A-6
     - Integration notes, Pads and bonding, state the new pitch and bond positions and that the
       package's bond rules are not checked here; listed as open.
   * - A-7
     - Specification, ECO and spare cells, gives 47 groups with 423 logic and 141 tie cells and
       the reason for keeping the 9 by 9 grid; the spare list of the release counts them.
   * - A-8
     - No change. Hold into the SRAMs is met at every corner in sign-off (+0.059 ns with the 50 ps
       hold uncertainty), and the flow's 0.1 ns margin is a target of the clock tree stage only.
   * - A-9
     - The specification, constraints record, integration notes and README describe the shift
       mode with scan_en free and the release 1.4 layout without a spare-cell root delay.


Review of the clocks under independent oscillators
--------------------------------------------------

Release 1.5 specifies each functional clock's tolerance and the relation of core_clk to five
vid_clk periods, and runs the chip bench with the three clocks on independent schedules. The
review read the requirements, the specification (Clocks, resets and modes, Clock stops,
Frequency tolerance, Latency, and the unit sections on the video input, the canceller's slots and
history window, the video output and the SPI port), the interface document with its registers
and meeting requests, and the test plan, together with a list of the runs being added. It read
no RTL and ran nothing, and worked five cases through the documents: core_clk slow at the limit
with a hold and a vid_clk stop in one field, a soft reset of the video interface alone under
drift, an SPI read of the history window that meets a canceller read, an SPI request toggle on
the synchronizer's edge, and the output FIFO at 16 words under drift. The tolerance under review
was plus or minus 10,000 ppm with a derivation from the catch-up slots alone.

The figure ``D``, about 49 core_clk cycles of the pipeline that are not paced by samples, is the
review's estimate from the unit sections' latency figures, and the margin figures rest on it.

.. list-table:: Findings on the clocks under independent oscillators
   :header-rows: 1
   :widths: 18 38 7 22 15

   * - Finding
     - Case
     - Severity
     - Handling
     - Covered by
   * - C-1, the tolerance's derivation leaves out the output FIFO's margin
     - The latency is fixed in vid_clk cycles, so at a slow offset ``e`` the hold that the FIFO
       covers shrinks to ``M0 (1 + e) + D e`` slow cycles. At -10,000 ppm and ``M0 = 16`` that is
       15.35 cycles, which leaves a third of the cycle that the hold allowance keeps for a
       synchronizer that takes a word late, and at -18,000 ppm none. The derivation's catch-up
       inequality alone cannot explain why -20,000 ppm failed and -18,000 passed.
     - medium
     - Fixed in the specification (Frequency tolerance): the margin term with ``D = 49``, the
       catch-up bound from pair counts (-3.0% at holds of 15 cycles 40 vid_clk cycles apart),
       and the specified relation narrowed to plus or minus 2,000 ppm, where holds of 16
       cycles (standing for the late synchronizer) pass. -18,000 ppm is stated as the limit
       without that cycle.
     - ``drift`` (holds of 15 and 16 cycles at -2,000 and +2,000 ppm), drift-1's trials
   * - C-2, the interface document allowed a clock stop where the specification forbids one
     - After a soft reset of the video interface alone the output starts at the start level,
       and a stop in the 16 vid_clk cycles before that start can set 46 (the next stop then
       overflows the FIFO) or 40 (the next hold of 15 cycles runs it dry). The interface
       document said that vid_clk may stop at any time. A soft reset of the pipeline alone
       leads to the same kind of start, and the move of up to three cycles is not derived.
     - high
     - Fixed in the documents: the interface document's clock requirements forbid a hold or
       stop until STATUS.output_started after either soft reset written alone, and recommend
       both bits together; the specification extends the rule to the pipeline reset and marks
       the three cycles as a trial figure, not a derivation.
     - none (no run stops a clock there, as the rule requires)
   * - C-3, the latency of a start at the start level was stated as 43 and as 43 plus or minus
       one
     - A start at four words sets 43 only while the margin at that phase lies in a window of
       about five core_clk cycles. After the flush of the ``drift`` case at -30,000 ppm the
       expectation of 43 lay within half a cycle of 44, and far on the fast side such a start
       sets 42 by estimate. The reset runs accept a restart within two cycles by sync edges,
       so they cannot tell 43 from 44.
     - medium
     - Specification, Clock stops and Frequency tolerance: the restart after a flush sets 43 or
       44 and after an underflow 46 or 47; the estimate on the fast side is stated as unchecked.
       ``drift`` accepts exactly those values (at seed 1 it had failed against the earlier 43).
       The reset runs' rule of two cycles is listed as a weakness of the bench.
     - ``drift`` for the flush and underflow; none for an exact start-level latency in the
       reset runs
   * - C-4, a soft reset of the pipeline alone always sets output_error
     - The reset drops the samples in flight while the output FIFO, on the video resets only,
       keeps reading 15 words at most, and the first new word needs more than 15 vid_clk cycles,
       so the FIFO runs dry and output_error is set. No document said so.
     - medium
     - Stated in the specification (Clock stops) and the interface document (Clock
       requirements); the bench already expected it.
     - ``resets``
   * - C-5, a history window read that meets a canceller access has no outcome at the pins
     - At 32 taps one core_clk cycle of the request synchronizer's phase decides between the
       word written in cycle 8 of the slot and the one before it, and the cycle is not visible
       at the pins; locations not written since the last pipeline reset hold old or power-up
       content.
     - medium
     - Interface document, Meeting requests: the outcome in pin terms, the sample held when the
       read is served, which lies between the rising spi_clk edges of bit 15 and bit 24, with
       the order free for a write in that interval and an undefined word from a location not
       written since the last pipeline reset. The bench accepts either word of a read across
       the location being written and fails unless it sees both outcomes.
     - ``solve_pal`` (3,259 history reads, 401 with two candidates)
   * - C-6, repeated holds were said to overflow the canceller's input buffer from about
       -50,000 ppm
     - The review's model, in which 20 slots must regain the hold's 15 cycles, puts the walk of
       the canceller's lag at -25,000 ppm. Counted in pairs, the canceller takes every pair that
       arrives in a hold of 15 cycles and a gap of 40 vid_clk cycles down to -3.0%, and the
       characterization at -30,000 ppm with holds 41 vid_clk cycles apart was lossless after its
       restart (drift-1), so the review's threshold does not hold.
     - low
     - Specification, Frequency tolerance: the bound derived from pair counts (-30,000 ppm at
       the least spacing) replaces the figure from the trials.
     - drift-1's trials at -30,000 and -50,000 ppm
   * - C-7, the input FIFO's overflow threshold was given by an example of 20 vid_clk cycles
     - The FIFO holds 8 words, one or two in use, and gains one at every vid_clk cycle of a hold,
       so it overflows after about 6 vid_clk cycles (30 core_clk cycles).
     - low
     - Specification, Clock stops, gives the threshold.
     - ``spi`` (input_overflow with core_clk stopped, not at the threshold)
   * - C-8, limits that a board designer needs were missing
     - The slack behind the +100 ppm periods, spi_clk's tolerance and duty cycle, the clocks'
       duty cycle and jitter, the level of a stopped clock, whether a vid_clk stop counts in the
       gap between holds, and which offset the reset runs use.
     - low
     - Specification (Frequency tolerance) and interface document (Clock requirements) give
       them: slack from signoff-19, duty 45 to 55%, jitter within the 2% uncertainty, spi_clk
       half period at least 45 ns up to 10 MHz plus 100 ppm, a stop at either level, a stop
       counting toward the gap by its length, the runs' offsets in the bench table.
     - sign-off timing at the constrained periods
