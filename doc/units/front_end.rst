Front end
~~~~~~~~~

The front end takes the ADC codes at the west pads into the core_clk domain, finds line and field
timing, mixes the video to complex baseband with the burst-locked NCO and halves the rate. It
consists of four units, each a module of the same name: ``video_input``, ``sync_separator``,
``carrier_nco`` and ``decimator``. The sine and cosine table is the module ``carrier_table``,
which the remixer instantiates as well. The bit-exact model of the sync separator, the carrier
unit and the decimator is in ``model/front_end.py`` (classes ``SyncSeparator``, ``CarrierNco``
and ``Decimator``).

Each unit keeps exactly one output sample for each input sample (two for the decimator). The
video input and the sync separator take a sample in any cycle in which their input valid is
high, including consecutive cycles. The carrier unit queues samples that come faster than one
in two cycles, and the decimator needs an idle cycle between samples, as their sections describe.

Video input
^^^^^^^^^^^

``adc_data`` is captured on the rising edge of vid_clk by a register placed at the pads. The
captured code is written into an asynchronous FIFO of 8 words of 10 bits on the next vid_clk
edge, one word every vid_clk cycle. On the core_clk side the FIFO is read whenever it is not
empty, and the word leaves as ``in_sample`` with ``in_valid`` two register stages later. The
latency from the capturing vid_clk edge to ``in_valid`` is one vid_clk cycle plus four to five
core_clk cycles. The FIFO holds one or two words in steady operation.

Writes start when the core side has left its reset, as seen through a synchronizer on vid_clk,
so no sample captured during a core-side reset enters the FIFO. The write enable is also
synchronized back into core_clk, and a word read while it is low is dropped. The enable is
checked one cycle after the read, because it crosses in its own synchronizer beside the write
pointer.

A write that finds the FIFO full starts an overflow. The first full write of each overflow
toggles a flag in the vid_clk domain, which is synchronized into core_clk, and each change gives
a one-cycle pulse on ``event_overflow``. The FIFO can only fill if core_clk stops or runs slower
than vid_clk.

``clamp_gate`` from the sync separator is a core_clk register output. It passes a two-flop
synchronizer on vid_clk and then the ``adc_clamp`` output register, so ``adc_clamp`` follows
``clamp_gate`` two to three vid_clk edges later.

.. list-table:: Video input during reset
   :header-rows: 1

   * - Reset
     - Behaviour
   * - vid_clk side (``vid_rst_n``)
     - capture register, write side of the FIFO, overflow flag and ``adc_clamp`` cleared
   * - core_clk side (``core_rst_n``)
     - read side of the FIFO, ``in_valid`` and ``event_overflow`` cleared; writes stop within
       three vid_clk cycles

The clock and reset unit asserts both video resets together and releases each in its own
domain. After such a reset the first sample that reaches ``in_valid`` was captured after both
resets ended, in either order of release. A reset of one side alone, which the clock and reset
unit does not produce, leaves the two FIFO pointers apart. The words between them are read and
dropped, and one ``event_overflow`` pulse can follow. A core-side reset alone must last at
least four vid_clk cycles (20 core_clk cycles) for the write side to stop.

Sync separator
^^^^^^^^^^^^^^

The sync separator works on the raw codes. A sample is low when its code is below
``cfg_sync_threshold`` (reset value 128, half way between sync tip and blanking). A leading
edge is the first sample of a low run that lasts at least 48 samples (1.8 us) and starts at
least 16 samples after the end of the previous run of that length. The edge is recognized at
the 48th low sample of the run. Shorter runs are ignored, and they do not count as the end of a
gap either, because legal video crosses the threshold inside the picture: the chroma of the 75%
blue and red bars reaches code 100 and crosses it every subcarrier cycle, and an echo of such a
line can carry the crossings into the front porch. Every sync pulse is longer than 48 samples
(the equalizing pulse, the shortest, is 62). The unit delays the samples by two (``ss_sample``
at output ``n`` is ``in_sample`` ``n - 2``).

