dragonet-gc specification
=========================

dragonet-gc is a ghost-cancelling composite video processor in IHP SG13G2. It sits between the
video ADC and a multistandard decoder in an analog-TV receiver. It takes 10-bit NTSC or PAL
composite video at 27 MHz, mixes it to complex baseband at the colour subcarrier, removes echoes
with a recursive canceller of 16 complex taps at 13.5 Msps, and drives 10-bit composite video with
HS, VS and field flags back out at 27 MHz. The taps adapt by LMS from the colour burst on every
line and from the ghost-cancel reference line, averaged over 16 fields, against a stored
waveform.

The chip is one flat level named ``dragonet`` with the top module ``dragonet_chip``, which holds
the 64 pads and ``dragonet_core``. The pads, registers and SPI frame are specified in the
interface document (dragonet-gc interface). This document is the design's specification: the
data path and its arithmetic, the schedules, the clocks and resets, the floorplan and the budgets.

.. contents::
   :local:
   :depth: 1


Data path
---------

Samples move from west to east. Every unit in the core_clk domain takes a sample when its input
valid strobe is high for one cycle, and presents its result with its own one-cycle valid strobe.
No unit stalls its source: each accepts a sample in any cycle, and the canceller is the only
unit with a schedule of its own.

.. list-table:: Streams between units
   :header-rows: 1

   * - Stream
     - From, to
     - Rate
     - Content
   * - ``adc``
     - pads, video_input (vid_clk)
     - 27 MS/s
     - ADC code ``a`` (10 bits, unsigned)
   * - ``in``
     - video_input, sync_separator
     - 27 MS/s
     - ``a`` after the input FIFO
   * - ``ss``
     - sync_separator, carrier_nco
     - 27 MS/s
     - ``a`` with its tags
   * - ``mx``
     - carrier_nco, decimator
     - 27 MS/s
     - complex ``x`` (2 x 16 bits), tags, NCO phase (10 bits)
   * - ``dc``
     - decimator, canceller
     - 13.5 MS/s
     - complex (2 x 16 bits), tags
   * - ``y``
     - canceller, interpolator, lms_engine, reference_averager, carrier_nco
     - 13.5 MS/s
     - complex canceller output (2 x 16 bits), tags
   * - ``ip``
     - interpolator, remixer
     - 27 MS/s
     - complex (2 x 16 bits), tags
   * - ``rm``
     - remixer, video_output
     - 27 MS/s
     - output code (10 bits), HS, VS, field
   * - ``vout``
     - video_output, pads (vid_clk)
     - 27 MS/s
     - output code and flags

Numbers are two's complement unless stated. Rounding is half up: a right shift by ``s`` with
rounding is ``(v + 2**(s-1)) >> s`` with an arithmetic shift. Saturation clamps to the range of
the stated width. A complex value ``(i, q)`` stands for ``i + jq``, and ``conj(i, q) = (i, -q)``.
The scale of the complex samples is ``2**15`` for 1.0.

Sample tags
~~~~~~~~~~~

Each sample carries eight tag bits from the sync separator to the output, so that timing gates
and flags stay aligned with the video whatever the latency of a unit.

.. list-table:: Tag bits
   :header-rows: 1

   * - Bit
     - Name
     - Meaning on the sample
   * - 0
     - line_start
     - first sample of a line (the 50% point of the leading sync edge)
   * - 1
     - hs
     - horizontal sync flag for the output
   * - 2
     - vs
     - vertical sync flag for the output. It rises once per field, at a field start that the
       sync separator accepts
   * - 3
     - field
     - field flag for the output (0 first field, 1 second)
   * - 4
     - burst
     - burst gate
   * - 5
     - ref
     - sample lies on the programmed reference line. Only the first line_start with ref after
       a rise of vs starts a reference line
   * - 6
     - vswitch
     - PAL V switch positive on this line (1 in NTSC)
   * - 7
     - locked
     - the sync separator is locked to line and field timing

A unit that reduces the rate (the decimator) gives each output sample the tags of the newer of
its two input samples, with line_start set if either input had it. A unit that raises the rate
(the interpolator) gives both output samples the tags of its input sample, with line_start on the
first of the two only. Each unit delays the tags by exactly its own group delay in samples.

Line and sample positions
~~~~~~~~~~~~~~~~~~~~~~~~~

A line has 1,716 samples at 27 MS/s in NTSC and 1,728 in PAL. The decimator's phase is set by
line_start, so a line has 858 or 864 decimated samples and the line_start sample is always the
first of a decimated pair. Positions within a line count from 0 at line_start, at either rate.


Canceller arithmetic
--------------------

The canceller computes

``y[n] = sat16(round((x[n] * 2**15 - sum_k c_k * y[n - d_k]) / 2**15))``

with the complex products and the sum at full precision and a single rounding and saturation at
the end. ``c_k`` is the upper 16 bits of the tap's 24-bit coefficient ``C_k`` (``c_k = C_k >> 8``,
scale ``2**15`` for 1.0). The 8 extra fraction bits of ``C_k`` are kept for the LMS.

The tap count ``TAPS`` is 16 (16, 24 and 32 are supported). Taps 0 to 7 are the near taps, and
each window holds ``K = (TAPS - 8) / 2`` taps.

.. list-table:: Taps (TAPS = 16, K = 4)
   :header-rows: 1

   * - Taps ``k``
     - Group
     - Delay ``d_k``
   * - 0 to 7
     - near
     - ``k + 1`` (1 to 8)
   * - 8 to 11
     - window A
     - ``win_a + k - 8``, ``9 <= win_a <= 1017 - K``
   * - 12 to 15
     - window B
     - ``win_b + k - 8 - K``, ``9 <= win_b <= 1017 - K``

The last tap of a window therefore reaches a delay of 1,016 samples (75 us) at the largest start,
which is 1,013 at TAPS = 16. A window start outside its range is clamped into it when the
register is written. With
``cancel_enable`` low, ``y[n] = x[n]`` and the taps still adapt from nothing: the LMS is
stopped by its own enables.


Coefficient update schedule
---------------------------

Coefficients change only between two samples, at the slot boundary before a given canceller input
sample, so that the model and the chip agree sample for sample. Let ``p`` be the decimated
position in the line of the sample that the canceller is about to start.

.. list-table:: Update slots
   :header-rows: 1

   * - ``p``
     - Update applied before the sample
   * - 0 to 7
     - burst increment of near tap ``p`` (delay ``p + 1``), from the burst of the previous line
   * - 8
     - one step of the block solve of the reference round (LMS engine, Block solve). The solve
       offers tap ``k`` of pass ``j`` (``k`` = 0 to 15, ``j`` = 0 to 7) on line ``17 j + k`` of
       its coordinate steps, and nothing on line ``17 j + 16``, the delay-0 coordinate

