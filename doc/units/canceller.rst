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

Each ``dc_valid`` writes the sample into a buffer of four entries. A sample is accepted in any
cycle. A write to a full buffer is an overflow, which the input rate never causes and an
assertion reports.

Every sample is given its decimated line position ``p`` as it is written. ``p`` is 0 on a sample
with line_start (tag bit 0) and otherwise the previous sample's ``p`` plus one, held at 15. After
a pipeline reset the previous ``p`` counts as 15, so positions start at the first line_start.


Slot schedule
^^^^^^^^^^^^^

A slot starts at the end of a cycle in which the oldest buffered sample has waited at least one
full cycle and no slot is in its cycles 0 to 7. The next slot therefore starts after cycle 8 when
a sample is waiting, and after cycle 9 or later otherwise. A sample written while the canceller is
idle starts two cycles later, and ``y_valid`` follows ``dc_valid`` by 18 cycles at the least.

.. list-table:: Slot of sample n (cycle 0 is the first after the start)
   :header-rows: 1

   * - Cycle
     - Near unit
     - Window units
     - History banks
   * - 0 to 7
     - tap ``7 - t`` (delay ``8 - t``) in cycle ``t``
     - read request in cycle ``t``
     - unit ``k`` (1 up) reads bank ``(t + k - 1) mod 4``
   * - 2 to 9
     -
     - multiplier operands in cycle ``t + 2``
     -
   * - 8
     -
     -
     - ``y[n-1]`` written
   * - 11
     - last product accumulated
     -
     -
   * - 12
     -
     - last product accumulated
     -
   * - 13
     - final sum
     -
     -
   * - 14
     - round, saturate, load ``y[n]``
     -
     -

Tap ``7 - t`` has delay ``8 - t``, so the delay-1 tap enters in cycle 7. Its operand is the
``y`` register and its path is the near operand register, the tap unit's own operand register,
the multiplier, the complex combine, the accumulator, the final sum and the rounding stage,
8 cycles up to the load of ``y[n]``
against the 10 that the requirements allow. ``y[n]`` is in the register from cycle 15, which is
cycle 6 of the next slot when that slot has 9 cycles, one cycle before the delay-1 tap needs it.
While ``y[n-1]`` is still in flight at the start of slot ``n``, the near operands for delays 8 to
2 are taken one place further along the near shift register.


Arithmetic
^^^^^^^^^^

A tap unit multiplies the coefficient ``c_k = C_k >> 8`` by ``y[n - d_k]`` as a complex product
of 16-bit operands. The operands are registered at the input of the unit. The multiplier stage
forms each of the four real products as two parts, the coefficient times the signed upper byte
and times the unsigned lower byte of ``y``. The next stage adds the eight parts into the real and
imaginary parts of the complex product as 33-bit values, which are subtracted from a 40-bit
accumulator. From operand to accumulator the unit takes 4 cycles. The near accumulator starts at ``x[n] * 2**15 + 2**14`` and the window
accumulators at zero, so the final sum of all accumulators holds the rounded value and
``y[n]`` is its bits 30 to 15. Where bits 39 to 30 are not all equal, ``y`` saturates to 32767
or -32768 and ``event_saturation`` is pulsed with ``y_valid``. The 40 bits hold the largest sum
of 32 taps without overflow.

With ``cfg_cancel_enable`` low, every coefficient operand is zero and ``y[n] = x[n]``. The
history and the near shift register still record ``y``. ``cfg_cancel_enable``, ``cfg_win_a`` and
``cfg_win_b`` are sampled when a slot starts and hold for that sample.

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
``t`` the tap whose sample lies in the bank that it reads in that cycle.


History memory
^^^^^^^^^^^^^^

The history banks ``hist_bank0`` to ``hist_bank3`` (``sram_256x32``) hold the last 1,024 output
samples. The sample with index ``m`` since the pipeline reset is at location ``m mod 1024``, in
bank ``m mod 4`` at word ``(m >> 2) mod 256``, as ``{q, i}``. Slot ``n`` writes ``y[n-1]`` in
cycle 8, and slot 0 writes nothing. A window tap of delay ``d`` reads location ``(n - d) mod
1024`` and takes zero for the sample when ``n < d``, that is, when the sample precedes the first
one since the pipeline reset. The banks' content after reset is never used.

The history window reads location ``hist_addr`` (the location, not a delay) in the first cycle in
which the slot leaves its bank free. ``hist_ack`` follows 3 cycles after that read with
``hist_rdata = {q, i}``. At 32 taps every bank is free at least once in 4 cycles and in cycle 9, so
the acknowledgement comes within 8 cycles of ``hist_req``. A read of the location that the
running slot writes returns the new sample when it is served after cycle 8. No bank is ever
given two requests in one cycle, which an assertion checks.


Coefficients
^^^^^^^^^^^^

Each tap has a 24-bit ``C`` for I and for Q, in the coefficient bank of its unit. The
coefficients are reset by ``coef_rst_n`` alone and keep their values through a pipeline reset.
They change only at the end of a cycle in which no slot is in its cycles 0 to 7, so a slot sees
one set of values from cycle 0 to its last read in cycle 8.

Update bus. While the oldest buffered sample has ``p`` from 0 to 8, ``upd_pos`` shows ``p``,
otherwise ``4'hF``. ``upd_pos`` is stable for at least two cycles before that sample starts.
``upd_take`` is high in the cycle at whose end the sample starts, and only for ``p`` up to 8. If
``upd_valid`` is high in that cycle and ``cfg_freeze`` is low, ``{upd_inc_i, upd_inc_q}`` is added
to tap ``upd_tap`` with saturation to 24 bits, and the sample already uses the result. A tap
number at or above ``TAPS`` is ignored.

Register port. A coefficient read (``coef_req`` with ``coef_we`` low, ``coef_addr = 2k + part``,
part 0 for I and 1 for Q) is acknowledged in the next cycle with the value held in the request
cycle. A write and the clear command are held until the next slot starts, and take effect at its
start together with that sample's update. When no sample is buffered and no slot is in cycles 0
to 7, they take effect at once. The write is acknowledged in the cycle after it takes effect.
An address at or above ``2 * TAPS`` reads zero and its write is dropped, though acknowledged.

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
An update taken before the reset stays applied. While ``rst_n`` is low the history window gives no
acknowledgement, and a held request is served after the reset ends. ``coef_rst_n`` clears the
coefficients, a pending clear and the coefficient window.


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
