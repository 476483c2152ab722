Canceller
~~~~~~~~~

The canceller (module ``canceller``) computes ``y[n]`` as the canceller arithmetic section
states, one input sample per slot of 10 core_clk cycles, or 9 when the next sample is already
waiting. It contains an input buffer, the slot sequencer, ``TAPS / 8`` tap units with a
coefficient bank beside each, the near shift register, and the history sequencer with the four
history banks. ``TAPS`` is 16, 24 or 32. Unit 0 is the near unit and takes taps 0 to 7. Units 1
and up are the window units and take the window taps in delay order, eight each.

.. list-table:: Canceller ports
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``
     - in
     - core_clk and the pipeline reset
   * - ``coef_rst_n``
     - in
     - reset of the coefficients and of the coefficient window
   * - ``cfg_cancel_enable``, ``cfg_freeze``, ``cfg_win_a``, ``cfg_win_b``, ``cmd_clear_taps``
     - in
     - configuration and the clear command
   * - ``dc_valid``, ``dc_i``, ``dc_q``, ``dc_tags``
     - in
     - input stream ``x``
   * - ``y_valid``, ``y_i``, ``y_q``, ``y_tags``
     - out
     - output stream ``y``, with the tags of ``x[n]``
   * - ``near_i``, ``near_q``
     - out
     - ``y[n-1]`` to ``y[n-8]`` while ``y_valid`` is high, ``y[n-d]`` in bits ``16*(d-1)`` up
   * - ``upd_take``, ``upd_pos``
     - out
     - coefficient update bus, canceller side
   * - ``upd_valid``, ``upd_tap``, ``upd_inc_i``, ``upd_inc_q``
     - in
     - coefficient update bus, LMS side
   * - ``coef_req`` to ``coef_rdata``
     - in, out
     - coefficient window of the register file
   * - ``hist_req`` to ``hist_rdata``
     - in, out
     - history window of the register file
   * - ``event_saturation``
     - out
     - one-cycle pulse with each ``y`` that saturated in I or Q


Input buffer and line position
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each ``dc_valid`` writes the sample into a ring buffer of four entries. A sample is accepted in
any cycle. A write to a full buffer is an overflow, which the input rate never causes and an
assertion reports.

Every sample has a decimated line position ``p``. ``p`` is 0 on a sample with line_start (tag
bit 0) and otherwise the previous sample's ``p`` plus one, held at 15. The buffer forms ``p`` for
the oldest buffered sample from the ``p`` of the sample that started before it, which gives the
same value because samples start in the order in which they arrive. After a pipeline reset the
previous ``p`` counts as 15, so positions start at the first line_start.


Slot schedule
^^^^^^^^^^^^^

A slot starts at the end of a cycle in which the oldest buffered sample has waited at least one
full cycle and no slot is in its cycles 0 to 7. The next slot therefore starts after cycle 8 when
a sample is waiting, and after cycle 9 or later otherwise. A sample written while the canceller is
idle starts two cycles later, and ``y_valid`` follows ``dc_valid`` by 16 cycles at the least.

The window units read the history banks in cycles 0 to 7 and get each sample two cycles later.
The near unit runs two cycles behind the reads, so that both kinds of unit present a tap to their
multipliers in cycles 2 to 9 and a single accumulator takes every product. Cycle 9 is cycle 0 of
the next slot when that slot has 9 cycles, which the two schedules allow because the next
slot's first operands come in its own cycle 2.

.. list-table:: Slot of sample n (cycle 0 is the first after the start)
   :header-rows: 1

   * - Cycle
     - Near unit
     - Window units
     - History banks and coefficients
   * - 0
     -
     - read request
     - unit ``k`` (1 up) reads bank ``(t + k - 1) mod 4`` in cycle ``t``, and a pending clear or
       write changes the coefficients
   * - 1
     -
     - read request
     - a taken increment, or a write that followed a clear, changes the coefficients
   * - 2 to 7
     - tap ``9 - c`` (delay ``10 - c``) in cycle ``c``
     - read request, and the sample read in cycle ``c - 2`` with its coefficient
     -
   * - 8
     - tap 1 (delay 2)
     - sample of cycle 6
     - ``y[n-1]`` written
   * - 9
     - tap 0 (delay 1)
     - sample of cycle 7
     - free for the history window
   * - 3 to 10
     - product stage
     - product stage
     -
   * - 4 to 11
     - accumulate
     - accumulate
     -
   * - 12
     - round, saturate, load ``y[n]``
     -
     -