SPI writes of a coefficient and the clear command take effect at the next slot boundary, or at
once while no sample is being processed. They are not tied to a sample, so a host that needs a
known starting point freezes the taps first. A tap that the SPI port writes and the LMS engine
increments at one boundary takes the SPI value, and the increment is dropped. With ``freeze``
set no increment is applied. Every coefficient update saturates ``C_k`` to 24 bits.


Loops
-----

Carrier NCO
~~~~~~~~~~~

The NCO is a 32-bit phase accumulator that advances by ``nco_freq + freq_adj`` at each input
sample. The mixer takes the phase ``theta = acc[31:22]`` and computes
``x = round((a - blank_level) * (cos theta, -sin theta) / 2**6)`` with 12-bit sine and
cosine values (amplitude 2047). ``blank_level`` is the ADC code of blanking, which the clamp
pulse holds fixed on the board (240 by default). Blanking must mix to zero, because any offset
from it becomes a tone at minus the subcarrier that fills the burst gate and acts on the burst
LMS and the phase detector. The scale ``2**-6`` keeps ``x`` within 16 bits for every code and
every ``blank_level`` (1023 * 2047 / 64 is below 32,767), so white and the chroma above it pass
unclipped. A burst of 112 codes gives about 1,792 at the canceller output.

The phase detector sits at the canceller output, so that the taps that remove a ghost are also a
zero of the carrier loop. Over the burst gate of a line the carrier unit accumulates
``E = sum y[n] * conj(P_L)``, where ``P_L`` is the programmed burst phasor ``P`` on lines with
vswitch set and ``conj(P)`` on the others. At the next line_start at its own input, with ``e``
six times the imaginary part of ``E``, saturated to 32 bits, the loop
filter adds ``e >> ki_shift`` to ``freq_adj`` and adds ``e >> kp_shift`` to the accumulator once.

Burst LMS
~~~~~~~~~

During the burst gate at the canceller output the LMS engine accumulates, for each near tap
``d = 1 .. 8``, ``G_d = sum (m[n] - P_L) * conj(y[n - d])`` at full precision, where
``m[n] = (y[n] + y[n - 1] + 1) >> 1`` per part is the mean of two successive outputs. At the next line it
sends the increments ``round(G_d / 2**(7 + mu_burst))``, saturated to 24 bits, which the canceller
adds to ``C_(d-1)`` in slots ``p = 0 .. 7``. A line whose burst gate held no sample gives no
increment.

Reference-line LMS
~~~~~~~~~~~~~~~~~~

The reference averager adds the canceller output ``y`` over ``N = 2**avg_fields_log2`` fields
(16 by default) into 512 samples ``A[m]`` of 2 x 24 bits, starting ``S`` decimated samples after
the line_start of the programmed reference line. Field ``f`` is weighted by its polarity ``s_f``
(plus or minus 1) and turned by ``j**q_f``, where ``q_f`` is the upper two bits of the NCO phase
at that line_start. The polarity comes from the programmed eight-field sequence, whose position
is found from the received fields before averaging starts, so the result does not depend on the
field at which reception starts. The sequence steps once per field, at the first reference
line start after a rise of the vs tag, and it stays aligned through a loss of carrier lock that
is not a loss of sync lock. The reference section below gives the alignment.

After the last field, with ``Wv[i]`` the stored waveform sample ``i`` (0 to 511, zero outside) in
units of ``y / 16``, the error and the regressor of tap ``k`` at capture sample ``m`` are

``e[m] = (A[m] >> avg_fields_log2) - 16 * Wv[S + m - W]``

``r_k[m] = 16 * Wv[S + m - d_k - W]``

While the average is held, the LMS engine solves the round's least-squares problem for the taps
by coordinate descent: eight passes over the taps and a coordinate at delay 0, each step the
exact minimum along its coordinate for a regressor inside the capture, with the error updated
after every step. One step is computed at each burst window close, and the step of tap ``k`` is
applied to it in the next slot ``p = 8``. The solve ends about 136 lines after the average is
complete, with the event ref_done, and the next round starts. The LMS section gives the
arithmetic and its schedule. ``mu_ref`` has no effect.


Output forming
--------------

The complex stream represents the video band shifted down by the subcarrier. After
interpolation to 27 MS/s the remixer turns it back up with the NCO phase that the same sample had
at the mixer, ``w = ip * (cos theta, sin theta)``. The real part of ``w`` alone returns the
chroma band at half its gain, because the decimator removed the image of the negative video
frequencies above 6.75 MHz minus the subcarrier. The output is therefore formed as

``v = Re w - H(Im w)``

where ``H`` is a Hilbert transformer (a real, antisymmetric FIR) and ``Re w`` is delayed by its
group delay. Where both images of a video frequency are present, the two terms add to the
input whatever ``H``'s gain. Where only the positive image is present, ``H`` needs unit gain.
Where the negative image is present only in part, as for PAL from about 0.5 to 2.3 MHz, a
shortfall of ``H`` lowers the output, so ``H`` is fitted to the output gain of both standards
rather than to unit gain of its own. Every video frequency from 0.5 to 5.5 MHz must leave
within 2% of unit gain. The output code is
``sat10u(round(v) + blank_level)``, which restores the offset that the mixer removed. With every
tap at zero a flat input leaves within a few codes of its own, by the bound that the back end
section gives (Output forming).


Clocks, resets and modes
------------------------

.. list-table:: Clocks
   :header-rows: 1

   * - Clock
     - Pad
     - Frequency
     - Domain
   * - core_clk
     - core_clk
     - 135 MHz
     - processing, registers, SRAMs
   * - vid_clk
     - vid_clk
     - 27 MHz
     - ADC capture, clamp output, video output
   * - spi_clk
     - spi_clk
     - up to 10 MHz, during a frame
     - SPI shift register
   * - scan_clk
     - scan_clk
     - 20 MHz in shift mode
     - every register in test mode

The three functional clocks are mutually asynchronous. Each passes a clock multiplexer that
selects scan_clk while test_mode is high. The LMS engine and the reference averager run on gated
core_clk. Crossings use two-flop synchronizers, Gray-coded FIFO pointers, and a toggle handshake
with held data for SPI requests.

.. list-table:: Resets
   :header-rows: 1

   * - Reset
     - Clears
     - Minimum length
   * - rst_n pad low
     - every register in every domain, asynchronously
     - 200 ns
   * - soft reset of the video interface
     - input and output FIFOs, capture and output registers, clamp
     - fixed, 32 core_clk cycles
   * - soft reset of the pipeline
     - sync separator, NCO, filters, canceller samples and history sequencer, LMS engine,
       averager, remixer; coefficients and registers are kept
     - fixed, 32 core_clk cycles
   * - spi_cs_n high
     - SPI bit counter, shift register and MISO register
     - one spi_clk period

