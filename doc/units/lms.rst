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
     - ``A[2w]``, or ``e[2w]`` during a solve
     - ``A_i`` or ``e_i``
     - ``A_q`` or ``e_q``
   * - ``avg_bank1``
     - ``A[2w + 1]``, or ``e[2w + 1]`` during a solve
     - ``A_i`` or ``e_i``
     - ``A_q`` or ``e_q``
   * - ``wave_bank``
     - ``Wv[2w]`` and ``Wv[2w + 1]``
     - ``Wv[2w]`` as ``{q[11:0], i[11:0]}``
     - ``Wv[2w + 1]`` as ``{q[11:0], i[11:0]}``

Average sample ``m`` is held in bank ``m[0]`` at word ``m[8:1]``, so a sequential read of the
average alternates between the banks. From the first window close of a solve until the first
field of the next round, the banks hold the solve's error ``e[m]`` in place of ``A[m]``, each
part an 18-bit value sign-extended to 24 bits. The stored waveform ``Wv`` has 512 samples of 12-bit I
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
     - ``A_i[m]`` (or ``e_i[m]``) for part 0, ``A_q[m]`` (or ``e_q[m]``) for part 1
     - read only

Both windows use the memory handshake of the register port. The request is served in the first
cycle in which no unit of the reference path uses that SRAM, and in that cycle the SRAM takes
the window's address, so a served read always reads the requested word. A probe's capture reads
only the waveform SRAM and writes nothing into the average banks, so it does not use them. The
read is issued in the serving cycle (cycle ``t``), and ``ack`` is asserted with the data in
cycle ``t + 2``. A write is issued and acknowledged in the same way. The engine leaves the
waveform SRAM idle for at least two cycles in every 16 and each average bank for at least two
cycles in every 4 (Block solve of a round), and the averager uses each SRAM for at most two
cycles per ``y`` sample, so a window access is acknowledged at most 17 cycles after its request.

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

The engine solves each averaged round by coordinate descent on the round's least-squares
problem while the average is held. One gradient step per round moves the taps slowly, because
neighbouring delays of the stored waveform are strongly correlated and each step spreads over
several taps. The solve runs in step with the lines: every computation of the solve is tied to
a window close of the burst LMS, so the sample-level model gives the same steps as the RTL.

At the first window close after ``avg_ready`` the engine latches ``W``, ``S``, ``L``,
``cfg_win_a`` and ``cfg_win_b``, and runs the init. With ``Wv`` zero outside 0 to 511 it writes

``e[m] = (A[m] >>> L) - 16 * Wv[S + m - W]``, for ``m = 0 .. 511``

over ``A[m]`` in the average banks, and forms the waveform energy

``E = sum |Wv[i]|**2`` over ``i = 0 .. 511``.

Each part of ``e`` lies within plus or minus 2**16 at the init (a capture part is at most 2**15
in size, and so is ``16 Wv``), and it is held in 18 bits. ``E`` is at most 2**32 and is held in
33 bits.

Every later window close runs one coordinate step. The coordinates are the ``TAPS`` taps in
tap order, followed by one coordinate at delay 0 whose regressor is the target itself. The
delay-0 coordinate takes up the gain and phase error that the carrier loop leaves in the round,
and without it the near taps follow that error. For coordinate ``k`` with delay ``d_k`` (0 for
the delay-0 coordinate) and ``r[m] = Wv[S + m - d_k - W]``, the step computes

``g = sum e[m] * conj(r[m])`` over ``m = 0 .. 511``

``step = sat24(floor(g * 2**19 / E))`` per part, and 0 when ``E = 0``

``e[m] = sat18(e[m] - round((step >>> 6) * r[m] / 2**13))`` per part, for every ``m``

where ``round(x / 2**13)`` is ``(x + 2**12) >>> 13``. ``|g|`` is at most
``512 * 2 * 2**17 * 2**11 = 2**38`` per part, so it fits the engine's 42-bit accumulator. The
step is in units of the coefficient LSB: the tap's regressor in units of ``y`` is ``16 r[m]``
and a coefficient LSB is ``2**-23``, so the step minimizes the error energy along the
coordinate when its regressor lies wholly inside the capture. A regressor cut off by the capture
has less energy than ``E``, so its step falls short of the minimum, which slows the descent but
keeps it stable. The update drops the low 6 bits of the step so that the product fits the
multiplier's 18-bit operand.