The near unit takes the delay-1 tap in cycle 9. Its operand is the ``y`` register and its path is
the unit's operand register, the product stage, the accumulator and the rounding stage, 4 cycles
up to the load of ``y[n]`` against the 10 that the requirements allow. ``y[n]`` is in the
register from cycle 13, which is cycle 4 of the next slot when that slot has 9 cycles, five cycles
before the delay-1 tap needs it. While ``y[n-1]`` is still in flight at the start of slot ``n``,
which lasts at most to cycle 3, the near operands are taken one place further along the near
shift register.


Arithmetic
^^^^^^^^^^

A tap unit multiplies the coefficient ``c = C >> 8`` by the sample ``y`` as a complex product of
16-bit operands with three real products:

.. list-table:: Products of a tap unit
   :header-rows: 1

   * - Product
     - 16-bit factor
     - 17-bit factor
   * - ``k1``
     - ``y_i``
     - ``c_i + c_q``
   * - ``k2``
     - ``c_q``
     - ``y_i + y_q``
   * - ``k3``
     - ``c_i``
     - ``y_q - y_i``

The real part of ``c * y`` is ``k1 - k2`` and the imaginary part ``k1 + k3``. The factors and the
three sums are registered at the input of the unit. The product stage forms each product as two
25-bit parts, the 17-bit factor times the signed upper byte and times the unsigned lower byte of
the 16-bit factor. The accumulator stage subtracts the parts of every unit from one accumulator
for I and one for Q, so that the operand register, the product stage and the accumulator take
3 cycles.

The accumulator starts at ``x[n] * 2**15 + 2**14`` in cycle 4, so it holds the rounded value in
cycle 12 and ``y[n]`` is its bits 30 to 15. Where bit 30 and the bits above it are not all equal, ``y``
saturates to 32767 or -32768 and ``event_saturation`` is pulsed with ``y_valid``. The accumulator
has ``33 + clog2(TAPS)`` bits, 37 at 16 taps and 38 at 24 and 32. A complex product part is at
most ``2**31`` in magnitude, so the exact sum of ``TAPS`` of them with the start value stays
inside that width, and two's complement sums of that width give the exact result whatever the
order of the terms.

With ``cfg_cancel_enable`` low, every coefficient operand is zero and ``y[n] = x[n]``. The
history and the near shift register still record ``y``. ``cfg_cancel_enable``, ``cfg_win_a`` and
``cfg_win_b`` are sampled when a slot starts and hold for that sample. A window unit that reads
no sample in a cycle gets a zero sample, and the near unit a zero coefficient, so that idle units
add nothing and the accumulator needs no enable.

.. list-table:: Window taps by unit
   :header-rows: 1

   * - TAPS
     - Window length
     - Unit 1
     - Unit 2
     - Unit 3
   * - 16
     - 4
     - A 0 to 3, B 0 to 3
     -
     -
   * - 24
     - 8
     - A 0 to 7
     - B 0 to 7
     -
   * - 32
     - 12
     - A 0 to 7
     - A 8 to 11, B 0 to 3
     - B 4 to 11

Each unit holds two groups of four consecutive delays, and each group has one tap in every bank.
In cycles 0 to 3 a unit reads its first group and in cycles 4 to 7 its second, taking in cycle
``t`` the tap whose sample lies in the bank that it reads in that cycle. The tap number travels
with the read, and the coefficient is read in cycle ``t + 2`` together with the sample.


History memory
^^^^^^^^^^^^^^

The history banks ``hist_bank0`` to ``hist_bank3`` (``sram_256x32``) hold the last 1,024 output
samples. The sample with index ``m`` since the pipeline reset is at location ``m mod 1024``, in
bank ``m mod 4`` at word ``(m >> 2) mod 256``, as ``{q, i}``. Slot ``n`` writes ``y[n-1]`` in
cycle 8, and slot 0 writes nothing. A window tap of delay ``d`` reads location ``(n - d) mod
1024`` and takes zero for the sample when ``n < d``, that is, when the sample precedes the first
one since the pipeline reset. The banks' content after reset is never used.

The history window reads location ``hist_addr`` (the location, not a delay) in the first cycle in
which the slot leaves its bank free. ``hist_ack`` follows 2 cycles after that read with
``hist_rdata = {q, i}`` straight from the capture register of the bank, so the data is valid in
the acknowledge cycle only. At 32 taps every bank is free at least once in 4 cycles and in cycle 9,
so the acknowledgement comes within 7 cycles of ``hist_req``. A read of the location that the
running slot writes returns the new sample when it is served after cycle 8. No bank is ever
given two requests in one cycle, which an assertion checks.


Coefficients
^^^^^^^^^^^^