The register bits that start the soft resets clear themselves. The unit sections and the
interface document give what each port does during each reset.

Test mode and scan
~~~~~~~~~~~~~~~~~~

While test_mode is high every clock multiplexer selects scan_clk and every reset multiplexer the
raw reset, so every register and clock gate runs on scan_clk. The scan flops form four chains
from scan_in[N] to scan_out[N]. A scan test alternates two kinds of cycle at 20 MHz, which differ
only in scan_en:

.. list-table:: Scan cycles
   :header-rows: 1

   * - Cycle
     - scan_en
     - Scan flops
     - Clock gates
   * - shift
     - high
     - take the scan data input (SCD), the previous flop of the chain
     - open
   * - capture
     - low
     - take the functional input (D)
     - follow their enable (GATE)

The tester drives scan_en like scan_in, from 0 to 20 ns after the scan_clk edge at the pads.

Each chain reaches its scan_out pad through an and2 whose other input is test_mode, so the pad
carries the chain's last register in test mode and stays low in functional mode. Without the
gate each scan_out pad follows a working register in functional mode and drives the board's
10 pF: in release 1.4 the four scan_out pads took 2.79 mW of the 5.11 mW of pad power on the
workload (signoff-19). The stitch adds the gate (``scan_out_gate_<N>``, sg13g2_and2_1) while
SCAN_OUT_GATE is on, the flow's default, and places it on the core's edge nearest to the pad.
Release 1.4's layout has no gate, and release 1.5 adds the four gates in spare cells (ECO and
spare cells).

.. list-table:: scan_out[N] by mode
   :header-rows: 1

   * - test_mode
     - scan_en
     - scan_out[N]
   * - low
     - low
     - low
   * - high
     - high
     - the last register of chain N, shifted on scan_clk
   * - high
     - low
     - the last register of chain N after the capture

Both cycles are timed in one mode, which keeps the name shift. It holds test_mode high and leaves
scan_en free, with its input delay on scan_clk. The two cycles run at the same period, on the same
clock trees and with the same pad budgets. The kit's scan flop checks D and SCD with no condition
on its test enable (SCE), and the clock gate checks GATE in the same way, so one analysis checks
every data input for either value of scan_en. Only the scan flop's clock-to-output arcs depend on
SCE, and with scan_en free the timer takes the later of the two. The same mode times scan_en from
its pad to the SCE pin of every scan flop and clock gate. Paths between registers of different
functional clocks are paths inside scan_clk in this mode, because every multiplexer selects it,
and they are timed without the bounds of the functional crossings. A capture mode of its own
would add no check, and a shift mode that holds scan_en constant, as in the runs of release 1.3
and before, leaves scan_en's pad budget and its paths untimed.

Clock gates
~~~~~~~~~~~

The kit has no flip-flop with an enable, so a register that holds its value takes its own output
back through a multiplexer and takes every clock edge. Most registers of the data path load once
per sample, that is once in ten core_clk cycles, so from release 1.1 they sit behind clock gates
of their own. The LMS engine and the reference averager keep the two domain gates of release 1.0
(control unit section) and get no further gates.

A register goes behind a gate when its code holds its value on some cycles and at least four
register bits of its unit share the same load condition. The load condition is the OR of every
condition under which the register is assigned, so synchronous clears open the gate too. At
most 128 bits sit behind one gate, and a larger set under one condition is split by word or
array row into gates with the same enable. Registers that load on every cycle, the
synchronizer stages, the falling-edge registers of the SPI port and the registers that capture
from or drive a pad stay on the free clock, the latter because their clock arrival is budgeted at
the ports.

.. list-table:: Clock gates by unit (synthesized netlist of release 1.1)
   :header-rows: 1

   * - Unit
     - Clock
     - Gates
     - Registers behind them
     - Registers
   * - canceller
     - core_clk
     - 44
     - 1,416
     - 2,243
   * - remixer
     - core_clk
     - 43
     - 784
     - 1,099
   * - carrier NCO
     - core_clk
     - 17
     - 343
     - 607
   * - register file
     - core_clk
     - 18
     - 295
     - 362
   * - decimator
     - core_clk
     - 7
     - 821
     - 1,050
   * - interpolator
     - core_clk
     - 6
     - 351
     - 466
   * - sync separator
     - core_clk
     - 7
     - 115
     - 137
   * - video output
     - core_clk, vid_clk
     - 17
     - 214
     - 294
   * - video input
     - vid_clk, core_clk
     - 10
     - 100
     - 159
   * - SPI port
     - spi_clk
     - 2
     - 47
     - 109
   * - LMS engine and reference averager (release 1.0)
     - core_clk
     - 2
     - 2,339
     - 2,496

Every gate is a clock_gate wrapper around the kit's sg13g2_slgcp_1, instantiated in the RTL next
to its registers. Synthesis infers no gate behind the test clock multiplexers, which every clock
passes (tools/README.rst). The gate's latch is open while its clock is low, so the enable that is
high before a rising edge lets exactly that edge through, as the register's enable did before.
The enable is formed from registers of the gate's own clock through a few levels of logic, never
from another clock domain, and it is known from reset on because every register that it reads has
an asynchronous reset.

.. list-table:: Clock gate signals
   :header-rows: 1

   * - Pin
     - Driven by
     - Reason
   * - CLK
     - the unit's clock after the test multiplexer
     - the gate is a leaf of its clock's tree
   * - GATE
     - the register group's load condition, or its reset
     - opens the gate for the edge at the end of the cycle
   * - SCE
     - scan_en
     - high in shift, so every gate is open and every register shifts on scan_clk. Low in
       capture, so each gate follows its enable and a capture observes the enable logic. Low
       in functional mode. scan_en is timed from its pad to every gate and scan flop (Test
       mode and scan)
   * - GCLK
     - the register group, through its own subtree
     -

Each gate is placed next to its registers and is a sink of its clock's tree, and the tree below a
gate reaches its registers. The gate's clock pin therefore sees the clock earlier than the
registers behind it, by the gate's delay and its subtree. The enable's setup is checked at the
gate against that earlier edge, and its hold against the same edge at the fast corner, by the
timing of both modes (the Liberty view of the gate carries both checks).