The step of a tap is offered on the update bus in the next slot ``p = 8``. When it is taken
the next coordinate becomes due, and its step is computed at the next window close. The step of
the delay-0 coordinate is never offered, and the next coordinate is due at once. Eight passes
are made over the ``TAPS + 1`` coordinates. The delay-0 step of the last pass would change no
tap and is left out, so the solve ends with the take of tap ``TAPS - 1`` in the eighth pass. The
engine then pulses ``avg_consumed`` and ``event_ref_done`` in the same cycle, and the next round
starts. A solve takes ``1 + 8 (TAPS + 1) - 1`` window closes (136 lines at 16 taps, about half
a field), and offers ``8 TAPS`` steps.

The solve is exact only for a round that starts with the taps at zero. With ``y = x / (1 + C)``
the exact target of a later round is the error filtered by ``1 + C`` with the current
coefficients, which the engine does not hold, so each round solves for the remaining echo only
approximately. This follows from the canceller arithmetic and was not measured on its own.

``cfg_mu_ref`` has no effect. The register keeps its field, which is written and read back as
before.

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

For a burst sample ``a`` is the burst error and ``b`` the near sample ``y[n - d]``. The eight
near samples of a burst sample are loaded into a shift register and read at its head, one a
cycle, and the products of a burst sample take eight consecutive cycles. The solve uses the
multiplier only outside the burst window and burst forming, with the operands of the table
below.

.. list-table:: Operands of the solve
   :header-rows: 1

   * - Sweep
     - ``a``
     - ``b``
     - Accumulator
   * - init
     - ``Wv[m]``
     - ``Wv[m]``
     - ``E`` in the real part
   * - correlation
     - ``e[m]``
     - ``r[m]``
     - ``g``
   * - update
     - ``step >>> 6``
     - ``-conj(r[m])``
     - ``e[m] * 2**13 + 2**12 - 1`` plus the product, one sample at a time

The update's sum shifted right by 13 is ``e[m] - round((step >>> 6) * r[m] / 2**13)`` exactly,
so the update needs no rounding unit. It is saturated to 18 bits and written back.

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

The averager's probe correlation uses one real multiplier of 17 x 12 bits (the turned
``y`` part and the waveform part), two products per capture sample.

Block solve of a round
^^^^^^^^^^^^^^^^^^^^^^

Each sweep reads the samples ``m = 0 .. 511`` in order, seven samples in a frame of 16 cycles.
A frame starts only while the burst window is closed and burst forming is idle, and once
started it runs to its end. Its cycles 14 and 15 issue nothing, and are left to the register
port. Cycles 0 to 13 form seven pairs. The even cycle of a pair reads the average bank and, in
the init, the target sample. The odd cycle reads the waveform (``Wv[m]`` in the init, ``r[m]``
otherwise). Writes of the error fall on the other parity of the cycle count from the engine's
reads of the average banks, so they never meet on the engine's port.

.. list-table:: Schedule of a solve at 16 taps (core cycles, from the unit test)
   :header-rows: 1

   * - Step
     - Count
     - Cycles each
   * - init sweep: ``e`` written over ``A``, energy through the multiplier
     - 1
     - 1,180
   * - correlation sweep
     - 135
     - 1,180
   * - division, I and then Q, 61 cycles each
     - 135
     - 122
   * - update sweep, written back in place
     - 135
     - 1,180
   * - coordinate step, from the window close to the offer, with the wait for burst forming
     - 135
     - at most 2,515
   * - whole solve
     - 136 window closes
     - 136 lines, 8.7 ms in NTSC and in PAL

.. list-table:: Memory use in a frame of 16 cycles
   :header-rows: 1

   * - Sweep
     - Average banks
     - Waveform
   * - init
     - 7 reads of ``A[m]``, each followed 3 cycles later by the write of ``e[m]``
     - 7 reads of the target, 7 reads of ``Wv[m]``
   * - correlation
     - 7 reads of ``e[m]``
     - 7 reads of ``r[m]``
   * - update
     - 7 reads of ``e[m]``, 4 cycles after the read of ``r[m]``, and 7 writes 3 cycles after
       each read
     - 7 reads of ``r[m]``

The error uses the two average banks in place of the average, so no memory is added. The
engine's writes reach the banks through the averager's arbitration, which gives the engine's
request the bank and takes its write data in place of the capture's. The averager captures
nothing while the average is held.

