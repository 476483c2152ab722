LMS engine and reference averager
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The LMS engine (``lms_engine``) forms the coefficient increments from the burst on every line and
from the averaged reference line, and hands them to the canceller over the update bus. The
reference averager (``reference_averager``) aligns the reference polarity sequence with the
received fields, accumulates the reference line into the average memory, and holds the stored
waveform. The engine runs on lms_clk and the averager's capture logic on avg_clk. The three
SRAMs, their arbitration and the two register-port windows run on the free core_clk, so that the
windows work while the gated clocks are stopped.

Both units take the canceller output stream ``y`` with its tags. Positions in this section are
decimated positions counted from the ``y`` sample that carries line_start (position 0).

Memories
^^^^^^^^

.. list-table:: Memory layout
   :header-rows: 1

   * - Instance
     - Word ``w`` (0 to 255)
     - Bits 23:0
     - Bits 47:24
   * - ``avg_bank0``
     - ``A[2w]``
     - ``A_i``
     - ``A_q``
   * - ``avg_bank1``
     - ``A[2w + 1]``
     - ``A_i``
     - ``A_q``
   * - ``wave_bank``
     - ``Wv[2w]`` and ``Wv[2w + 1]``
     - ``Wv[2w]`` as ``{q[11:0], i[11:0]}``
     - ``Wv[2w + 1]`` as ``{q[11:0], i[11:0]}``

Average sample ``m`` is held in bank ``m[0]`` at word ``m[8:1]``, so a sequential read of the
average alternates between the banks. The stored waveform ``Wv`` has 512 samples of 12-bit I
and Q in two's complement, in units of ``y / 16``: a waveform value ``v`` stands for the canceller
output ``16 v``, and 2,047 is about 1.0. The waveform covers the line positions ``W`` to
``W + 511`` of the reference line, with ``W = cfg_ref_w``.

.. list-table:: Register-port windows
   :header-rows: 1

   * - Window
     - Address
     - Data (24 bits)
     - Access
   * - wave
     - ``wave_addr``, the sample 0 to 511
     - ``{q[11:0], i[11:0]}``
     - read and write; a write changes only its own half of the word (bit mask)
   * - avgmem
     - ``avgmem_addr = 2m + part``
     - ``A_i[m]`` for part 0, ``A_q[m]`` for part 1
     - read only

Both windows use the memory handshake of the register port. The request is served in the
first cycle in which no unit of the reference path uses that SRAM. The read is issued in that
cycle (cycle ``t``), and ``ack`` is asserted with the data in cycle ``t + 2``. A write is issued
and acknowledged in the same way. The engine leaves the waveform SRAM idle for at least one cycle
in every 15, and the averager uses each SRAM for at most two cycles per ``y`` sample, so a window
access is acknowledged at most 17 cycles after its request.

Reference averaging
^^^^^^^^^^^^^^^^^^^

Averaging runs in rounds of ``N`` fields. ``N = 2**L`` with ``L = min(cfg_avg_fields_log2, 4)``,
so a round has 1, 2, 4, 8 or 16 fields. Every field holds one reference line. A reference line
start is a ``y`` sample with line_start, ref and locked set that is the first such sample since
the vs tag last rose. The averager keeps a flag that is set by a ``y`` sample whose vs tag is
high after a sample with vs low, and cleared by the reference line start that it admits, by a
sample with locked low and while the averager is disabled. A second line with the ref tag in
the same field is therefore ignored, and the polarity sequence steps once per field even if the
line count of the sync separator were restarted. At each reference line start the averager
latches ``q = ref_quadrant`` from the carrier unit.

The capture of a field takes the 512 ``y`` samples at positions ``S`` to ``S + 511`` after the
reference line start, counted in ``y`` samples across any following line_start. Capture sample
``m`` is the ``y`` sample at position ``S + m``. ``S`` is ``cfg_ref_s`` while averaging and
``cfg_ref_w`` while probing. ``S`` may run to 2,047, so a capture can reach about three lines
past the reference line start, which covers the windows at delays of 512 and more (DR-1).