Every gate of release 1.1 except the SPI port's two is held open while the asynchronous reset of
its registers is asserted, so the enable is the load condition ORed with that reset. The two
domain gates of release 1.0 (LMS engine and reference averager) have no reset term: during a
soft pipeline reset the LMS clock stops, and the averager's clock stops while
cfg_ref_lms_enable is low, and their registers are cleared by the asynchronous reset alone. The registers are cleared
by the reset in any case, and the open gate gives them clock edges throughout the reset, so a
simulation that starts with the reset already asserted clears them as well. The reset is released
on an edge of the gate's own clock through the reset synchronizers, so the term is timed like any
other enable. The SPI port's gates keep their plain enable because their reset comes from the pad
and spi_clk does not run during it. The soft resets are asynchronous clears from registers of the
reset unit, so they open the gates too. In shift scan_en is high, so every gate is open and
scan_clk reaches every register. In capture scan_en is low and a register behind a closed gate
keeps its value, so the scan capture check of the routed netlist decides for each gate whether a
stuck enable changes a captured bit. When a clock stops low, the latch follows the enable and the
gated clock stays low. When it stops high, the latch stays closed and the gated clock stays as
it was. In both cases no edge is made and none is lost when the clock starts again. The
sign-off power check simulates the workload on the routed netlist, so the activity behind each
gate is that of the workload itself.

Clock stops
~~~~~~~~~~~

vid_clk may stop at any time and for any length, for example while a tuner gates the ADC clock
during a channel change. The capture register and the video output registers stop with it, so
the video outputs and adc_clamp hold their last values. The core keeps running and carries the
samples already taken on into the output FIFO. When vid_clk restarts, the output goes on with
the sample after the last one presented. No sample is lost or repeated, and the pad-to-pad
latency counted in vid_clk cycles is the same as before the stop.

core_clk may be held for up to 15 cycles at a time, with at least 40 vid_clk cycles between the
end of one hold and the start of the next. During the hold the output is read from the output
FIFO and the new samples wait in the input FIFO. The core then catches up with canceller slots
of 9 cycles, which regain one core_clk cycle each. The output and the latency do not change. A
longer hold runs the output FIFO dry and pulses output_error, and a hold of more than about 6
vid_clk cycles (30 core_clk cycles) also overflows the input FIFO of 8 words, which gains a word
at every vid_clk cycle of the hold and holds one or two at its start. Samples are lost in both
cases, and the output starts again with a new latency. The allowance is one cycle below what the RTL covers at a latency of 43, to leave
a cycle for the phase at which the pointer synchronizers take a word in silicon.

The latency is set when the output FIFO first starts reading, and the two FIFOs keep it from
then on. After a reset that clears the pipeline as well as the video interface (rst_n, or both
soft resets together) the first read comes exactly 25 vid_clk cycles after the first capture,
which gives a latency of 43. Both events are counted on vid_clk, so a vid_clk stop or a core_clk
hold while the first words arrive cannot move it. After a soft reset of the video interface
alone, the pipeline still holds samples taken before it, and the first read waits for the
FIFO's start level of four words instead. A soft reset of the pipeline alone drops the samples
in flight while the output FIFO keeps reading, so the FIFO runs dry, output_error is set (the
bench run ``resets`` expects it), and the output restarts at the start level in the same way.
Such a start gives 43 with both clocks running, but a clock stop in the 16 vid_clk cycles before
it can move the latency by a few cycles either way (up to three in trial runs; not derived), so
the clocks must run until STATUS.output_started is set after either soft reset written alone.
Writing both soft resets together gives the timed start, which allows a stop at any time. The
latency then meets both rules below, which rest on the words that the output FIFO holds at the
latency ``L``:

* A vid_clk stop leaves ``L - 28`` or ``L - 29`` words in the output FIFO once the core has
  drained. The samples that are not there are the one in the capture register, the 17 of the
  model's delay, and the 10 or 11 that the sync separator and the decimator hold until later
  samples arrive, by the parity of the last sample taken. The FIFO holds 16 words, so a stop is
  lossless for ``L <= 44``. At 43 it leaves 14 or 15 words.
* A core_clk hold is covered by the words that the output FIFO holds ahead of its reads. The
  longest hold without an underflow is ``5 (L - 43) + 16`` core_clk cycles, 16 at 43.

.. list-table:: Clock stops in the output's start (bench runs)
   :header-rows: 1

   * - Start
     - Latency
     - Runs
   * - any reset with both clocks running
     - 43
     - every bench run
   * - core_clk held for 6 cycles while the first words reach the output FIFO
     - 43
     - ``windows``, second pass
   * - core_clk held for 16 cycles at that time, then vid_clk stopped
     - 43, no sample lost
     - ``starts``, first pass
   * - vid_clk stopped early in the ten cycles before the output starts
     - 43, no sample lost
     - ``starts``, second pass
   * - vid_clk stopped late in those ten cycles, then core_clk held for 15 cycles
     - 43, no sample lost
     - ``starts``, third pass

Before the output start was timed from the first capture, these runs set latencies of 40 to 46
and lost samples (the output FIFO overflowed at 45 and 46, and ran dry at 40).

A core_clk hold longer than the allowance runs the output FIFO dry. The vid side pulses
output_error and presents 0 until the FIFO reaches its start level again, and the latency that
is set then depends on how far the core has caught up: 46 or 47 after one underflow by a hold
a little beyond the allowance (46 in the bench run ``drift`` under a clock offset, 47 in the
fourth pass of ``starts`` at a ratio of exactly five with holds of 20 cycles, and in trial runs
with holds of 18 to 22 cycles), 48 after one hold of 23 to 26 cycles (trial runs), and 49 or 50
after two holds of 16 cycles less than 36 vid_clk cycles apart (trial runs). The last is above
the limit of 48. When a vid_clk stop overflows the output FIFO (which
takes a latency of 45 or more), the core side finds it full, pulses output_error and flushes
it, the words in the FIFO and those that arrive before the flush ends are lost, and the output
starts again at the start level, which sets a latency of 43 or 44 by the cycle in which the
fourth word arrives (43 in every run at a ratio of exactly five, 44 in six of ten start phases of
the bench run ``drift`` under a clock offset). After either error a reset of both the video
interface and the pipeline sets the latency of 43 again.

Frequency tolerance
~~~~~~~~~~~~~~~~~~~

The three functional clocks come from independent oscillators, so the ratio of core_clk to
vid_clk is never exactly five and the phase of one against the other passes through every value.
Each clock has a tolerance against its nominal frequency, and the relation between core_clk and
five vid_clk periods has one of its own, which is the one that the FIFOs and the canceller's
slots depend on. An offset ``e`` is core_clk's frequency against five times vid_clk's, in ppm or
as a fraction, and is negative when core_clk is slow.