Line timing comes from a flywheel counter of the output position in the line, which wraps after
``L`` samples (1,716 NTSC, 1,728 PAL, by ``cfg_pal``). The window of a line is the nine input
samples from four before to four after the predicted line start. An echo of the picture that
overlaps the sync edge moves its threshold crossing. With the two echoes of the windows vector
set (gains 0.22 and 0.18) successive edges move by up to five samples against the flywheel in
the model, which a window of two samples either side does not hold. A leading edge realigns the
flywheel when it falls in the window, and while hunting (not locked and no line yet confirmed)
also outside it. Equalizing pulses, serrations and edges at other places are ignored once a
line has been confirmed, so an edge away from the predicted line start never restarts the line
count. The realignment takes effect when the edge is recognized. The flywheel position of the
output sample then in hand is set to 45 or 46, the value that it has if the line started at the
edge, so line_start is always placed by the flywheel. An edge up to four samples off the
prediction makes that line up to four samples longer or shorter. A source whose lines are up to
three samples longer or up to four shorter than the standard's stays locked. Lines four samples
longer stay locked only with their sync edges on even samples, and lines five samples off either
way never lock (sync separator model, docs-16).

Line starts are placed on even sample indices only, counting from 0 at the first output sample
after the pipeline reset. This keeps every line an even number of samples long, so the
decimator's pairs and the remixer's phase pairing never slip. A realigning edge on an even index
is placed at position 0. An edge on an odd index is placed at position 1, so the sample before
it, which lies next to the 50% crossing on the other side, is the line start.

A line with no leading edge in its window is a miss, decided at the output sample of flywheel
position 50. A line is confirmed when its realigning
edge lay in the window and the pulse that it started ended after 96 to 191 low samples (a
horizontal sync pulse is 127). The locking rules are:

.. list-table:: Line lock
   :header-rows: 1

   * - State
     - Event
     - Action
   * - hunting
     - confirmed line
     - count up, line lock at 4 confirmed lines
   * - hunting
     - miss
     - count cleared, the next leading edge realigns
   * - line locked
     - miss
     - line lock lost after 4 consecutive misses
   * - line locked
     - edge in the window
     - miss count cleared

Vertical sync is found from broad pulses. A broad pulse is a low run that reaches 256 samples
and starts on a half-line boundary of the flywheel: the output position at its first low sample
lies within 10 samples before to 6 samples after position ``L - 2`` or ``L / 2 - 2``, the values
for a run that starts exactly at a line start or a half line. A long low run elsewhere in the
line is ignored. It is formed where an echo of the picture falls below the threshold next to a
sync pulse, and it must neither start a field nor hold off the real one.

The first broad pulse of a field is one with no other broad pulse in the four preceding line
starts. It starts a field unless the field length is known and the line counter is more than
two lines short of it. The field length is the line count at the previous accepted field start.
It becomes known at the second field start after line lock is gained, and is forgotten when
line lock is lost. Before that, any first broad pulse starts a field. A field start that is
refused leaves the line count running, so the next vertical sync is accepted. When a field
start is accepted, the line counter is set to 0 and the field bit is set from the flywheel
position at the start of the pulse. A pulse that starts in the first or last quarter
of the line (position at or above 1,280 or below 512) starts at a line start and gives field 0,
and one that starts near the middle gives field 1.

In field 0, line 0 is the line in which the first broad pulse starts. In field 1 the line
counter is set to 1,023 when the pulse is recognized, and line 0 is the first full line that
starts after the pulse start, half a line later. A line of the picture therefore has the same
number in both fields, as broadcast practice places the test lines (NTSC lines 19 and 282 carry
the same test line), and ``cfg_ref_line`` selects the same line in both. The line counter counts
line starts from line 0 and stops at 1,023. No number of lines per field is assumed.

``sync_locked`` is high when the flywheel is line locked and a field start has been found since
line lock was gained. Losing line lock clears it, and ``event_lock_lost`` pulses for one cycle
when it falls. A reset that clears the lock gives no pulse.

The tags of an output sample are computed from its flywheel position ``p``, its line number
and the lock state after that sample:

.. list-table:: Sync separator tags
   :header-rows: 1

   * - Tag
     - Set on the output sample when
   * - line_start
     - ``p = 0``, also before lock
   * - hs
     - sync_locked and ``p`` in 0 to 126
   * - vs
     - sync_locked, and line 0 to 2 or the half line of field 1 before its line 0. It rises at the
       sample that leaves as the first broad pulse is recognized (253 samples after its
       leading edge) in both fields
   * - field
     - sync_locked and field bit set
   * - burst
     - sync_locked, line confirmed by a sync pulse of 96 to 191 samples, and ``p`` in 152 to 202
       (NTSC) or 160 to 203 (PAL)
   * - ref
     - sync_locked and line number equal to ``cfg_ref_line``
   * - vswitch
     - sync_locked, and in PAL a toggle that changes at every line_start, in NTSC always
   * - locked
     - ``sync_locked``

The burst gates cover only the flat part of the burst as it reaches the canceller output. The
burst's 50% points lie at positions 143 and 211 (NTSC) or 151 and 212 (PAL), from the standards'
burst start (5.3 us and 5.6 us after the 50% point of sync) and length (9 and 10 subcarrier
cycles). Each gate starts 9 samples after the first and ends 8 or 9 samples before the second,
which leaves out the envelope's edge (7 samples either side of its 50% point for a 300 ns rise)
and the decimator's spread. On the edges ``y`` falls to half of ``P``, and a gate that includes
them pulls the near taps away from zero on a clean signal. The gates hold 25 (NTSC) and 22 (PAL)
decimated samples. ``clamp_gate`` is high for positions 220 to
275 on lines confirmed by a normal sync pulse while locked, which lies in the back porch after
the burst in both standards. In field 0 the line number changes at the field start in the middle
of line 0, so ``cfg_ref_line`` must be 1 or more for the reference line to be whole.

The pipeline takes three core_clk cycles from ``in_valid`` to ``ss_valid``. A pipeline reset
clears the flywheel to position 0, the line counter to 1,023, the lock state and the field
length, the sample delay
(two output samples of code 0 follow a reset) and ``clamp_gate``. ``ss_valid`` stays low during
the reset.

Test signal levels
^^^^^^^^^^^^^^^^^^

The test signals use these levels and timings, in ADC codes and samples at 27 MS/s from the
line's 50% point.

.. list-table:: Test signal levels
   :header-rows: 1

   * - Item
     - NTSC
     - PAL
   * - sync tip
     - 16
     - 16
   * - blanking and black
     - 240
     - 240
   * - white
     - 800
     - 800
   * - burst amplitude about blanking
     - 112
     - 112
   * - horizontal sync
     - 127
     - 127
   * - equalizing pulse
     - 62
     - 63
   * - broad pulse
     - 731
     - 737
   * - burst start and length
     - 143, 68 samples (9 cycles)
     - 151, 61 samples (10 cycles)
   * - lines with broad pulses, field 0
     - 0 to 2, pulses at 0 and 858
     - 0, 1 and the first half of 2
   * - lines with broad pulses, field 1
     - second half of 0, 1, 2, first half of 3
     - second half of 0, 1, 2

Equalizing pulses come at every half line before and after the broad pulses, as the standards
give them (six and six in NTSC, five and five in PAL). The burst is present on every line that
begins with a horizontal sync pulse, and its level sits on blanking.

Carrier NCO and mixer
^^^^^^^^^^^^^^^^^^^^^

The NCO is a 32-bit accumulator ``acc``. Input sample ``n`` uses ``theta = acc[31:22]`` and the
accumulator then advances by ``cfg_nco_freq + freq_adj`` (plus the proportional term at a loop
update). The nominal values of ``cfg_nco_freq`` are 0x21F07C1F (NTSC) and 0x2A098ACB (PAL).
``freq_adj`` is 24 bits, signed, and saturates.

The table has 256 entries of 11 bits for the first quarter of a cycle, offset by half a step,
``S[k] = round(2047 * sin(2*pi*(k + 0.5) / 1024))``. With ``theta = 256*u + k``,
``sin theta`` is ``S[k]``, ``S[255 - k]``, ``-S[k]`` and ``-S[255 - k]`` for ``u`` = 0 to 3, and
``cos theta = sin(theta + 256)``. Values are 12 bits, signed, amplitude 2047. The combinational
module ``carrier_sine`` (``angle[9:0]`` in, ``value[11:0]`` out) holds one such lookup. The
module ``carrier_table`` (``theta[9:0]`` in, ``cos_value[11:0]`` and ``sin_value[11:0]`` out)
gives both at once for the remixer. Both are generated from the model by
``tests/unit/front_end/make_carrier_table.py`` and must be placed between registers.