Each capture sample is weighted by the field's polarity ``s`` and turned by ``j**q`` (DR-4).
Both are applied as one quarter-turn ``u = q + 2 * (1 - s_bit)`` (mod 4), where ``s_bit`` is the
polarity bit of the field, so ``t = j**u * y`` exactly, with ``j * (i, q) = (-q, i)``. The I and Q
parts of ``t`` are 17 bits. In the first field of a round the averager writes
``A[m] = t``. In every later field it reads ``A[m]``, adds ``t`` and writes the sum back. At
most 16 fields of 16-bit samples are added, so the 24-bit sums never overflow.

After the last capture sample of field ``N`` the averager asserts ``avg_ready`` and holds the
average until the engine pulses ``avg_consumed``. The next round starts at the first reference
line start after ``avg_consumed``, with the polarity sequence still in step.

Polarity alignment
^^^^^^^^^^^^^^^^^^

``cfg_ref_polarity`` holds the transmitted eight-field polarity sequence, bit ``i`` for field
``i`` of the sequence, 1 for positive. The default, + - + - - + - +, is 0xA5. Stepping a table
through this sequence from the field at which reception starts would invert every weight for a
receiver that starts four fields into the sequence, and the average would be minus the
reference. The averager therefore finds the sequence position from the received fields before
it averages.

The averager probes single fields at ``S = W``, so that capture sample ``m`` lines up with
``Wv[m]``. For each probe field it computes the correlation

``c = sum over m of (t_i[m] * Wv_i[m] + t_q[m] * Wv_q[m])``, with ``t = j**q * y``,

which is the real part of ``sum t * conj(Wv)``. The field's sign is positive for ``c > 0`` and
negative for ``c < 0``. A probe with ``c = 0`` decides nothing: the signs collected so far are
discarded and probing goes on with the next field.

The last four signs ``g_0`` (oldest) to ``g_3`` are kept. After each probe field with four signs
in hand the averager looks for the positions ``p`` (0 to 7) for which
``cfg_ref_polarity[(p + i) mod 8] = g_i`` for ``i = 0 .. 3``. If exactly one ``p`` matches, the
sequence is aligned: the last probe field was field ``(p + 3) mod 8`` of the sequence,
ref_aligned is set and averaging starts at the next reference line start. Otherwise probing goes
on, and the oldest sign drops out. Every four consecutive signs of the default sequence occur at
one cyclic position only, so with clean probe signs the default aligns after four fields.

Once aligned, the sequence position advances by one at every reference line start, whether or
not the field is captured (for example while the engine holds the average or the carrier lock
is lost).

Probing and averaging need both locks: the sync lock (the locked tag of each ``y`` sample) and
the carrier lock (``nco_locked`` from the carrier unit). A round that started while the carrier
loop settles would average reference lines turned by the remaining phase error. The averager takes ``nco_locked`` at every ``y`` sample with
line_start and holds it for the rest of the line. The carrier unit changes ``nco_locked`` only at
a line_start at its own input, which leads the same line_start of ``y`` by the mixer, decimator
and canceller latency, so the value taken is the one of the current line in both the chip and
the model.

Probing starts at the first reference line start while the averager is enabled, not aligned and
both locks are held. A ``y`` sample with locked low clears ref_aligned, ends any capture,
discards the round and the collected signs, and probing starts again at the next reference line
start with both locks held. While ``avg_ready`` is high the average is left to the engine, and
the new probe starts after ``avg_consumed``.

A loss of carrier lock alone (a line of ``y`` taken with ``nco_locked`` low while locked stays
high) keeps ref_aligned and the sequence position, because the sync separator still counts the
fields. Each update round turns the burst a little, so the carrier lock can drop for a few lines
after an update, and probing again would cost four fields a round. For every ``y`` sample of
such a line the averager ends any capture and discards the collected probe signs. While
averaging it also restarts the round (``avg_field_count`` returns to 0), so that a field cut
short never enters the average. A round in hold is kept. The first reference line start with
both locks held then starts a probe or the first field of the round again.

Burst LMS
^^^^^^^^^