.. list-table:: Clock tolerances
   :header-rows: 1

   * - Clock or relation
     - Specified
     - Limit of the design
   * - core_clk
     - 135 MHz, plus or minus 100 ppm, duty cycle 45 to 55%
     - setup timing closed at 7.407 ns with +0.284 ns of slack (signoff-19); +100 ppm takes
       0.7 ps
   * - vid_clk
     - 27 MHz, plus or minus 100 ppm, duty cycle 45 to 55%
     - video port budgets met at 37.035 ns with at least +4.8 ns of slack (signoff-19); +100 ppm
       takes 3.7 ps
   * - spi_clk
     - any frequency up to 10 MHz plus 100 ppm, any phase against core_clk, each half period at
       least 45 ns
     - SPI budgets met against a half period of 50 ns with at least +17 ns of slack
       (signoff-19)
   * - core_clk against five vid_clk periods, slow
     - -2,000 ppm, with core_clk holds of 15 cycles and vid_clk stops
     - -18,000 ppm with holds of 15 cycles and stops, -100,000 ppm without holds
   * - core_clk against five vid_clk periods, fast
     - +2,000 ppm, with core_clk holds of 15 cycles and vid_clk stops
     - none from the FIFOs or the slots (run up to +500,000 ppm)

Two oscillators of plus or minus 100 ppm give an offset of at most 200 ppm either way, which the
specified relation covers ten times over. A board generator that derives core_clk from vid_clk
meets it as well. Within the specified relation no sample is lost or repeated, the latency stays
43 vid_clk cycles, and the hold allowance and the vid_clk stops of the section above hold with
the cycle that they leave for a pointer synchronizer. Jitter is allowed up to the setup
uncertainty of 2% of each period. A clock is held or stopped at either level, with no pulse
shorter than the duty cycle allows. A vid_clk stop between two core_clk holds counts toward
their 40 vid_clk cycles by its length in vid_clk periods.

The limits follow from the rates. A pair of input samples arrives every ``10 (1 + e)`` core_clk
cycles. The input FIFO (8 words) is read in any cycle in which it holds a word, and the carrier
unit takes a sample every second cycle from its queue, so neither holds back a sample at any
offset in the table. The canceller takes one pair a slot, of 10 cycles or of 9 when the next
pair is waiting, so without holds it keeps up while ``10 (1 + e) >= 9``, that is down to
``e = -0.1``. Below that its input buffer of four pairs overflows.

With holds of ``H`` cycles and gaps of ``G`` vid_clk cycles, the canceller runs only in the gaps,
at one pair in 9 cycles, and must take every pair that arrives in the hold and the gap, so
``5 G (1 + e) / 9 >= (H + 5 G (1 + e)) / (10 (1 + e))``. At ``H = 15`` and ``G = 40`` this holds
down to ``e = -0.030``.

The tighter limit is the output FIFO's margin. The latency is fixed in vid_clk cycles, and about
49 of the core_clk cycles between a sample's arrival in the core and the write of its output word
are not paced by samples (16 or 17 in the front end, 16 in the canceller, 16 in the back end,
from the unit sections). Measured in cycles of a slow core_clk, the hold that the FIFO's words
cover is therefore ``M (e) = M0 (1 + e) + 49 e``, where ``M0`` is the longest hold covered at a
ratio of exactly five, at least 16 at 43. The allowance of 15 cycles keeps one cycle of ``M`` for a
synchronizer that takes a word a cycle late. In the bench, which covers every phase of the two
clocks but not a late synchronizer, a hold of 16 cycles stands for that case:

* holds of 16 cycles 41 vid_clk cycles apart, with eight vid_clk stops, passed at -2,000 ppm
  (two seeds of the workload set, 2,456 holds each), +2,000 ppm and -5,000 ppm, and failed at
  -10,000 ppm, so the specified relation keeps the whole cycle;
* holds of 15 cycles passed to -18,000 ppm and failed at -20,000 ppm in one hold of about 420,
  at the phase that leaves the fewest words, which puts the worst-phase ``M0`` near 16.2. The
  design's limit of -18,000 ppm leaves no cycle for a late synchronizer.

A vid_clk stop needs no margin from the offset, because the words that it leaves in the output
FIFO (``L - 28`` or ``L - 29``) are counted in samples, not in cycles. When core_clk is fast,
``M`` grows and each slot of the catch-up regains more than one cycle, so the FIFOs and slots set
no limit in that direction, and core_clk's own frequency is bounded by its timing. A start at the
start level (after a soft reset of the video interface or the pipeline alone, an underflow or a
flush) sets the latency by the cycle in which the fourth word arrives, so far outside the
specified relation it can differ from 43 (by estimate 42 from about +90,000 ppm), which no run
has checked.

Beyond the limit a hold runs the output FIFO dry, as a hold longer than the allowance does at a
ratio of five. The vid side pulses output_error (IRQ_STATUS, and irq if enabled) and presents 0
until the FIFO reaches its start level again, and the output restarts at a new latency, 46 in the
run ``drift`` at -30,000 ppm. input_overflow is not set, since the input FIFO keeps draining.
Below -100,000 ppm, and with holds at the least spacing below -30,000 ppm, the canceller cannot
take every pair: its input buffer overflows and the pair that finds it full is lost, which no
flag of its own reports, but output_error follows from the underflows that the lost pairs cause,
and the latency set by the later restarts can pass 48. A reset of both the video interface and
the pipeline sets the latency of 43 again.

.. list-table:: Bench runs under a clock offset
   :header-rows: 1

   * - Offset (ppm)
     - Holds and stops
     - Run
     - Result
   * - -2,000 and +2,000
     - holds of 15 cycles and of 16 cycles, 40 vid_clk cycles apart, stops
     - ``drift``
     - every sample, latency 43, no FIFO error
   * - -10,000 and +10,000
     - holds of 15 cycles, stops
     - ``drift``
     - every sample, latency 43, no FIFO error
   * - -18,000
     - holds of 15 cycles, stops
     - ``drift``
     - every sample, latency 43, no FIFO error
   * - -30,000
     - one hold of 15 cycles, then a stop at the new latency
     - ``drift``
     - output_error and a restart at 46, then an overflow, the flush and a restart at 43 or 44
   * - -10,000 and +10,000
     - resets of each kind at their minimum length
     - ``reset_sweep``
     - latency after each restart, access in the first frame after each reset
   * - -10,000, spi_clk 100 to 400 ns at a random phase per frame
     - none
     - ``spi``
     - register writes and reads

Floorplan
---------

The RTL was frozen at commit 7340a3d, and the outline below is fixed from its netlist. A later
RTL change needs a reason from a report, a review finding or a failing test, named in its
commit.

The planned size is 58,000 logic cells at 16 taps. The plan's first estimate of about 32,000
was corrected after synthesis at the smallest tap count, for two reasons. The kit has no
flip-flop with an enable, so every register that holds its value takes a multiplexer in front
of it (8,924 registers, most of which hold for several cycles of a sample). The units already
share their multipliers and adders over the ten core cycles of a sample, which took the netlist
from 78,483 to 56,286 logic cells, and what is left is mostly held state. The block solve of the
reference round (LMS engine), built after the freeze because of review finding F-6, added 1,044
logic cells by the count with units kept apart (56,396 to 57,440), within the planned size.