The mixer computes, with ``d = a - cfg_blank_level`` (11 bits, signed),

``mx_i = (d * cos theta + 32) >> 6`` and ``mx_q = (-(d * sin theta) + 32) >> 6``

which is the specification's rounding. ``cfg_blank_level`` (reset value 240) is the blanking
code that the clamp sets at the ADC. Blanking then mixes to zero, and the burst gate holds the
burst alone. ``|d|`` is at most 1,023, so the result is at most 32,720 in magnitude and needs no
saturation for any code or level. ``mx_phase`` is the sample's ``theta`` and ``mx_tags``
are ``ss_tags`` with bit 6 replaced by the corrected V switch (below).

One multiplier and one sine lookup serve both products. Since ``-sin theta = sin(theta + 512)``
exactly in this table, the lookup takes ``theta + 256`` in the first cycle of a sample and
``theta + 512`` in the second, from a register that is loaded ahead of each lookup. The
multiplier splits the carrier value into two halves of six bits with a partial product each, and
adds them with the rounding constant in the next cycle, so ``mx_q`` is bits 21 to 6 of that sum.
A sample starts when it arrives, and the loop update, ``ref_quadrant`` and the V switch
correction act at the start. The accumulator advances in the following cycle, in which no
other sample can start.

.. list-table:: Mixer schedule for a sample that starts in cycle t
   :header-rows: 1

   * - Cycle
     - Work
   * - t
     - lookup of ``theta + 256``, ``d`` formed
   * - t + 1
     - partial products of ``d * cos theta``, lookup of ``theta + 512``, accumulator advanced,
       no start allowed
   * - t + 2
     - sum of the first product, partial products of ``-d * sin theta``
   * - t + 3
     - sum of the second product, ``mx_i`` taken from the first
   * - t + 4
     - ``mx_valid`` with both parts, tags and phase

A sample that arrives while the previous one is in its first cycle, or while others wait, waits
in a queue of five samples and starts as soon as the mixer is free. The queue takes the burst
that the input FIFO delivers when core_clk resumes after a stop (its eight words and those
written while they are read), up to eleven samples in consecutive cycles. A sample that finds
the queue full would be lost, which an assertion reports. ``mx_valid`` is never high in two
consecutive cycles. The mixer takes four core_clk cycles from ``ss_valid`` to ``mx_valid`` for
a sample that does not wait. ``mx_i``, ``mx_q``, ``mx_tags`` and ``mx_phase`` are valid only in
the ``mx_valid`` cycle.

Carrier loop
^^^^^^^^^^^^

The phase detector works on the canceller output. For each ``y`` sample with the burst tag, the
unit accumulates ``E = y * conj(P_L)``, with ``P = (cfg_burst_i, cfg_burst_q)`` and ``P_L = P``
when ``y_tags[6]`` is set and ``conj(P)`` otherwise. The burst of a line is complete at the first
``y`` sample without the burst tag. ``E`` is then kept for the loop and a new burst starts from
zero.

Because ``P_L`` is the same for every sample of a burst, the unit sums ``y_i`` and ``y_q`` over
the burst in two registers of 22 bits, and forms ``E`` from the two sums once the burst is
complete:

``Re E = Si * Pi + s * Sq * Pq`` and ``Im E = Sq * Pi - s * Si * Pq``

with ``s = +1`` when ``y_tags[6]`` is set and ``-1`` otherwise. This equals the model's 40-bit
sum of products for bursts of up to 64 samples, and the burst gate holds at most 26. The V switch
tag must not change within a burst, which an assertion checks. The sync separator changes it only
at line starts, and the burst tag requires lock.

At the next line_start at its own input (``ss_tags[0]``), a kept ``E`` is used once:

* ``e`` is six times the imaginary part of ``E``, saturated to 32 bits,
* ``freq_adj`` becomes ``sat24(freq_adj + (e >> cfg_ki_shift))``,
* the accumulator step of that sample gets ``e >> cfg_kp_shift`` added once (modulo ``2**32``),