The engine tracks a burst window on each line. The window opens at the ``y`` sample with
line_start. It closes at the first sample without the burst tag that follows a burst sample,
or at the sample at position 192 if none came. A burst sample in the open window is used when
cfg_burst_lms_enable is set. For ``y[n]`` and the near values ``y[n - d]`` taken from
``near_i`` and ``near_q`` in the same cycle as ``y_valid``, the engine adds

``(m[n] - P_L) * conj(y[n - d])``, for ``d = 1 .. 8``, with ``m[n] = (y[n] + y[n - 1] + 1) >>> 1``
per part,

to ``G_d`` at full precision. The mean of two successive samples has a zero at half the sample
rate. In NTSC the decimator passes the burst's image at minus twice the subcarrier at about a
third of the burst, and it reaches the canceller output near 6.3 MHz. The image correlates with
itself in ``y[n - d]``, so an error taken from ``y[n]`` alone moves every near tap on a clean
signal. The mean reduces that image to about a tenth. ``P_L`` is ``(cfg_burst_i, cfg_burst_q)`` on a sample with
vswitch set and ``(cfg_burst_i, -cfg_burst_q)`` otherwise (DR-3). The first burst sample of a
window overwrites ``G_d`` and drops any increment that is still pending.

When the window closes after at least one burst sample, the engine forms
``inc_d = sat24(round(G_d / 2**(7 + cfg_mu_burst)))`` and marks the eight increments pending.
The pending increment of near tap ``p`` (delay ``p + 1``) is offered in slot ``p`` (0 to 7) and
consumed when the canceller takes it. An increment that is not taken before the next window's
first burst sample is dropped.

Reference-line LMS
^^^^^^^^^^^^^^^^^^

At the first window close after ``avg_ready`` the engine latches ``W``, ``S``, ``L``,
``cfg_win_a``, ``cfg_win_b`` and ``cfg_mu_ref`` and computes the gradient of tap 0. For tap
``k`` with delay ``d_k`` it reads, for ``m = 0 .. 511``,

``e[m] = (A[m] >>> L) - 16 * Wv[S + m - W]`` and ``Wv[S + m - d_k - W]``,

with ``Wv`` zero outside 0 to 511, and accumulates ``sum e[m] * conj(Wv[S + m - d_k - W])``. The
specification's gradient ``G_k`` is 16 times this sum, so the increment
``sat24(round(G_k / 2**(7 + cfg_mu_ref)))`` is formed as the sum rounded by
``3 + cfg_mu_ref`` bits, which gives the same value.

The increment of tap ``k`` is offered in the first slot ``p = 8`` after it is formed. When it is
taken, the gradient of tap ``k + 1`` is computed from the next window close, so tap ``k`` is
updated on the ``k``-th line of the sequence. After the take of tap ``TAPS - 1`` the engine pulses
``avg_consumed`` and ``event_ref_done`` in the same cycle.

Engine datapath
^^^^^^^^^^^^^^^

The burst and reference products share one complex multiplier, which forms ``a * conj(b)`` from
three real products. Their operand sums are formed and registered ahead of them. The real part
is the first product minus the second, and the imaginary part the first minus the third. Each
real product is split on the low eight bits of its second operand over two pipeline stages.

.. list-table:: Real products of the complex multiplier
   :header-rows: 1

   * - Product
     - Operand bits
     - Result bits
   * - ``b_i (a_i + a_q)``
     - 19 x 16
     - 35
   * - ``a_q (b_i - b_q)``
     - 18 x 17
     - 35
   * - ``a_i (b_i + b_q)``
     - 18 x 17
     - 35

For a burst sample ``a`` is the burst error and ``b`` the near sample ``y[n - d]``. For the
reference gradient ``a`` is ``e[m]`` and ``b`` the waveform sample. The eight near samples of a
burst sample are loaded into a shift register and read at its head, one a cycle. The products
of a burst sample take eight consecutive cycles, and the reference gradient uses the multiplier
only outside the burst window.

.. list-table:: Multiplier pipeline (cycles after the operands are chosen)
   :header-rows: 1

   * - Cycle
     - Stage
   * - 1
     - operands and operand sums registered
   * - 2
     - partial products registered
   * - 3
     - products registered
   * - 4
     - real and imaginary parts registered, then added to the gradient in hand