The division is a restoring division of ``|g|`` by ``E``, one quotient bit a cycle. It takes
the bits of ``g`` XORed with the sign of ``g``, followed by 19 copies of the sign, and XORs the
quotient bits with the sign, which gives ``floor(g * 2**19 / E)`` for either sign without a
negation. A quotient bit at a weight of 2**23 or more saturates the step. The remainder is held
in 33 bits.

.. list-table:: State of the solve
   :header-rows: 1

   * - State
     - Bits
   * - latched ``S - W``, ``L``, window starts
     - 14, 3, 2 x 10
   * - coordinate, delay-0 flag, pass
     - 5, 1, 3
   * - ``E`` and its zero flag
     - 33, 1
   * - ``g`` in the reference accumulator
     - 2 x 42
   * - the step in hand, which the update bus offers
     - 2 x 24
   * - divider remainder, count, part, sign, overflow
     - 33, 6, 1, 1, 1
   * - sample counters of the issue, the update's reads and the writes
     - 3 x 9
   * - ``e[m]``
     - 512 x 2 x 18, in the average banks

A step ends at most 2,515 cycles after its window close. Forming the burst increments takes
about 35 cycles after the close, and the sweeps then run without a pause until the next line
starts, because they pause only for the burst window. With the window closed at position 192,
the latest that the engine allows, the next line starts 6,660 cycles later in NTSC (666 samples)
and 6,720 in PAL, so a step ends with at least 4,100 cycles to spare before the next line, and
its offer waits for the slot ``p = 8`` of that line. The next window close comes one line after
the last one, at least 8,580 cycles later. In the unit test the least time from the end of a
step to the next window close was 6,064 cycles (burst ending at position 105). The engine's
assertion fails if a window closes while a step is still running.

The earlier trial of this solve added a multiplier and datapath of its own in the averager
(about 4,500 logic cells) and was not kept. The solve as built shares the engine's complex
multiplier, accumulator and update bus.

.. list-table:: Logic cells by unit (make cell-count, with units kept apart)
   :header-rows: 1

   * - Unit
     - One gradient step (commit 7340a3d)
     - Block solve
     - Change
   * - lms_engine
     - 13,037
     - 14,098
     - +1,061
   * - reference_averager
     - 3,629
     - 3,751
     - +122
   * - every other unit
     - 39,730
     - 39,591
     - -139
   * - total
     - 56,396
     - 57,440
     - +1,044

The other units' RTL is unchanged, and their counts move by up to 134 cells because synthesis
optimizes the whole chip at once. The chip's flat synthesis (``make synth``, run synth-4) gives
56,909 logic cells with 9,016 registers, against 56,286 at the freeze, and meets the core clock
with 0.14 ns to spare by its estimate of the layout, against 0.28 ns. The layout was not
rebuilt for this RTL.

.. list-table:: Model cases (make model-cases)
   :header-rows: 1

   * - Case
     - Echoes
     - Gradient step (RTL freeze)
     - Block solve
     - Taps at the echo gains, LMS off
   * - near_echo
     - delay 1, 0.15 + 0.26j
     - -10.6 dB
     - -11.2 dB
     - -18.1 dB
   * - window_echoes
     - delays 1,005 and 1,013
     - -19.4 dB
     - -21.7 dB
     - -22.6 dB
   * - near_ghost
     - delay 1, composite 0.3
     - -17.4 dB
     - -35.6 dB
     - -59.9 dB
   * - window_ghosts
     - delays 1,005 and 1,013, composite 0.2 and -0.18
     - -39.8 dB
     - -49.1 dB
     - -50.8 dB