Release 1.1 puts the registers that hold between samples behind clock gates (Clock gates), so
their multiplexers go. Its netlist has 48,253 logic cells with 9,028 registers and 173 clock
gates, and it is placed in the same outline.

The die is square and core-limited. Releases 1.0 to 1.3 used a core of 1,619 um (die 2,490 um),
sized at RTL freeze so that the cells of the frozen netlist after the scan swap and the seven
SRAMs filled 54% of it. Release 1.1 took 8,800 cells out and the outline stayed, so release 1.4
lays the same design out anew in a smaller die, with the same pads in the same order.

The plan for release 1.4 starts from release 1.3's layout (signoff-16). Its cells take
1,070,307 um2 (clock trees, repairs, spare and tie cells included; ``scripts/unit_area.py``),
which is 1.128 times the 948,880 um2 of its netlist at the scan masters, and the seven SRAMs take
410,504 um2. The other sizes are set as follows.

* The vertical stack is four SRAM rows of 118.78 um, 80 um between the back-to-back rows, the
  tap channel and the LMS band. By the unit count of synthesis (``make cell-count``), the
  canceller's cells without its SRAMs take 228,000 um2 and the LMS engine's 219,600 um2, 27% and
  26% of the core's cells, which is 289,000 and 279,000 um2 at the layout's scale. Over a core
  of about 1,420 um at a cell density of 0.8 they need about 255 and 245 um of rows, and with a
  40 um halo on each side the tap channel must be at least 340 um and the LMS band 330 um. The
  stack then needs 1,225 um, and height above that is shared 51 to 49 between the tap channel
  and the band, in proportion to the two units.
* The row of avg_bank0 and avg_bank1 (596.48 um each) with their halos needs 1,353 um of core
  width, which is the core's floor.
* From core to die edge the margin is 390 um a side: 140 um for the bond pads and the seal ring,
  the pads of 180 um, a channel of 40 um inside the pads, and the core ring's band of 30 um.
  Release 1.3's layout had an 80 um channel, in which the pads' signal wires ran straight in and
  the supply straps crossed. 40 um still leaves room for every pad wire to turn once.
* The pad ring needs 16 pads of 80 um and two corners of 180 um a side, a die of 1,920 um. The
  pads are spread at the largest whole pitch that the core's side allows and centred on it, so
  every supply pad faces its ring.
* Core width is a whole number of 0.48 um sites, core height of 3.78 um rows, and the die a whole
  10 um.

The placement density is set by the floorplan script to the layout's cells (1.128 times the
netlist's) over the free area, the core less the SRAMs and their 40 um halos clipped to the core,
plus 0.05. The candidates of the plan were dies of 2,320 um (the target, 64% of the free area),
2,280 um (69.5%) and 2,240 um (75%). Trial placements and global routes (outline-1 to outline-3)
started in the middle, and each closed with the overflow of release 1.1's own layout or less:
three edges at 2,280 um, six at 2,240 um and two at 2,200 um, each one or two tracks over on a
derated layer, with setup after global route of +0.86, +0.69 and +0.97 ns. The chosen outline
is the third. A smaller one is limited by the free area: at 2,200 um the layout's cells take
82% of it and the placer's bins peak at 93%, at 2,160 um they would take 88%, and the SRAM row's
floor of 2,140 um would need 93%, leaving no room for the hold repair after routing or for a
later ECO's cells. At the pads' pitch of 89 um on the shorter side, 9 um lie between pads.

The utilization ceilings follow from the placement density of 0.87, which the cells after the
clock trees and repairs must stay under in the free area of 1,309,100 um2. That allows
1,138,900 um2 of cells, so with the SRAMs the placed utilization may reach 77%. The own
utilization check counts only the cells of the synthesized netlist at their scan masters, which
read about 6 points below the placed figure, so its ceiling is 71%. Both checks also hold the
die and the core to the outline below.