The eight burst gradients ``G_d`` (42 bits per part) form a ring. Position 0 holds the gradient in
hand, and the ring turns once for each product of a burst sample, so ``d = 1 .. 8`` pass
position 0 in order and every gradient is back in place after the eight products. The update bus
reads the increments at fixed positions once forming is done.

One rounding unit (three stages: bias, arithmetic shift, saturation to 24 bits) forms the
increments, the I part and then the Q part of each gradient. Forming starts when no burst
product is in flight and takes 32 cycles.

.. list-table:: Forming of the burst increments (cycle ``c`` = 0 to 31)
   :header-rows: 1

   * - Cycle
     - Action
   * - even ``c`` below 16
     - I part at position 0 enters the rounding unit
   * - odd ``c`` below 16
     - Q part at position 0 enters the rounding unit
   * - every odd ``c``
     - the ring turns at the end of the cycle
   * - ``c + 3`` after a feed of I
     - rounded I written at position 6 as the ring turns
   * - ``c + 3`` after a feed of Q
     - rounded Q written at position 6
   * - 31
     - increments marked pending, after 16 turns that bring the ring back in place

The reference increment goes through the same unit, I and Q in two cycles outside the burst
forming. The averager's probe correlation uses one real multiplier of 17 x 12 bits (the turned
``y`` part and the waveform part), two products per capture sample.

Block solve of a round
^^^^^^^^^^^^^^^^^^^^^^

One gradient step per round moves the taps slowly, because neighbouring delays of the stored
waveform are strongly correlated and each step spreads over several taps. The block solve
replaces the gradient of each tap by the solution of the round's least-squares problem, found
by coordinate descent while the average is held. It is defined in the reference model (class
``LmsEngine`` with ``solve`` set) and is not yet built in the RTL, which still takes one gradient
step per tap. The chip model selects it with ``ref_solve``, and ``model/cases.py --ref-solve``
runs the model cases with it.

The solve starts at the first window close after ``avg_ready``, from the same latched
configuration as the gradient. The error ``e[m]`` of the reference-line LMS is formed once and
kept per capture sample. The waveform energy is

``E = sum |Wv[i]|**2`` over ``i = 0 .. 511``

and the coordinates are the ``TAPS`` taps in tap order, followed by one more coordinate at delay 0
whose regressor is the target ``Wv[S + m - W]`` itself. The delay-0 coordinate takes up the gain
and phase error that the carrier loop leaves in the round. Its steps are never sent, and without
it the near taps follow that error. Eight passes are made over the coordinates. For coordinate
``k`` with delay ``d_k``, and ``r[m] = Wv[S + m - d_k - W]`` (zero outside 0 to 511), each step
computes

``g = sum e[m] * conj(r[m])`` over ``m = 0 .. 511``, at full precision

``step = sat24(floor((g * 2**20 + E) / (2 * E)))`` per part, which is ``g * 2**19 / E`` rounded
half up

``e[m] = sat24(e[m] - round(step * r[m] / 2**19))`` per part, for every ``m``

and adds the step to the tap's total, saturated to 24 bits. The error is held in 24 bits per
part, the width of an average word, and ``g`` needs 46 bits. The step is in units of the
coefficient LSB, because the tap's regressor in units of ``y`` is ``16 r[m]`` and a coefficient
LSB is ``2**-23``. It minimizes the error energy along the tap when the tap's regressor lies
wholly inside the capture. A regressor cut off by the capture has less energy than ``E``, so its
step falls short of the minimum, which slows the descent but keeps it stable. With ``E = 0``
every total is zero. ``cfg_mu_ref`` does not enter the solve. The totals are offered in place of the gradients,
tap ``k`` on the ``k``-th line of the update sequence, which starts at the 32nd window close
after the solve started.

The solve is exact only for a round that starts with the taps at zero. With ``y = x / (1 + C)``
the exact target of a later round is the error filtered by ``1 + C`` with the current
coefficients, which the engine does not hold, so each round solves for the remaining echo only
approximately. This follows from the canceller arithmetic and was not measured on its own.