The echoes of near_echo and window_echoes have baseband gains that are not a composite gain
turned by the subcarrier phase over the delay. The residual that one complex tap per delay can
reach on such an echo follows from the two images of the composite signal. Write the composite
``x`` through its analytic signal ``xa``, so that ``x = (xa + conj(xa)) / 2``, and the echo at
delay ``t`` as ``Re(G xa(n - t))`` with a complex composite gain ``G``. A plain echo has ``G``
real, and a quadrature part of the echo makes ``G`` complex. Mixing by ``exp(-j w n)`` at the
subcarrier gives the stream ``z = A + B``, with ``A`` from ``xa`` and ``B`` from ``conj(xa)``,
and the echo adds ``g1 A(n - t) + g2 B(n - t)`` with ``g1 = G exp(-j w t)``, the baseband gain
of the case, and ``g2 = conj(G) exp(-j w t)``. A tap ``c`` at that delay adds
``c (A + B)(n - t)``. ``A`` and ``B`` lie in different bands, so with powers ``PA`` and ``PB``
the echo left is ``|g1 - c|**2 PA + |g2 - c|**2 PB``, least at
``c = (g1 PA + g2 PB) / (PA + PB)``, where it is ``|g1 - g2|**2 PA PB / (PA + PB)``. Since
``|g1 - g2| = 2 |Im G|`` and the two images of a real signal carry equal power, the residual
relative to the signal is

``R = (Im G)**2``, summed over the echoes,

whatever the taps do. For near_echo (``g1 = 0.15 + 0.26j`` at 2 samples of 27 MHz, a subcarrier
turn of 1.666 rad) ``Im G = 0.125`` and ``R = -18.1 dB``, which the run with the taps at the echo
gain measures exactly. For window_echoes ``Im G`` is 0.028 and 0.064, and ``R = -23.1 dB``
against -22.7 dB measured, where the recursion of the far taps adds a little. Both lie short of
the -30 dB limit, so both cases stay misses with the solve, whose best figures are -11.2 dB and
-21.7 dB. The solve stays further from the bound on near_echo. By reasoning, not by a run, the burst
LMS pulls the near taps towards ``g1``, the gain on the chroma image that the burst alone
shows. near_ghost and window_ghosts hold delayed copies of the composite signal at the same
delays, and both meet the limit. The last column comes from the cases' own runs with the taps
preset.

Update bus
^^^^^^^^^^

The engine drives ``upd_tap``, ``upd_inc_i`` and ``upd_inc_q`` from registers that follow
``upd_pos`` with one cycle of delay. A register of the engine, also named ``upd_valid``, holds
the offer in the same way, and the bus's ``upd_valid`` (the engine's output ``upd_offer``) is
that register while the enable of the offer's kind is set: cfg_ref_lms_enable for a step of the
solve, cfg_burst_lms_enable for a burst increment. For ``upd_pos`` 0 to 7 it offers the pending
burst increment of near tap ``upd_pos``, for ``upd_pos = 8`` the step of the solve in hand,
and for 9 to 15 nothing. An offer is consumed in the cycle in which ``upd_take`` is high while
``upd_valid`` is high, and ``upd_valid`` falls in the next cycle. The increments are 24-bit two's
complement in units of the coefficient LSB (``C_k``). Takes are expected only in slots
``p <= 8``, with ``upd_pos`` stable from the cycle before ``upd_take`` on. The canceller gives
one cycle when its input buffer was empty and more in steady flow.

A lowered enable withdraws its offers at once. From the first core_clk cycle in which the
enable reads low, its offer is off the bus, and a take in that cycle applies nothing and, at the
last take of a solve, pulses neither ``avg_consumed`` nor ``event_ref_done``. A take in an earlier
cycle stands. The held register clears at the next edge of the LMS clock, whose enable reads the
register and not the bus, and from then on no burst increment is pending while
cfg_burst_lms_enable is low, and the solve is idle while cfg_ref_lms_enable is low. The other
enable has no effect on an offer.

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

The burst window limits the gate to 191 samples, which bounds ``G_d`` to 42 bits. A burst gate
that starts after position 9 puts the slot ``p = 8`` of a line ahead of its window close, so the
take of a step comes before the next step is computed, as in the model. It also leaves at least
90 cycles between a line start and the first burst product, more than the 23 cycles that a
started frame of the solve needs to leave the multiplier.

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
   * - solve init, ``e`` written over the average
     - at the ``y`` sample that closes the window
     - over the next 1,180 cycles
   * - step of a coordinate formed, ``e`` updated, step offered
     - at the ``y`` sample that closes the window
     - at most 2,515 cycles later
   * - field counted, ``avg_ready`` set
     - at capture sample 511
     - one cycle after it
   * - probe sign taken, ref_aligned set
     - at capture sample 511
     - eight cycles after it, before the next sample
   * - ``avg_consumed``, ``event_ref_done``
     - at the take of tap ``TAPS - 1`` in the eighth pass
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
     - probe capture
     - probe samples read after the write use the new value
   * - wave read
     - any
     - the stored value, at most 17 cycles after the request
   * - avgmem read
     - averaging capture
     - the partial sum of ``A[m]``. It includes the current field's sample ``m`` if that
       sample's write-back (four cycles after its ``y_valid``) came before the read. In the first
       field of a round, samples not yet written still hold the values of the last solve
   * - avgmem read
     - probe capture
     - the word at the requested address, since a probe leaves the average banks free
   * - avgmem read
     - average held, before the first window close
     - the average as formed