with arithmetic shifts. The theta of the line_start sample itself is not changed. In the model,
``CarrierNco.push_y`` handles ``y`` samples and ``CarrierNco.push`` applies the update at a
line_start with the ``E`` kept before it. While ``cfg_nco_enable`` is low, ``freq_adj`` is held
at 0 and no proportional term is added. The lock detector and the V switch correction still run.

A sequencer forms the loop terms after each completed burst on one 40-bit adder and register.
The products are built one bit of ``P`` a cycle, most significant bit first, with the real and
imaginary parts' two products interleaved.

.. list-table:: Loop sequencer steps after a completed burst
   :header-rows: 1

   * - Step
     - Work
   * - 0 to 31
     - real part of ``E``
   * - 32 to 63
     - imaginary part of ``E``, lock test of the real part, PAL scaling of the real part
   * - 64, 65
     - three times the imaginary part, then ``e``, PAL scaling of the imaginary part
   * - 66
     - lock test of ``e``
   * - 96 to 127
     - ``e`` shifted right one bit a step, both loop terms taken at their shift counts
   * - 128 to 143
     - PAL dot product of ``Es`` with the previous ``Es``
   * - 144
     - PAL V switch decision
   * - 145, 146
     - accumulator step of the update, ``cfg_nco_freq`` plus the proportional term plus the new
       ``freq_adj``

The integral term is held clamped to 25 bits, which gives the same saturated ``freq_adj``. The
loop terms are ready 147 core_clk cycles after the burst is complete. A burst completed later
than that before a line_start waits for the following line_start. The burst ends about 1,500
samples before the next line_start, so this never happens while locked. No burst sample may
arrive while the sequencer runs (an assertion checks it), which the sync separator's gate, one
burst per line, ensures. The sequencer reads the gains and ``cfg_nco_freq`` while it runs, so
a change of them after a burst has been processed reaches the loop update of the next burst.
The step between updates follows ``cfg_nco_freq`` one cycle after a change. ``y`` samples may
come in consecutive cycles.

With ``N`` burst samples at 13.5 MS/s (25 NTSC, 22 PAL) and a burst of magnitude ``B`` at the
canceller output, ``e`` is ``6 * N * |P| * B`` times the phase error in radians. One radian is
``2**32 / (2*pi)`` accumulator units, so at ``B = |P| = 1,792`` the proportional gain is
``0.70 / 2**kp_shift`` per line in NTSC (0.62 in PAL), and the integral gain is ``L`` times
``0.70 / 2**ki_shift``. The factor 6 keeps these gains within 10% of those of the earlier full
burst gate at twice the burst level (0.64 and 0.58), so the loop's bandwidth in time is kept.
The reset values ``kp_shift = 2`` and ``ki_shift = 17`` give a natural frequency of 0.096 rad per
line (240 Hz in NTSC), damping 0.92 and a time constant of about 11 lines. They were chosen with ``tests/unit/front_end/loop_gains.py``, which runs the chip
model on six clean fields of the test signals with the LMS off. The table below is from that
script at the former mixer scale ``2**-5`` and the former full burst gate, and has not been
rerun for the present loop:

.. list-table:: Carrier lock in the chip model (loop_gains.py)
   :header-rows: 1

   * - Standard
     - ``kp_shift``, ``ki_shift``
     - ``nco_locked`` first set
     - Losses
     - Set at the end (line 123 NTSC, 111 PAL)
   * - NTSC
     - 2, 17
     - line 96
     - 0
     - yes
   * - NTSC
     - 4, 21
     - line 98
     - 1
     - no
   * - PAL
     - 2, 17
     - line 52
     - 1
     - yes
   * - PAL
     - 4, 21
     - line 90
     - 0
     - yes

The loop was not run with an echo or with the burst LMS for this choice. The burst LMS shares the error at the canceller output, so the correct taps are
a zero of both loops. Its time constant must be at least ten times the carrier loop's at the
settings used, so that the NCO takes out a phase error before the taps can rotate the burst.