.. list-table:: Planned RTL schedule of the block solve (one complex multiplier, core cycles)
   :header-rows: 1

   * - Step
     - Count
     - Cycles
   * - energy, one read per waveform word
     - 1
     - 260
   * - coordinate step: correlation with ``r_k`` fused with the in-place update by the step of
       the previous coordinate (two cycles per ``m``), then the division
     - 17 x 8 = 136
     - 1,100 each
   * - total
     -
     - about 160,000 with the idle cycles, or 19 lines, against the 32 lines allowed and a
       field of 2.25 million

Each step needs two regressor words every two samples, one read and one write of the error per
sample, and one idle cycle in 16 for the register-port windows. The error can be held in the
average banks in place of ``A[m]``, so no memory is added. The averager then needs the window
delays (``cfg_win_a`` and ``cfg_win_b``), or the engine a write path into the average banks.
Neither is in the present port list, so the RTL waits for that change.

.. list-table:: Model cases with one gradient step and with the block solve (model/cases.py)
   :header-rows: 1

   * - Case
     - Echoes
     - Gradient step
     - Block solve
     - Taps at the echo gains, LMS off
   * - near_echo
     - delay 1, 0.15 + 0.26j
     - -10.6 dB
     - -16.8 dB
     - -18.1 dB
   * - window_echoes
     - delays 1,005 and 1,013
     - -19.4 dB
     - -21.8 dB
     - -22.6 dB
   * - near_ghost
     - delay 1, composite 0.3
     - -17.4 dB
     - -38.9 dB
     - -59.9 dB
   * - window_ghosts
     - delays 1,005 and 1,013, composite 0.2 and -0.18
     - -39.8 dB
     - -47.7 dB
     - -50.8 dB

The echoes of near_echo and window_echoes have baseband gains that are not a composite gain
turned by the subcarrier phase over the delay. Such an echo acts on the luma image that the
complex stream keeps below 3.17 MHz (NTSC) with the conjugate of its gain, which one complex tap
per delay cannot follow. With the echo's own gains written into the taps and the LMS off, the
residual is -18.1 dB and -22.6 dB, short of the -30 dB limit. near_ghost and window_ghosts hold
delayed copies of the composite signal at the same delays. The last column comes from the
cases' own runs with the taps preset, and the other figures from ``model/cases.py`` with and
without ``--ref-solve``.

Update bus
^^^^^^^^^^

The engine drives ``upd_valid``, ``upd_tap``, ``upd_inc_i`` and ``upd_inc_q`` from registers
that follow ``upd_pos`` with one cycle of delay. For ``upd_pos`` 0 to 7 it offers the pending
burst increment of near tap ``upd_pos``, for ``upd_pos = 8`` the pending reference increment,
and for 9 to 15 nothing. An offer is consumed in the cycle in which ``upd_take`` is high while
``upd_valid`` is high, and ``upd_valid`` falls in the next cycle. The increments are 24-bit two's
complement in units of the coefficient LSB (``C_k``). Takes are expected only in slots
``p <= 8``, with ``upd_pos`` stable for the two cycles before ``upd_take``.

A lowered enable withdraws its offers at once: with cfg_burst_lms_enable low no burst increment
is pending, and with cfg_ref_lms_enable low the reference sequence returns to idle.

Interface assumptions
^^^^^^^^^^^^^^^^^^^^^

.. list-table:: What the engine and the averager expect from their neighbours
   :header-rows: 1

   * - Signal
     - Assumption
   * - ``near_i``, ``near_q``
     - in the ``y_valid`` cycle of ``y[n]``, field ``d - 1`` (bits ``16(d-1)`` up) holds
       ``y[n - d]``
   * - ``y_valid``
     - at least 9 cycles between samples
   * - burst tag
     - one gate a line, with its first sample after position 9 and its last before position 191
   * - ``ref_quadrant``
     - valid in the ``y_valid`` cycle of the reference line start at the canceller output
   * - ``upd_pos``
     - saturates at 15 past position 15, so that positions 16 to 23 are not taken for 0 to 7

The burst window limits the gate to 191 samples, which bounds ``G_d`` to 42 bits. The gradient
of a reference tap takes about 1,100 cycles (two cycles for each ``m`` and one idle cycle in 15),
so it is complete about 120 samples after the window close, long before the next slot ``p = 8``.