Meetings with a solve in progress are given in the next table. A solve is in progress from the
first window close after ``avg_ready`` until ``avg_consumed``. Its sweeps run in the first 2,515
cycles after each window close, and the time between them is idle.

.. list-table:: Outcome of a request or event that meets a solve in progress
   :header-rows: 1

   * - Meets the solve
     - Outcome
     - Model
   * - burst LMS
     - The sweeps wait while the burst window is open and while burst forming runs, and the
       burst products never wait for the solve. Burst increments are offered in slots 0 to 7
       as usual, so a near tap takes its burst increment and its solve step, each at its own
       take.
     - same, unit test cases ntsc, pal_far and lock
   * - SPI write to a tap, or clear_taps
     - The tap takes the SPI value (clear_taps: every tap is zero), and the steps offered later
       are added to it. The solve does not see the write, so the steps already taken are lost
       and the rest are those of the round as captured.
     - the chip model can place it at a sample (``Dragonet.write_tap``); no case or test does
   * - SPI write to the waveform
     - A write between sweeps is used by every later sweep. ``E`` is kept from the init, so
       the later steps are scaled by the energy of the old waveform. A write during a sweep
       can mix the old and the new sample within that step.
     - a write between sweeps is placed exactly; one during a sweep is not
   * - SPI read of the waveform
     - the stored value, at most 17 cycles after the request
     - same
   * - SPI read of the average memory
     - Between sweeps, the error ``e[m]`` as the model holds it, an 18-bit value sign-extended
       to 24 bits. During the init or an update sweep, word ``m`` is read before or after its
       write. After ``avg_consumed`` the last error stays until the next round's first field
       writes each word.
     - between sweeps, unit test (every second slot from position 450 to 800 of each line)
   * - soft reset of the pipeline
     - The engine and the averager are cleared and the solve is dropped without
       ``avg_consumed`` or ``event_ref_done``. The steps already taken stay in the taps, the
       average banks keep the partial error until the first field of a later round, and
       probing starts again.
     - not modelled
   * - loss of sync lock
     - The held round and the solve go on. The solve takes one step at each window close, so it
       waits while no line starts reach the engine.
     - same, unit test case lock (field 7)
   * - loss of carrier lock
     - The held round and the solve go on.
     - same, unit test case lock (field 14)
   * - cfg_ref_lms_enable lowered
     - The solve stops at the next clock edge, with no ``avg_consumed`` or ``event_ref_done``,
       and no step is offered. ``avg_ready`` and ref_aligned fall. The steps already taken stay
       in the taps, and the next round starts with probing once the enable is set again.
     - same, unit test case lock (field 20)

A host that needs a consistent waveform writes it with cfg_ref_lms_enable low. A change of
``cfg_ref_s``, ``cfg_ref_w`` or ``cfg_avg_fields_log2`` while enabled takes effect in the
averager at the first field of the next round and in the engine at the next solve, so one round
can use the old capture start with the new one. A change of ``cfg_win_a`` or ``cfg_win_b``
during a solve reaches the canceller at once but the solve only at its next round. These
registers must be written with cfg_ref_lms_enable low.

Clock gating
^^^^^^^^^^^^

``lms_clock_enable`` and ``avg_clock_enable`` are formed on core_clk from the ``y`` stream, the
update bus, the enables and registers of the gated logic that change only while their clock
runs. Every event that changes a gated register raises the enable in the same cycle, so the
registers that the free side reads (statuses, ``avg_ready``, pulses, memory requests) never
hold a value that missed an event. A pulse or request register keeps its clock enabled until
it has fallen.

The LMS clock runs for each ``y`` sample in the burst window, while a product or an increment
is in flight, while a step of the solve runs, and for the slots ``p = 0 .. 8`` that have a
pending offer. The averager's
clock runs for each reference line start, each sample of a capture, the capture pipeline, a
sample with either lock low, a rise of the vs tag, and changes of the enable. In the unit test
(case ntsc, with one whole solve) the LMS clock was enabled for 486,063 of 2,488,235 cycles
(19.5%).