A reset clears the accumulator, ``freq_adj``, the queue, the burst sums and the sequencer, so a
burst in progress is dropped and no loop update is pending afterwards.

``nco_locked`` is set after 8 consecutive loop updates with ``|e|`` below ``2**25`` (4.0 degrees
in NTSC and 4.5 degrees in PAL at nominal burst) and the real part of ``E`` above ``2**24`` (a
burst of at least 21% of nominal in phase with ``P_L`` in NTSC, 24% in PAL). An update that fails either test clears it.

``ref_quadrant`` is ``theta[9:8]`` of the input sample that carries both line_start and ref.

PAL V switch correction
^^^^^^^^^^^^^^^^^^^^^^^

The sync separator's V switch toggle has an arbitrary phase. In PAL the carrier unit compares
the ``E`` of successive completed bursts. With the correct phase every burst gives the same
``E``. With the wrong phase the bursts alternate between ``P**2`` and ``conj(P)**2`` against
the reference, 180 degrees apart for a burst phasor at 45 degrees. Each kept ``E`` is shifted
right by 20 and saturated to 8 bits per part (``Es``). A nominal PAL burst gives ``|Es|`` of
about 67, so the test below needs a burst of at least half the nominal level. If the dot product of ``Es`` with the
previous ``Es`` is below -1,024 for two completions in a row, a correction bit is inverted at
the next line_start at the input, and no ``Es`` is kept, so the next completed burst only stores
its own. The decision is taken at
step 144 of the loop sequencer. ``mx_tags[6]`` is
``ss_tags[6]`` exclusive-or the correction bit while locked, and 0 before lock. In NTSC the
correction bit stays 0. ``P`` must lie between 22.5 and 67.5 degrees from the real axis in PAL,
for example (1267, 1267).

Decimator
^^^^^^^^^

The decimator is a 23-tap halfband low-pass on I and on Q. Only the centre and the odd offsets
from it are non-zero. The coefficients, at a scale of ``2**15``, are:

.. list-table:: Halfband coefficients
   :header-rows: 1

   * - Offset from centre
     - 0
     - 1
     - 3
     - 5
     - 7
     - 9
     - 11
   * - Coefficient
     - 16384
     - 10240
     - -2925
     - 1275
     - -545
     - 196
     - -49

They come from an equiripple design on the passband from 0 to 4.5 MHz with the DC gain trimmed
to exactly 1 (``tests/unit/front_end/halfband_design.py``). The passband ripple is within
0.00067 (0.006 dB) and the stopband from 9.0 MHz is 63.5 dB down.

Input samples are taken in pairs. The line_start sample is the first of a pair, and an odd
first sample left before a line_start is dropped. For the pair ``(c, c + 1)`` the output is

``dc = sat16((16384 * x[c] + sum_k h_k * (x[c - k] + x[c + k]) + 2**14) >> 15)``

for ``k`` = 1, 3, ... 11. It is computed when input ``c + 11`` arrives, so the group delay is
11 input samples. The output tags are those of ``c + 1`` with line_start set if either sample
had it. The history before the first sample after a reset is zero, so the first output belongs
to the pair of input samples 0 and 1. Since the sync separator keeps every line even, decimated
sample ``m`` always belongs to input samples ``2m`` and ``2m + 1``.

The history holds I and Q interleaved in one shift register of 45 words of 16 bits. I enters in
the ``mx_valid`` cycle and Q in the next, so after either shift the even words hold one part,
word ``2j`` being input ``n - j``. One filter over the even words and word 22 serves both parts.
``mx_valid`` must not be high in two consecutive cycles (an assertion checks it), which the
mixer ensures.

.. list-table:: Decimator schedule when input c + 11 arrives in cycle u
   :header-rows: 1

   * - Cycle
     - Work
   * - u
     - I of the input shifted in
   * - u + 1
     - pre-adds of the pairs over I, Q of the input shifted in
   * - u + 2
     - weighted sum over I, pre-adds over Q
   * - u + 3
     - I rounded and saturated, weighted sum over Q
   * - u + 4
     - Q rounded and saturated
   * - u + 5
     - ``dc_valid``