Event timing
^^^^^^^^^^^^

The reference model (classes ``LmsEngine`` and ``ReferenceAverager``) is sample-level. The chip
model calls, in each canceller slot, ``LmsEngine.update_for(p)`` and ``LmsEngine.take(p)`` for
the slot boundary, and then ``LmsEngine.push_y`` before ``ReferenceAverager.push_y`` for the
output sample. A write to an enable is followed by ``apply_config`` on both classes, because the
hardware acts on it at once. The RTL gives the same results provided the assumptions above hold.

.. list-table:: Events and the sample at which they take effect
   :header-rows: 1

   * - Event
     - Model
     - RTL
   * - burst increments pending
     - at the ``y`` sample that closes the window
     - about 35 cycles later
   * - gradient of reference tap ``k`` formed
     - at the ``y`` sample that closes the window
     - about 1,100 cycles later
   * - field counted, ``avg_ready`` set
     - at capture sample 511
     - one cycle after it
   * - probe sign taken, ref_aligned set
     - at capture sample 511
     - eight cycles after it, before the next sample
   * - ``avg_consumed``, ``event_ref_done``
     - at the take of tap ``TAPS - 1``
     - the cycle after that take
   * - enable lowered
     - ``apply_config``
     - next clock edge

Meetings on a memory
^^^^^^^^^^^^^^^^^^^^

.. list-table:: Outcome of a register-port access that meets the reference path
   :header-rows: 1

   * - Access
     - Meets
     - Outcome
   * - wave write
     - gradient computation
     - the reads issued after the write see the new sample. The gradient in progress can mix
       the old and the new waveform, and every later tap uses the new one
   * - wave write
     - probe capture
     - probe samples read after the write use the new value
   * - wave read
     - any
     - the stored value, at most 17 cycles after the request
   * - avgmem read
     - averaging capture
     - the partial sum of ``A[m]``. It includes the current field's sample ``m`` if that
       sample's write-back (four cycles after its ``y_valid``) came before the read. In the first
       field of a round, samples not yet written still hold the previous round's values
   * - avgmem read
     - gradient computation
     - the average as formed, which does not change until ``avg_consumed``

A host that needs a consistent waveform writes it with cfg_ref_lms_enable low. A change of
``cfg_ref_s``, ``cfg_ref_w`` or ``cfg_avg_fields_log2`` while enabled takes effect in the
averager at the first field of the next round and in the engine at the gradient of tap 0, so
one round can use the old capture start with the new one. These registers must be written with
cfg_ref_lms_enable low.

Clock gating
^^^^^^^^^^^^

``lms_clock_enable`` and ``avg_clock_enable`` are formed on core_clk from the ``y`` stream, the
update bus, the enables and registers of the gated logic that change only while their clock
runs. Every event that changes a gated register raises the enable in the same cycle, so the
registers that the free side reads (statuses, ``avg_ready``, pulses, memory requests) never
hold a value that missed an event. A pulse or request register keeps its clock enabled until
it has fallen.

The LMS clock runs for each ``y`` sample in the burst window, while a product, an increment or a
gradient is in flight, and for the slots ``p = 0 .. 8`` that have a pending offer. The averager's
clock runs for each reference line start, each sample of a capture, the capture pipeline, a
sample with either lock low, a rise of the vs tag, and changes of the enable. In the unit test (case ntsc) the LMS clock was
enabled for 119,663 of 1,767,515 cycles (6.8%).

Reset and enables
^^^^^^^^^^^^^^^^^

The pipeline reset clears every register of both units. The SRAM contents are kept, so the
stored waveform survives a pipeline reset, while the average is rebuilt by the next round. The
windows acknowledge nothing while the reset is asserted, and an access pending at its end is
served from the first cycle after it.

With cfg_ref_lms_enable low the averager is idle with ref_aligned, ``avg_field_count`` and
``avg_ready`` low, the engine's reference sequence is idle and no reference increment is
offered. When the enable is set again, probing starts at the next reference line start. With
cfg_burst_lms_enable low no burst sample is accumulated and no burst increment is offered. A
window whose first burst sample came with the enable low forms no increments.

Statuses
^^^^^^^^