Reset and enables
^^^^^^^^^^^^^^^^^

The pipeline reset clears every register of both units. The SRAM contents are kept, so the
stored waveform survives a pipeline reset, while the average is rebuilt by the next round. A
solve in progress is dropped. The
windows acknowledge nothing while the reset is asserted, and an access pending at its end is
served from the first cycle after it.

With cfg_ref_lms_enable low the averager is idle with ref_aligned, ``avg_field_count`` and
``avg_ready`` low, the engine's solve is idle and no step is offered. When the enable is set again, probing starts at the next reference line start. With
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
     - a capture is running, from the reference line start of a captured field (probe or
       average) to its capture sample 511, or the average is held for the engine (through the
       solve)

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
       ``S = W + 1,016``), bit-exact against the model through whole solves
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
the second), the near values of the same stream and the update bus with 10-cycle slots, and
loads the waveform through the wave window. Vectors come from the reference model. It checks
every offer at its take, the statuses at every slot, the event count, reads of the wave window,
and reads of the average window in every second slot from position 450 to 800 of each line
while the average is held. Those reads see the held average before the first window close and
the error between the sweeps of the solve. Two copies of the units run side by side, one on
gated clocks and one on the free clock, and their statuses and pulses must agree in every
cycle. The engine's assertions (among them a window close during a solve step and two solve
accesses on the average port in one cycle) run in both copies.