.. list-table:: Outline of release 1.4 (generated by the floorplan script from the netlist of the 1.3 RTL)
   :header-rows: 1

   * - Item
     - Value
   * - die
     - 2,200 x 2,200 um, 4,840,000 um2 (22% less than release 1.3's 6,200,100 um2)
   * - core
     - (391.68, 389.34) to (1,807.68, 1,806.84) um, 1,416.0 x 1,417.5 um
   * - utilization at the start of layout
     - 67.8%
   * - tap channel, LMS band
     - 433.1 um, 427.7 um
   * - SRAM halo
     - 40 um
   * - pad pitch
     - 89 um, sixteen pads a side

hist_bank2 and hist_bank3 sit flush on the south edge of the core (MX, pins north), and
hist_bank0 and hist_bank1 face them across the tap channel (R0, pins south), where the canceller
is placed. wave_bank sits back to back with hist_bank0 and hist_bank1 (MX), and avg_bank0 and
avg_bank1 sit flush on the north edge (R0), facing the LMS band. No SRAM is turned by 90 degrees.

Power
~~~~~

The core ring is 10 um wide on TopMetal1 and TopMetal2, with straps 4 um wide at a pitch of
75.6 um on both layers. The cells' Metal1 rails reach the straps through via stacks. Each SRAM
has Metal5 straps 2 um wide at a pitch of 10 um across its Metal4 supply pins, joined to
TopMetal1, and VDDARRAY is tied to VDD. Only the twelve core supply pads feed the ring, each
through a strap of 20 um on its own top layer. The pad cells and bond pads join their own
TopMetal1 and TopMetal2 through TopVia2 arrays of their own. Where a strap or a pad pin gives the
grid generator both top layers of one supply over a pad, it adds an array there as well, offset
from the cell's, and the two together break the kit's TopVia2 width and spacing (TV2.a, TV2.b);
the flow removes every supply via that lies inside a pad cell or bond pad (``flow/pad_vias.tcl``),
18 in this layout. Releases 1.4 to 1.6 held them.

Release 1.4 keeps the grid as it is in the smaller core: the same ring, strap widths and pitch,
which give 18 or 19 straps a net on each top layer over the core of 1,416 um (about 21 in the
core of 1,619 um), fed from the same twelve core supply pads through straps across the pad
channel of 40 um. The straps carry about 1.15 times the current each over lengths shorter by
about the same ratio. The sign-off's IR check found a worst static drop of 0.30% of a rail on the
workload (3% allowed; 0.31% before release 1.7 took the via arrays over the pads out), and the own current density check a worst ratio of 0.419 of the
technology LEF's limit (Metal1 on VSS).

ECO and spare cells
~~~~~~~~~~~~~~~~~~~

Release 1.4 is laid out anew from synthesis of the 1.3 RTL, so the ECO stages of releases 1.2
and 1.3 below left the flow, and each of those releases is rebuilt from its own commit. Their
tools stay for a later change on 1.4's layout: the patch found by query, the spare groups, the
route of the changed nets with every other wire held and its splice, the ECO report and the
spare cell list. In release 1.4 scan_en's hold at the scan flops and gates is repaired by the
flow with the rest of the shift mode (the clock tree stage built a delay of five delay cells and
a buffer at the tree's root, about 3.4 ns at the slow corner and 1.25 ns at the fast corner), so
no spare cell serves as a delay.

Release 1.2 was made on the routed layout of release 1.1, as a released block is fixed. The
layout is built from release 1.1's synthesized netlist (synthesis of commit 4c21e52, kept in the
flow as the base netlist) through its hold ECO, which gives 1.1's routed database, and a
function ECO stage then changes it. No cell of the base moves, turns or changes its cell, and
only fill cells are taken out, where new cells go.

The function patch gates the LMS engine's held offer (LMS engine, Update bus). It adds a mux2
that selects the offer's enable (register file cfg_burst_lms_enable or cfg_ref_lms_enable by the
engine's offered_ref) and an and2 of that enable with the engine's upd_valid register, and moves
every load of upd_valid to the and2's output except two: the cone of the LMS clock gate's enable,
which must see the held offer so that the clock runs until the register clears, and the scan
data input of the next register of its chain. The patch finds these registers and loads by name
and by tracing each load's cone, and fails if a load reaches both the clock gate's enable and
another end. The same script patches the base netlist (the logical ECO, which the equivalence
check proves against the RTL) and the routed database.

In the routed database each new cell takes the nearest run of fill sites to its place that is wide
enough: the patch's cells beside upd_valid, each spare cell beside its group's grid point. Only
the fill cells under it are taken out. The nets whose pins changed lose their wires and are
routed again by incremental global and detailed routing, the antenna check and repair follow, and
the gaps are filled again. The detailed router may also reroute neighbouring nets whose pins did
not change, to clear its own violations, and the ECO report lists them.

Spare cells give a later fix a metal-only path. They stand in groups on a grid of 9 by 9 points
over the core, at the centre of each of its 81 equal tiles. A point inside a memory or its
placement halo of 40 um takes no group, which left 61 groups in the core of releases 1.2 and 1.3
and leaves 47 in the smaller core of release 1.4, where the SRAMs and their halos cover a larger
share. The grid is kept at 9 by 9 so that a group stays within about 110 um of any cell (half a
tile's diagonal in 1.4's core of 1,416 um), a reach that one spare net can cover with margin. Each group holds the cells below, with every input
tied low through tie cells of at most eight loads each, for the kit's fanout limit of 8, and every
output open. The spare cells are named ``spare_<row>_<column>_<kind>_<n>`` and are marked
dont_touch in the database. No spare flip-flop is placed, because every register must be in a
scan chain and in the reset check, and a spare one would change both.

.. list-table:: One spare group
   :header-rows: 1

   * - Cell
     - Count
     - Use in a fix
   * - sg13g2_nand2_1
     - 2
     - gating and decoding terms
   * - sg13g2_nor2_1
     - 1
     - gating terms
   * - sg13g2_and2_1
     - 1
     - an enable after a register, as in the patch of release 1.2
   * - sg13g2_a21oi_1
     - 1
     - an AND-OR term with inversion
   * - sg13g2_inv_1
     - 2
     - polarity
   * - sg13g2_buf_1
     - 1
     - a delay or a split of a load
   * - sg13g2_mux2_1
     - 1
     - a select between two sources, as in the patch of release 1.2
   * - sg13g2_tielo
     - 3
     - the inputs' ties

The 61 groups of releases 1.2 and 1.3 held 549 logic cells, 1.14% of the 48,253 logic cells of
release 1.1, and 183 tie cells. In release 1.4 the 47 groups hold 423 logic cells and 141 tie
cells, and are placed with the design: each group's cells start at its grid point after the clock
tree stage's repairs, and the legalizer spreads them over the nearest free sites (at most 21.5 um
from the point), so their tie nets are routed with every other net. A metal-only fix disconnects the chosen cells' inputs from their tie net and routes them
and the output to the cells that it changes. The spare cell list with each cell's place is a
generated table of the hand-off.

Release 1.3 moves the test enable (SCE) of the 173 clock gates from test_mode to scan_en as a
metal-only ECO on release 1.2's routed layout (flow variant scan). No cell is added, removed,
moved, turned or resized, fill and spare cells included. The patch finds the gates by their
cell, sg13g2_slgcp_1, and stops unless every SCE is fed from pad_test_mode through buffers and an
even number of inverters. Each SCE then joins the nearest net of the scan_en tree that has
scan_en's own polarity and room for one more load under the limits of the slow corner below,
taking pairs of gate and net from the shortest distance up. A gate that no net can take shares
the sg13g2_buf_1 of the nearest spare group, whose input leaves its tie net for a scan_en net.
The repeaters of the test_mode tree that lose loads stay where they are, with their inputs
connected.

.. list-table:: Load limits of a scan_en net after the ECO (Liberty, slow corner)
   :header-rows: 1

   * - Limit
     - Value
   * - fanout
     - 8
   * - transition
     - 2.5074 ns
   * - capacitance
     - 0.3 pF

scan_en changes up to 20 ns after a scan_clk edge, and as early as the edge itself, while scan_clk
reaches the scan flops about 4 ns after its pad at the slow corner, through its multiplexer and
tree. In release 1.2 scan_en reached many scan flops earlier than that, down to 0.48 ns at the
flop on the pad's own net, so a change at the edge broke hold at most of them (untimed then,
since both modes hold scan_en constant). The same ECO therefore puts a delay at the root of the
scan_en tree, made of the spare cells of seven groups near the tree's root (spare_0_7, 1_7, 1_6,
2_6, 2_5, 1_5 and 1_4): in each, the two inverters, the NOR and the AND-OR-invert gate as two
inverter pairs with their other inputs on the tie nets, then the buffer and the mux with its
select low. The chain gives about 4.8 ns at the slow corner and 1.8 ns at the fast corner. The
falling-edge MISO register, whose setup at half a period would not allow that delay, takes its
SCE from the pad's net ahead of the chain.

.. list-table:: scan_en at the test enables of the trial build of the ECO (ns)
   :header-rows: 1

   * - Pins
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - 9,028 scan flops
     - +6.226
     - +4.848
     - +1.906
     - +0.544
   * - 173 clock gates
     - +20.877
     - +26.003
     - +2.570
     - +0.747