The decimator takes five core_clk cycles from the ``mx_valid`` of input ``c + 11`` to
``dc_valid``. ``dc_i``, ``dc_q`` and ``dc_tags`` are valid only in the ``dc_valid`` cycle.

Latency
^^^^^^^

.. list-table:: Front end latency
   :header-rows: 1

   * - Stage
     - Latency
   * - capture register and FIFO
     - 1 vid_clk cycle and 4 to 5 core_clk cycles
   * - sync separator
     - 2 samples and 3 core_clk cycles
   * - mixer
     - 4 core_clk cycles, more for a sample that waits in the queue
   * - decimator
     - 11 samples and 5 core_clk cycles

From the capturing vid_clk edge to ``dc_valid`` the front end takes 14 vid_clk cycles and 16 to
17 core_clk cycles, about 17.4 vid_clk cycles, of which 13 are sample delays. The mixer and
decimator stay within 12 samples. The two samples of look-ahead in the sync separator come on
top of the capture and FIFO stage.

Unit test
^^^^^^^^^

The unit test (``tests/unit/front_end/run.py``) lints the four units, generates test signals
and expected outputs from the model, and compares the RTL against the model sample by sample:
``ss`` samples with their tags, clamp gate, lock and lock-lost event, ``mx`` samples with tags
and phase, and every ``dc`` sample. ``nco_locked`` and ``ref_quadrant`` are compared on
line_start samples, where they change. Input samples come with random gaps, including
consecutive cycles, and ten samples back to back every 5,000 fill the carrier unit's queue. The
decimator case sends ``mx`` samples one to three idle cycles apart. The decimator output is fed back as ``y`` six cycles later, standing in
for a canceller with zero taps. The loop settings of the test are ``kp_shift = 1`` and
``ki_shift = 22`` (``ki_shift = 18`` with the frequency offset). ``cfg_blank_level`` is 240,
except in random (0) and random_pal (1023), which take the mixer to its largest values at
both ends.

.. list-table:: Unit test cases
   :header-rows: 1

   * - Case
     - Input
     - What it reaches
   * - ntsc
     - six short fields, noise, burst at 40 degrees
     - sync and carrier lock
   * - pal
     - six short fields, noise
     - sync lock
   * - pal_flip
     - four short fields, V switch opposite to the raw toggle
     - one V switch correction, carrier lock
   * - ntsc_offset
     - subcarrier 300 Hz above nominal
     - integral path (``freq_adj`` near 21,700)
   * - ntsc_open
     - ``cfg_nco_enable`` low, ``cfg_ref_line`` 12
     - open loop
   * - ntsc_jitter
     - sync edges moved by up to 3 samples from line to line
     - realignment in the window at both parities, misses
   * - pal_dropout
     - 9,000 samples of blanking in the middle
     - lock loss and relock
   * - random, random_pal
     - random codes, threshold 128 and 300
     - hunting without lock
   * - decimator
     - random samples and line_start spacing, full-scale values
     - dropped odd samples, saturation
   * - video_input
     - counting codes, three seeds
     - resets in both release orders, overflow, resets of one side

Every case passed in Verilator 5.046 with the present mixer scale, burst gate and error scaling,
and again after the mixer, the loop sequencer and the decimator were rebuilt on shared
arithmetic. The queue assertion was seen to fail when the ten-sample burst met a waiting
backlog, and the decimator assertion when ``mx`` samples came in consecutive cycles. The
assertions on the V switch within a burst and on burst samples during the sequencer have not
been seen to fail, because no stimulus breaks those rules.
A corrupted expected line and a burst gate moved by one sample were each seen to fail the chain
testbench, before those changes. The lock results that follow are from the model runs before
those changes and were not read again. In the model runs the carrier loop locked in
ntsc and pal_flip but not in pal and ntsc_offset. In pal the burst phase differs by about 10
degrees between the two fields of a frame, which keeps ``|e|`` above the lock threshold at these
gains. This comes from the rectangular burst envelope of the unit test's own signal and was not
studied further.

The following are not covered by the unit test: a change of ``cfg_pal``, ``cfg_nco_freq`` or the
gains during a run, the loop with the reset gains, ``cfg_ref_line`` at 0, and the unit's
behaviour with a real canceller in the loop, which the chip testbench covers.