.. list-table:: Unit test results (make unit-lms)
   :header-rows: 1

   * - Case
     - Content
     - Takes checked
     - Result
   * - ntsc
     - NTSC, echo at delay 3, one whole solve, 24,020 average reads, random wave reads
     - 2,610
     - pass
   * - pal_far
     - PAL, echo at 810, ``S = W + 802``, window B at 806, one whole solve, 24,051 average
       reads
     - 2,610
     - pass
   * - lock
     - PAL, rounds of 4 fields. A loss of sync lock as the first solve starts, a loss of
       carrier lock and both enables dropped during it, a second whole solve, and a loss of
       carrier lock inside the capture of the next round (alignment kept), 38,216 average
       reads
     - 3,150
     - pass
   * - near_ghost
     - NTSC, the echo of the model case near_ghost (0.3 of the composite signal at delay 1,
       baseband gain -0.0285 - 0.2986j) on a noise-like waveform, burst LMS off, one whole
       solve
     - 2,610
     - pass, residual -41.5 dB
   * - enable_take
     - the engine alone, an enable lowered around a burst increment, a solve step or the
       last take of a solve, 252 cases
     - 78,243 applied in each copy
     - pass (release 1.1's engine: fail, 36 failing cycles in 30 cases)

In case near_ghost the vector generator sums the steps that the model offers at their takes,
which the testbench matches take by take, and runs the recursive canceller with those taps on
``16 Wv`` carrying the same echo. The residual echo is -10.5 dB with the taps at zero and -41.5
dB after the solve, against the -30 dB limit of the model cases. The tap at delay 1 ends at
-0.0264 - 0.2948j. The figure is on the reference waveform only, not on test lines.

Before the testbench, ``check_block_solve.py`` runs the model's solve on averages built from one
echo (delays 1, 3 and 810, the last through ``S = W + 802``) with a noise-like waveform and the
taps at zero, taking every offered step at once. The echo's tap must come within 0.01 of the
echo gain and every other tap below 0.01. All three pass. The check covers the model only.

The testbench was seen to reject each of these bad inputs, which ``make unit-lms`` runs every
time: a wrong expected step (``bad_step``), a wrong word of the held average (``bad_average``),
a wrong word of the error during a solve (``bad_error``), and a line start inserted 142 slots
after a step's window close, which the engine's assertion reports as a window close during a
step (``bad_early_close``). The residual check of near_ghost fails on the same steps scaled by
0.9 (-29.1 dB, ``bad_taps``). Before the solve, the testbench was also seen to fail on a copy of
the averager whose clock enable lacks the term for a change of the enable.

The following are not covered: a write to the waveform or to a tap during a solve, a pipeline
reset during a solve, a change of the capture configuration while enabled, ``TAPS`` other than
16, and mutation testing of these units. The assertion on two solve accesses at the average
port was not seen to fail, because no bad input reaches it without a change of the RTL.

Enable against a take
"""""""""""""""""""""

The testbench ``tb_lms_enable`` runs the engine alone, with memories that answer after the
averager's two cycles, on a gated and a free-running copy. The update bus is driven as the canceller
drives it, with ``upd_pos`` set one, two or nine cycles before a take of one cycle at the slot
start (one is what the canceller gives when its input buffer was empty).
Each case starts from reset and brings the engine to one of four offers: the burst increment of slot
0 or of slot 7, the first step of a solve, or the last take of a solve (tap 15 of pass 7, after 136
window closes). Then cfg_burst_lms_enable, cfg_ref_lms_enable or both fall in one cycle, from two
cycles before ``upd_valid`` rises to the cycle after the take, and stay low. A cycle fails if a take
meets an offer whose own enable is low (cfg_ref_lms_enable in slot 8, cfg_burst_lms_enable in slots
0 to 7), if ``avg_consumed`` or ``event_ref_done`` is high in any cycle but the one after a last
take that stands, or if the offer is missing at its take when only the other enable fell or the
enable fell after the take. At the lead of nine cycles the cycle two before the rise is the take of
the slot before, so that offer is held to the same rule. On the RTL of release 1.1 the test
failed in 26 cycles of 22 cases at the leads of two and nine cycles (commit 7db555e). Each is a
take in the first cycle with the offer's enable low (22) or the events in the cycle after such a
last take (4), and no case fails where the enable falls earlier or later, or where only the other
enable falls. The lead of one cycle was added after the review of release 1.2 (finding E-7); with
it the test fails on release 1.1's engine in 36 cycles of 30 cases. On a copy of the engine whose
``upd_valid`` is the held offer gated by the offer's own enable, with the take decided on that
output, all 204 cases of the first two leads passed (copy not kept), and all 252 pass on the
engine of release 1.2, which is built that way (make unit-lms). Built and run alone in the simulator at commit 7db555e, the test took 14 s and 17 s
in two runs. Three of the failing lines on release 1.1:

::

    ERROR solve step, cfg_ref_lms_enable lowered at take, lead 2: cycle take: gated copy applies tap 0 of slot 8 with cfg_ref_lms_enable low; free copy applies tap 0 of slot 8 with cfg_ref_lms_enable low
    ERROR last take, cfg_ref_lms_enable lowered at take, lead 2: cycle take+1: gated copy avg_consumed 1 event_ref_done 1, expected 0; free copy avg_consumed 1 event_ref_done 1, expected 0
    ERROR burst slot 0, cfg_burst_lms_enable lowered at take, lead 2: cycle take: gated copy applies tap 0 of slot 0 with cfg_burst_lms_enable low; free copy applies tap 0 of slot 0 with cfg_burst_lms_enable low

Known weaknesses
^^^^^^^^^^^^^^^^

Up to release 1.1 the bus's ``upd_valid`` was the holding register itself, so a take in the
first cycle after an enable fell still applied the offer, and at the last take of a solve also
pulsed ``avg_consumed`` and ``event_ref_done``. Release 1.2 gates the register with the offer's
enable (Update bus). The enable cases of the unit test fail on the engine of release 1.1 and pass
on that of 1.2 (Unit test, Enable against a take).

The alignment rests on four probe signs. A wrong sign from a noisy or ghosted probe field can
match another position of the sequence, and the round is then averaged with wrong weights. No
check of the average against the waveform follows the alignment.

The block solve identifies the taps only within the band of the stored waveform. On the
narrow-band waveform of the unit test cases ntsc and pal_far the echo is spread over
neighbouring taps (ntsc: echo 0.25 at delay 3, steps summing to 0.137 at delay 1 and 0.097 at
delay 3), because the regressors of neighbouring delays are nearly collinear there. The same was
seen with the model on a slow chirp. An echo that the taps cannot follow drives the
near taps far from it with either update: with a baseband gain of 0.3 at delay 1 (a quadrature
echo of the composite signal) the residual after 40 fields was -4.1 dB with one gradient step
and -2.9 dB with the block solve, against -12.7 dB before adaptation and -13.2 dB with the
taps at the echo gain. These runs used a copy of near_echo with that gain and the model's solve
before it was built in the RTL (step rounded to nearest, 24-bit error), and are not kept as
cases.