Each tap has a 24-bit ``C`` for I and for Q, in the coefficient bank of its unit. The
coefficients are reset by ``coef_rst_n`` alone and keep their values through a pipeline reset.
The units read them in cycles 2 to 9 of a slot. They change only in cycles 0 and 1 of a slot, or
while the canceller is idle (no slot in its cycles 0 to 9 and no sample buffered), so a slot sees
one set of values over all its reads. One value bus serves every bank, and at most one change
lands in a cycle. Each bank has one read port, the operand port, which a tap unit uses in cycles
2 to 9. The saturating adder pair for the increments reads the current coefficient through it in
cycle 1, and a register read takes its tap from it as the register port below describes.

Update bus. While the oldest buffered sample has ``p`` from 0 to 8, ``upd_pos`` shows ``p``,
otherwise ``4'hF``. ``upd_pos`` is stable for at least two cycles before that sample starts.
``upd_take`` is high in the cycle at whose end the sample starts, and only for ``p`` up to 8. If
``upd_valid`` is high in that cycle and ``cfg_freeze`` is low, the increment ``{upd_inc_i,
upd_inc_q}`` and ``upd_tap`` are taken into a register, and in cycle 1 the increment is added to
tap ``upd_tap`` with saturation to 24 bits, so the sample already uses the result. A tap number at
or above ``TAPS`` is ignored.

Register port. A coefficient read (``coef_req`` with ``coef_we`` low, ``coef_addr = 2k + part``,
part 0 for I and 1 for Q) goes through the operand port of the tap's bank. It is served in the
first cycle other than cycle 1 of a slot in which that port shows the tap, and acknowledged in
the next cycle with the value of the serving cycle. While no unit reads the bank the port shows
the requested tap, so the read is served at once, unless an increment taken at a slot start is
waiting for cycle 1 and is for another position of its bank. Every slot shows every tap of the
bank once in its cycles 2 to 9, so a read is served at the latest in cycle 9 of the slot after
the one in which it arrives, and the acknowledgement comes within 17 cycles of the request. This
holds in slots of 9 cycles as well, where cycle 9, in which the near unit shows tap 0, is cycle
0 of the next slot. Cycle 1 is left out because the changes of a slot start are only partly made
when it is sampled (a clear or a write in cycle 0 takes effect at its end, an increment or a
write after a clear at the end of cycle 1), while cycle 0 comes before all of them, so a read
never sees the changes of a slot start in part.

A write and the clear command that are pending when a slot starts take effect in cycles 0 and 1
of that slot, in the order of the table below. Those that arrive later wait for the next slot or
for the canceller to be idle. While it is idle they take effect at once, one a cycle: an
increment held over a pipeline reset first, then a clear, then a write. That increment does not
wait for the buffer to be empty, so it lands before any later slot takes another. The write is
acknowledged in the cycle after it takes effect. An address at or above ``2 * TAPS`` reads zero
and its write is dropped, though acknowledged.

.. list-table:: Coefficient changes in a slot
   :header-rows: 1

   * - Pending at the slot start
     - Cycle 0
     - Cycle 1
   * - clear
     - every tap zero
     -
   * - clear and write
     - every tap zero
     - written part set
   * - write
     - written part set
     - increment, unless it is for the written tap
   * - neither
     -
     - increment

.. list-table:: Changes that meet at one slot start
   :header-rows: 1

   * - Pending
     - Result
   * - clear
     - every tap zero, the increment dropped
   * - clear and write
     - every tap zero, then the written part set
   * - write and increment to the same tap
     - the written part set, the other part unchanged, the increment dropped
   * - write and increment to different taps
     - both applied

A sample model agrees with the chip when it applies, before each sample, first a pending clear,
then pending writes, then the increment for the sample's ``p``, under these rules. Changes that
took effect while the canceller was idle come before the next sample's increment and do not
drop it.


Resets
^^^^^^

``rst_n`` clears the input buffer, the slot sequencer, the tap pipelines, the near shift register,
the sample index and the history window. Samples buffered or in flight are lost, and no
``y_valid`` is given for them. The history banks keep their content, which the zero rule hides.
An update taken before the reset stays applied: it is added in cycle 1 or, if the reset comes
first, at once, since no slot is running then. While ``rst_n`` is low the history window gives no
acknowledgement, and a held request is served after the reset ends. ``coef_rst_n`` clears the
coefficients, a pending clear, a taken increment and the coefficient window.


Checks in the RTL
^^^^^^^^^^^^^^^^^

.. list-table:: Assertions
   :header-rows: 1

   * - Name
     - Property
   * - ``loop_operand_ready``
     - ``y[n-1]`` is in the ``y`` register when the near unit takes the delay-1 tap
   * - ``loop_closes``
     - ``y[n]`` is loaded within 10 cycles of that cycle, counting it
   * - ``outstanding_bound``
     - at most two samples between slot start and the load of ``y``
   * - ``no_bank_collision``
     - no history bank has two requests in one cycle
   * - ``no_input_overflow``
     - no sample is written into a full input buffer