Only the nets whose pins changed are routed again. The ECO stage writes the patched layout as
DEF, and a second router session reads it with every other net's wires as special wiring, which
the routers keep as they are, routes the changed nets and returns their wiring. A spare output
that gains a net had none before, and neighbours' wires may cover it, so the nets with wires on
Metal1, Via1 or Metal2 within 0.5 um of such a pin are routed again as well. The metal layers
that the old and new wires of those nets use are filled again in the GDS, and release 1.2's fill
stays on every other layer.

Release 1.5 gates the four scan_out pads by test_mode (Test mode and scan) as a metal-only ECO
on release 1.4's routed layout (flow variant eco15). The base is rebuilt from the committed files
with the stitch's scan_out gate off, and its final DEF must have the digest of signoff-19's
(``make base-check``). For each chain in turn the stage takes the and2 of the free spare group
with the shortest path from the driver of the pad's net, through the and2, to the pad, and skips
the groups that an earlier chain took. Of equal paths it takes the and2 nearest to the pad, so
that the net's own driver, which the layout sized for the wire, keeps the longer part. The stage
stops if the path through the and2 is more than 315 um longer than the direct one. The and2 takes
the chain's net on A and drives the pad from X. Its B input takes test_mode through the buffer
of the free spare group nearest to the four gates, because on the pad's own core net the four
gates brought that net to 0.32 pF, over the 0.3 pF limit above. test_mode is high in test mode,
so no inverter is needed. Routing, splice, fill and checks are those of release 1.3.

.. list-table:: Spare cells of the scan_out ECO (eco-scanout-1)
   :header-rows: 1

   * - Pin
     - Driver of the pad's net in release 1.4
     - Spare cell
     - Direct path (um)
     - Path through the cell (um)
   * - scan_out[0]
     - load_slew9538, after u_input_fifo.u_rd_gray_sync.sync_stage2[3]
     - spare_1_5_and2_0
     - 815.8
     - 815.8
   * - scan_out[1]
     - load_slew9537, after u_core_alive_sync.sync_stage2
     - spare_1_6_and2_0
     - 906.9
     - 906.9
   * - scan_out[2]
     - u_remixer.carrier[10]
     - spare_1_7_and2_0
     - 365.5
     - 410.2
   * - scan_out[3]
     - rebuffer11582, after u_video_output.vout_data[0]
     - spare_0_8_and2_0
     - 331.7
     - 331.7
   * - test_mode to the four B inputs
     - pad_test_mode
     - spare_1_7_buf_0
     - -
     - 110.1 from the gates' centre

Release 1.6 mends two register windows (LMS section, Register-port windows; Canceller, Register
port) as a metal-only function ECO on release 1.5's routed layout (flow variant eco16). Release
1.5's layout is rebuilt as above, and its final DEF and GDS must have the digests of
signoff-21's. Release 1.4's layout is rebuilt from release 1.4's RTL, which the flow takes from
the present RTL with the two changed files as they were in a8159cf (``flow/base/rtl``). Each
function patch finds its point by query on the database, adds its new cells as ``eco_cells`` with
one cell of each master, as the patch of release 1.2 does, and the stage then makes those cells
in the nearest spare group by the rules of the rehearsal below, before the changed nets are
routed. The same patches applied to release 1.4's synthesized netlist must give a netlist
equivalent to the RTL (``make eco-logical``), and so must the routed netlist.

.. list-table:: Function patches of release 1.6 (eco-function-1)
   :header-rows: 1

   * - Patch
     - Point found
     - Change
     - Spare cell
   * - average bank address
     - the or2 of capture_read and capture_write, whose loads select the capture's address for
       both average banks
     - the two loads that reach the banks' address pins move to a mux2 that passes
       capture_write alone while capture_probe is high; the averager's clock enable keeps the or2
     - spare_6_5_mux2_0, 127.6 um from the patch's pins
   * - coefficient read
     - the nor2 of stage[0] and stage[1] in the canceller
     - the load whose cone ends only at coef_ack and the read data's clock gate moves to an
       inverter of stage[1]; the coefficient changes keep the nor2
     - spare_5_1_inv_0, 221.4 um from the patch's pins

Release 1.7 changes no cell and no signal wire. On release 1.6's final database (flow variant
eco17), whose DEF and GDS must have signoff-22's digests, it takes out the grid generator's via
arrays over the pad cells and bond pads (Power), and it fills Metal1 to Metal5 again with squares
of 4.5 um and 1 um only, on Metal2 at the kit's smallest fill spacing of 0.42 um so that every
800 um window holds the kit's 25%, keeping release 1.6's Activ, GatPoly, TopMetal1 and TopMetal2
fill. The
fill of releases 1.4 to 1.6 also had squares of 0.6 um and, on Metal2 and Metal4, bars of
0.3 um, narrower than the kit's 1 um minimum for fill (M1Fil.a1 to M5Fil.a1); the flow draws
them only to rebuild those releases for the digest checks.

A metal-only fix on release 1.4's layout is rehearsed with the function patch of release 1.2 (flow
variant rehearsal). The patch runs as above, and its two new cells are then made as the and2 and
mux2 of one spare group. That group is the one nearest to the pins that the new cells connect,
by the mean Manhattan distance of its two cells. The stage stops if that group lies more than
315 um away (two pitches of the spare grid of the 1,416 um core) or if one of its two cells has
an input off its tie net or a connected output. It never takes a farther group instead, so that
a spare used by an earlier fix is seen. The chosen cells' inputs leave their tie nets and the
new cells are taken out again, so no cell is added. Routing, splice, fill and checks are those of
release 1.3.

In the routed layout the placement's repair may put a buffer after upd_valid that feeds both the
LMS clock gate's cone and other loads (rebuffer10124 in release 1.4). The patch then sorts that
buffer's loads in its place and leaves the buffer where it is.

Latency
~~~~~~~

The latency is counted as the interface document defines it (Clock requirements), from the
edge that samples a code to the edge that loads the output code centred on it.

.. list-table:: Pad-to-pad latency in vid_clk cycles (bench run workload)
   :header-rows: 1

   * - Stage
     - Cycles
   * - capture register, input FIFO, sync separator look-ahead
     - about 5
   * - mixer and decimator
     - 12
   * - canceller
     - about 4
   * - interpolator, remixer and Hilbert transformer
     - 17
   * - output FIFO start level, synchronizer, output register
     - about 5
   * - total, measured
     - 43, against 48


Unit sections
-------------

.. include:: units/front_end.rst
.. include:: units/canceller.rst
.. include:: units/lms.rst
.. include:: units/back_end.rst
.. include:: units/control.rst
.. include:: units/test_signals.rst