.. list-table:: Status outputs
   :header-rows: 1

   * - Status
     - Meaning
   * - ref_aligned
     - the polarity sequence is aligned with the received fields
   * - avg_field_count
     - fields added in the current round, 0 to ``N``; it stays at ``N`` while ``avg_ready`` is high
   * - ref_busy
     - a capture is running or the average is held for the engine

Review cases
^^^^^^^^^^^^

.. list-table:: Review findings handled here
   :header-rows: 1

   * - Finding
     - Handling
     - Covered by
   * - DR-1, window taps at delays of 512 and more
     - capture start ``S`` up to 2,047, target and regressor taken from ``Wv`` at ``S + m - W``
       and ``S + m - d_k - W``
     - unit test cases pal_far (echo at 810, ``S = W + 802``) and lock (echo at 1,020,
       ``S = W + 1,016``). In pal_far the largest increment goes to the tap at delay 810
   * - DR-3, PAL burst against one phasor
     - ``P_L`` is ``conj(P)`` on lines with vswitch clear
     - unit test cases pal_far and lock, bit-exact against the model
   * - DR-4, PAL fields averaged with a sign alone
     - each field turned by ``j**q`` and weighted by its polarity
     - unit test cases pal_far and lock, where ``q`` follows the PAL sequence 0, 1, 3, 0, 2, 3,
       1, 2
   * - The reference polarity sequence is not aligned with the received fields
     - probe and alignment, as above
     - unit test case ntsc, reception four fields into the sequence, and case lock, alignment
       again after a loss of sync lock and alignment kept through a loss of carrier lock

Unit test
^^^^^^^^^

The testbench drives the ``y`` stream with its tags (vs on the first line of each field, ref on
the second), the near values of the same stream and the update bus with 10-cycle slots, and loads the waveform through the wave window. Vectors come
from the reference model. It checks every offer at its take, the statuses, the event count,
and reads of both windows. Two copies of the units run side by side, one on gated clocks and one
on the free clock, and their statuses and pulses must agree in every cycle.

.. list-table:: Unit test results (simulator runs of the unit test)
   :header-rows: 1

   * - Case
     - Content
     - Takes checked
     - Result
   * - ntsc
     - NTSC, echo at delay 3, 1,024 average reads during the gradients, random wave reads
     - 1,854
     - pass
   * - pal_far
     - PAL, echo at 810, ``S = W + 802``, window B at 806
     - 1,854
     - pass
   * - lock
     - PAL, rounds of 4 fields, loss of lock in a held round, loss of carrier lock alone in a
       round (alignment kept), both enables dropped in a round
     - 2,070
     - pass

Before the testbench, ``check_block_solve.py`` runs the model's block solve on averages built
from one echo (delays 1, 3 and 810, the last through ``S = W + 802``) with a noise-like waveform
and the taps at zero. The echo's tap must come within 0.01 of the echo gain and every other tap
below 0.01. All three pass, and with no passes all three fail. The check covers the model only.

The testbench was seen to fail on a wrong expected increment and on a wrong expected average
word, and on a copy of the averager whose clock enable lacks the term for a change of the
enable. The following are not covered: a write to the waveform during a gradient (the model
cannot place it), a change of the capture configuration while enabled, a pipeline reset in
mid-round, ``TAPS`` other than 16, and mutation testing of these units.

Known weaknesses
^^^^^^^^^^^^^^^^

The alignment rests on four probe signs. A wrong sign from a noisy or ghosted probe field can
match another position of the sequence, and the round is then averaged with wrong weights. No
check of the average against the waveform follows the alignment.

The block solve identifies the taps only within the band of the stored waveform. On a slow
chirp it put an echo at delay 3 almost wholly on the tap at delay 1, because the regressors of
neighbouring delays are nearly collinear there. An echo that the taps cannot follow drives the
near taps far from it with either update: with a baseband gain of 0.3 at delay 1 (a quadrature
echo of the composite signal) the residual after 40 fields was -4.1 dB with one gradient step
and -2.9 dB with the block solve, against -12.7 dB before adaptation and -13.2 dB with the
taps at the echo gain. These runs used a copy of near_echo with that gain and are not kept as
cases.
