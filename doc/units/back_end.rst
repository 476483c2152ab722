Back end
~~~~~~~~

The back end turns the canceller output back into composite video. The interpolator doubles the
rate of the complex stream ``y`` to 27 MS/s, the remixer turns it back up to the subcarrier with
the phase that each sample had at the mixer and forms the real output code with a Hilbert
transformer, and the video output unit carries the codes and flags into the vid_clk domain and
drives the east pads. The units are the modules ``interpolator``, ``remixer`` (with
``hilbert_filter`` and the carrier unit's ``carrier_table``) and ``video_output``. The bit-exact
model is in ``model/back_end.py`` (classes ``Interpolator`` and ``Remixer``, and ``VideoOutput``,
which passes the codes unchanged).

The interpolator and the remixer are on pipe_rst_n. The video output unit is on the two video
resets.

Interpolator
^^^^^^^^^^^^

The interpolator inserts a zero before each input sample and filters the result with a 15-tap
halfband of gain 2. The centre tap is 1 and the odd offsets carry the coefficients below, at a
scale of ``2**15``. The outer taps sum to ``2**14``, so the DC gain is exactly 1 at the output
rate.

.. list-table:: Interpolation coefficients
   :header-rows: 1

   * - Offset from centre
     - 0
     - 1
     - 3
     - 5
     - 7
   * - Coefficient
     - 32768
     - 20325
     - -5378
     - 2017
     - -580

They come from an equiripple design on the passband from 0 to 4.5 MHz with the DC gain held
(``tests/unit/back_end/design_filters.py``, which writes ``filter_coefficients.txt``). The
passband ripple is within 0.386% and the stopband from 9.0 MHz is 48.3 dB down. The 15 taps are
set by the latency budget below, with a passband that still covers the PAL subcarrier.

With ``d[n]`` the ``n``-th ``y`` sample since the pipeline reset (zero before it), the input
``d[n]`` gives two output samples:

``first = d[n - 4]``

``second = sat16((20325 * (d[n-4] + d[n-3]) - 5378 * (d[n-5] + d[n-2]) + 2017 * (d[n-6] + d[n-1]) - 580 * (d[n-7] + d[n]) + 2**14) >> 15)``

for I and Q separately. The first is exact and needs no rounding. Both carry the tags of
``d[n - 4]``, and line_start is cleared on the second. The group delay is 7 samples at 27 MS/s.

One multiplier serves both parts and all four pairs. The products of sample ``n`` are not formed
together: the pairs that do not contain ``d[n]`` are already summed in the idle part of the
previous slot, so only the outer pair ``d[n - 7] + d[n]`` remains when ``d[n]`` arrives. Each
pair is formed by one adder, multiplied in one stage as two products (the coefficient split into
a signed upper and an unsigned lower byte, 79 and 101 for 20325), the two products are added in
the next stage, and the result is added to the sum of its part in the one after. The sums are
32 bits wide, which holds every value, and start at the rounding constant ``2**14``. After a
pipeline reset both sums hold ``2**14``, which is the sum of the zero history.

The history holds ``d[n]`` to ``d[n - 6]`` for I and ``d[n]`` to ``d[n - 7]`` for Q, and the
tags of ``d[n - 1]`` to ``d[n - 4]``. The I outer pair is formed from ``y_i`` in the ``y_valid``
cycle, before the history shifts, so I needs no eighth entry.

.. list-table:: Interpolator schedule (cycle 0 has ``y_valid``)
   :header-rows: 1

   * - Cycle
     - Pair formed
     - Coefficient
     - Output
   * - 0
     - I: ``d[n] + d[n - 7]``
     - -580
     - ``d[n - 4]`` loaded
   * - 1
     - Q: ``d[n] + d[n - 7]``
     - -580
     - ``ip_valid``, first sample
   * - 3, 4
     - I, Q: ``d[n - 2] + d[n - 3]``
     - 20325
     -
   * - 5, 6
     - I, Q: ``d[n - 1] + d[n - 4]``
     - -5378
     - cycle 5: sums of sample ``n`` loaded; cycle 6: ``ip_valid``, second sample
   * - 7, 8
     - I, Q: ``d[n] + d[n - 5]``
     - 2017
     -

The pairs of cycles 3 to 8 belong to sample ``n + 1``. The outer pair of a cycle ``c`` reaches its
sum in cycle ``c + 3``, so the I sum of sample ``n`` is complete from cycle 4 and the Q sum from
cycle 5, and the first pair of sample ``n + 1`` replaces them in cycles 6 and 7. Both sums are
shifted right by 15 and saturated to 16 bits as they are loaded into ``ip_i`` and ``ip_q``.

The first sample leaves one cycle after ``y_valid`` and the second five cycles after the first,
as before the multiplier was shared. ``ip_i``, ``ip_q`` and ``ip_tags`` hold their values until
the next output, which the remixer relies on. ``y_valid`` must not come before cycle 9, which an
assertion checks. At the canceller's shortest slot of 9 cycles the two samples of consecutive
inputs are still 4 cycles apart, which the remixer needs.

Remixer
^^^^^^^

Phase pairing
"""""""""""""

The remixer writes ``mx_phase`` into a phase memory of 36 entries at every ``mx_valid`` and reads
it for each ``ip`` sample. Both indices start at the pipeline reset, the read index 8 entries
behind the write index, and the entries are cleared so that ``ip`` samples 0 to 7 take phase 0.
``ip`` sample ``m`` takes the phase of mixer sample ``m - 8``. The offset follows from the sample
counts alone. The decimator's output ``k`` is centred on mixer sample ``2k`` because it emits
nothing for its zero history, and the interpolator's first output for input ``k`` is
``d[k - 4]``, so ``ip`` sample ``2k`` is centred on mixer sample ``2k - 8``. The sync separator
keeps every line even, so the pairing never slips.

The depth follows from the number of phases held. When ``ip`` sample ``m`` arrives, the mixer was
11 to 16 samples ahead of it in the bench runs, so the memory holds 19 to 24 phases. Each sample
waiting in the canceller's input buffer adds two, and the buffer holds at most four, so at most 32
phases are held when an ``ip`` sample arrives. The bench run spi came to 22 samples ahead. Its
phase is read for the last time two cycles later, when up to two more can have been written, which
36 entries hold. Assertions check that the phase is written before it is first read and not
overwritten before it is last read. The unit test runs a segment at the longest wait.

Rotation
""""""""

With ``c = cos theta`` and ``s = sin theta`` from ``carrier_table`` (12 bits, amplitude 2047),

``re = (ip_i * c - ip_q * s + 512) >> 10``

``im = (ip_i * s + ip_q * c + 512) >> 10``

are 18-bit signed values. One multiplier forms the four products one per cycle, each as two
partial products split on bit 6 of the table value, which are added in the next stage and
accumulated in the one after. The table is used once a cycle as well. It gives only the sine,
and ``c`` is read as the sine of ``theta + 256``, which the model defines as the cosine.

Output forming
""""""""""""""

The Hilbert transformer has 15 taps, antisymmetric, with coefficients at the odd offsets only
(scale ``2**15``):

.. list-table:: Hilbert transformer coefficients
   :header-rows: 1

   * - Offset ``k``
     - 1
     - 3
     - 5
     - 7
   * - ``h_k``
     - 19936
     - 6864
     - 2452
     - 1800

Its gain is ``Hg = 2 * sum h_k sin(2 pi f k / 27 MHz) / 2**15``. The coefficients are not fitted
to a unit ``Hg``. They are fitted to the gain of the whole output for NTSC and PAL from 0 to
5.5 MHz, as Review case C-3 below explains, so ``Hg`` lies between 0.963 and 1.044 from 2.3 to
5.5 MHz and reaches 0.797 at 1 MHz. With ``re[n]``, ``im[n]`` for ``ip`` sample ``n``,

``H[n] = sum h_k * (im[n - 7 - k] - im[n - 7 + k])``

``v[n] = re[n - 7] * 2**15 - H[n]``

``code[n] = sat10u(((v[n] * 1025 + 2**30) >> 31) + cfg_blank_level)``

``cfg_blank_level`` is the same register field that the mixer subtracts (reset value 240), so
blanking leaves at its own code. The scaling undoes the mixer's ``2047 / 2**6`` and the
remixer's 2047, with a gain of ``2047**2 * 1025 / 2**32 = 0.99999928``. The rounding to
``2**-10`` of ``re`` and ``im`` keeps 6 bits below the output code.

With every tap at zero a flat input does not leave exactly at its own code. The filters pass it
at their gain near dc, and it leaves a component at 13.5 MHz whose sampled size depends on the
NCO phase (Review case C-3 below). At a ``cfg_blank_level`` of 240 the output of a flat input of
any code from 0 to 1,023 lies from one code below to two codes above the input in NTSC, and from
three codes below to one above in PAL. At other blanking levels, with the input up to 1,023 codes
from blanking, it lies within three codes in NTSC and four in PAL (chip model, docs-16).

The Hilbert transformer has one multiplier. It takes the difference of two ``im`` samples in one
stage, multiplies it by ``h_k / 4`` (every ``h_k`` is a multiple of 4) as two partial products
split on bit 7, adds them in the next stage and subtracts the product from the sum in the one
after. The sum starts at ``re[n - 7] * 2**13``, so it ends at ``v[n] / 4``, and the code is formed
from it as ``sat10u((((v / 4) * 1025 + 2**28) >> 29) + cfg_blank_level)``, which equals the form
above. The terms for ``k = 1, 3, 5`` use only samples already in the line, so they go first, and
the term for ``k = 7`` takes ``im[n]`` as it arrives.

``rm_flags`` is ``{field, vs, hs}`` from bits 3, 2 and 1 of ``ip_tags``, delayed by the same 7
samples.

.. list-table:: Remixer schedule of ``ip`` sample ``n`` (stage 0 has ``ip_valid``)
   :header-rows: 1

   * - Stage
     - Rotation
     - Hilbert transformer
     - Other
   * - 0
     - operand ``ip_i``
     -
     - angle ``theta + 256`` loaded
   * - 1
     - product ``ip_i s``, operand ``ip_q``
     -
     -
   * - 2
     - product ``ip_q c``
     - difference ``k = 1``
     - last read of the phase memory
   * - 3
     - product ``ip_i c``, sum starts
     - difference ``k = 3``
     - flags into their line
   * - 4
     - product ``ip_q s``, ``im`` complete
     - difference ``k = 5``
     -
   * - 5
     - sum starts again
     - difference ``k = 7``, ``im[n]`` into the line, sum starts from ``re[n - 7] * 2**13``
     -
   * - 6
     - ``re`` complete
     -
     -
   * - 7
     -
     - ``re[n]`` into the line
     -
   * - 8
     -
     - last product subtracted
     -
   * - 9
     -
     -
     - code and flags loaded
   * - 10
     -
     -
     - ``rm_valid``

A step named in a stage is registered at the end of that stage. Samples are at least four cycles
apart, so no stage serves two samples at once. The interpolator holds ``ip_i``, ``ip_q`` and
``ip_tags`` until its next output, and the remixer reads them in stages 0 to 3. Assertions check
both.

Review case C-3
"""""""""""""""

With all taps zero a subcarrier left at half gain, because the decimator removes the negative
image of video frequencies above about 2.3 MHz. The output forming above is the fix. It is
checked on the model with ``tests/unit/back_end/response.py``, which sends a 200-code tone
through the mixer, the decimator, the interpolator and the remixer with the canceller bypassed
and fits the output at the tone frequency. The tones lie on a 0.25 MHz grid from 0.5 to
5.5 MHz, with both subcarriers added, and each must leave at a gain within 2% of 1.

A video tone at ``f`` reaches baseband as two images, ``f - fsc`` and ``-(f + fsc)``, which pass
the decimator and the interpolator at gains ``G1`` and ``G2``. The output gain is then

``G = (G1 + G2) / 2 + Hg (G1 - G2) / 2``

so ``Hg`` does not matter where the images pass alike, and must be 1 where only one passes.
Between these cases a shortfall of ``Hg`` costs ``(1 - Hg) (G1 - G2) / 2``. With the first
Hilbert coefficients (20180, 5560, 1924, 720), fitted to a unit ``Hg`` from 2.3 to 5.5 MHz, PAL
tones from 0.75 to 1.75 MHz failed. Their negative images lie 5.2 to 6.2 MHz below the
subcarrier, in the transition bands of the decimator and the interpolator, while ``Hg`` is
still low. ``design_filters.py --images`` computes ``G1``, ``G2`` and ``Hg`` from the
coefficients. At the five failing tones its prediction of ``G`` agreed with the measured gain
within 0.0002, so the rounding of the arithmetic plays no part there.

.. list-table:: PAL tones with the first Hilbert coefficients (design_filters.py --images and response.py)
   :header-rows: 1

   * - Tone (MHz)
     - ``G1``
     - ``G2``
     - ``Hg``
     - ``G`` predicted
     - ``G`` measured
   * - 0.75
     - 1.0016
     - 0.9095
     - 0.515
     - 0.9793
     - 0.9792
   * - 1.00
     - 0.9993
     - 0.8402
     - 0.654
     - 0.9718
     - 0.9716
   * - 1.25
     - 0.9976
     - 0.7482
     - 0.769
     - 0.9688
     - 0.9690
   * - 1.50
     - 0.9968
     - 0.6372
     - 0.859
     - 0.9714
     - 0.9712
   * - 1.75
     - 0.9970
     - 0.5148
     - 0.924
     - 0.9788
     - 0.9789

A 15-tap Hilbert transformer with odd taps cannot reach a gain near 1 at 1 MHz and hold it to
5.5 MHz. The coefficients are therefore fitted by ``design_filters.py`` to ``G`` itself, for
NTSC and PAL together from 0 to 5.5 MHz, as a minimax fit rounded to multiples of 4. The band of
0.5 MHz on each side of a standard's own subcarrier counts 1.5 times. With equal weights the
worst tone was 1.0163 (NTSC, 4.75 MHz), but the NTSC bars of the zero-tap model case lost 1.8%
of their chroma, against 1.3% with the weight. The interpolator, the tap count, the schedule and every word
length are unchanged, so the fix adds no latency and no register. The bench run workload measured
43 vid_clk cycles from pad to pad after the change, as before it.

Two other forms were tried on the model and not kept. Fitting the interpolator and the Hilbert
transformer together gave a worst tone of 1.0114, but it spread the ripple to dc, where the
luminance gain is set by the two halfbands at the subcarrier: 1.011 in both standards, which
raised the in-band error of the zero-tap cases to -39.4 dB, and the interpolator's stopband fell
to 35.7 dB. A longer Hilbert transformer needs a fifth product in a slot of four cycles and two
more samples of delay.

The run of ``response.py`` at this revision gave:

.. list-table:: Gain from ADC code to output code, all taps zero (response.py)
   :header-rows: 1

   * - Tone (MHz)
     - NTSC before
     - NTSC after
     - PAL before
     - PAL after
   * - 0.50
     - 1.0000
     - 0.9990
     - 0.9891
     - 0.9912
   * - 0.75
     - 0.9995
     - 0.9987
     - 0.9792
     - 0.9855
   * - 1.00
     - 0.9967
     - 0.9973
     - 0.9716
     - 0.9834
   * - 1.25
     - 0.9960
     - 0.9980
     - 0.9690
     - 0.9868
   * - 1.50
     - 0.9955
     - 1.0005
     - 0.9712
     - 0.9957
   * - 1.75
     - 0.9978
     - 1.0050
     - 0.9789
     - 1.0068
   * - 2.00
     - 1.0007
     - 1.0098
     - 0.9882
     - 1.0143
   * - 2.25
     - 1.0018
     - 1.0112
     - 0.9967
     - 1.0153
   * - 2.50
     - 1.0050
     - 1.0101
     - 1.0029
     - 1.0129
   * - 2.75
     - 1.0048
     - 1.0048
     - 1.0057
     - 1.0056
   * - 3.00
     - 1.0026
     - 0.9967
     - 1.0053
     - 0.9972
   * - 3.25
     - 1.0010
     - 0.9912
     - 1.0037
     - 0.9927
   * - 3.50
     - 0.9986
     - 0.9892
     - 1.0015
     - 0.9912
   * - 3.58
     - 0.9980
     - 0.9894
     - 1.0009
     - 0.9912
   * - 3.75
     - 0.9978
     - 0.9916
     - 0.9993
     - 0.9934
   * - 4.00
     - 0.9999
     - 0.9990
     - 0.9992
     - 0.9989
   * - 4.25
     - 1.0023
     - 1.0072
     - 1.0006
     - 1.0057
   * - 4.43
     - 1.0045
     - 1.0119
     - 1.0013
     - 1.0084
   * - 4.50
     - 1.0056
     - 1.0127
     - 1.0005
     - 1.0100
   * - 4.75
     - 1.0069
     - 1.0153
     - 1.0033
     - 1.0116
   * - 5.00
     - 1.0064
     - 1.0109
     - 1.0050
     - 1.0071
   * - 5.25
     - 1.0029
     - 0.9991
     - 1.0041
     - 0.9999
   * - 5.50
     - 1.0001
     - 0.9838
     - 1.0005
     - 0.9855

Every tone leaves with the input's phase at the 15-sample pairing offset. The worst gain after the
fix is 0.9834 (PAL, 1.0 MHz), within the 2% of the check. Before the fix five PAL tones failed,
the worst at 0.9690 (1.25 MHz). The prediction of ``--images`` agreed with both runs within
0.0016 at every tone, and it gives 0.9831 to 1.0169 over the whole band from 0 to 5.5 MHz.

The check centres the output on code 512, the offset of its input. At the blanking level of 240,
PAL tones from 2.0 to 2.5 MHz and NTSC tones from 2.5 to 3.5 MHz, with their image at 13.5 MHz
minus the tone, reached below code 0 and clipped, which read up to 1.4% low (PAL, 2.25 MHz).
The figures above are from the check with that fault removed. The fix has a cost elsewhere. Where only the positive image passes,
the gain now follows ``(1 + Hg) / 2`` instead of staying within 0.25% of 1, so the chroma band
moved by about 1% (NTSC 0.9894 and PAL 1.0084 at the subcarrier), and the in-band error of the
zero-tap model cases rose from -58.8 to -49.1 dB (NTSC) and from -54.5 to -49.9 dB (PAL), within
their limit of -35 dB.

.. list-table:: Zero-tap model cases (make model-cases)
   :header-rows: 1

   * - Case
     - In-band error before
     - In-band error after
     - Chroma gain before
     - Chroma gain after
   * - zero_taps_ntsc
     - -58.8 dB (0.37 codes rms)
     - -49.1 dB (1.12 codes rms)
     - 0.9954 to 1.0005
     - 0.9869 to 0.9915
   * - zero_taps_pal
     - -54.5 dB (0.60 codes rms)
     - -49.9 dB (1.02 codes rms)
     - 1.0011 to 1.0014
     - 1.0085 to 1.0090

Near dc the gain is that of the decimator and the interpolator at the subcarrier, which the fix
does not change: 1.0006 for NTSC and 0.9987 for PAL by the prediction of ``--images``. A flat
input also leaves a component at 13.5 MHz, where consecutive output samples alternate about the
mean by an amount that depends on the NCO phase (up to three codes apart in NTSC and four in PAL
at a ``cfg_blank_level`` of 240, docs-16). The tones leave a component at 13.5 MHz minus the
tone frequency (for example 10.5 MHz at a quarter of the tone for a 3.0 MHz NTSC tone), the
interpolator's image of the part of the negative image that lies in the halfband transition. It
is above the video band.

Video output
^^^^^^^^^^^^

The video output unit writes each ``rm`` sample as a 13-bit word ``{rm_flags, rm_data}`` into an
asynchronous FIFO of 16 words, from core_clk to vid_clk. The vid_clk side waits until the read
level first reaches 4, then reads one word every vid_clk cycle into the output registers
``vout_data``, ``vout_hs``, ``vout_vs`` and ``vout_field``. These registers drive the pads with
no logic after them. Before the start and while not started they hold 0. ``output_started`` is
the started state, synchronized into core_clk.

.. list-table:: Video output states (vid_clk side)
   :header-rows: 1

   * - State
     - Read
     - Leaves when
   * - waiting
     - none, outputs 0
     - the read level reaches 4 and the core side is out of reset: the head word goes out at once
   * - running
     - one word a cycle
     - the FIFO is empty when a read is due (underflow), or a flush is requested
   * - flushing
     - every word present, outputs 0
     - the core side withdraws the request, after the FIFO has been reported empty

An underflow toggles a flag that is synchronized into core_clk, and each change pulses
``event_error`` for one cycle. The unit then waits for the start level again.

A write that finds the FIFO full (overflow) pulses ``event_error`` and starts a flush. The core
side stops writing and requests the flush through a synchronizer. The vid_clk side drains the
FIFO and reports it empty, the core side withdraws the request, and writing resumes only after
the vid_clk side has withdrawn its report and returned to waiting. No word written after the
flush can be drained, and the restart then takes the same start level as at start-up. Words that
arrive during the flush are dropped.

With the data path locked to vid_clk, the FIFO neither fills nor empties, and the latency stays
the one set at the start. A restart can set it one vid_clk cycle longer or shorter, by the phase
at which the fourth word arrives.

The two video resets are asserted together by the clock and reset unit and released each in its
own domain. A word is written only while the vid_clk side is seen out of reset through a
synchronizer, and read only while the core side is seen out of reset, so neither side moves
while the other is still held. A reset of one side alone is not produced by the clock and reset
unit and is not supported. It would leave the FIFO pointers apart until the next flush.

Latency
^^^^^^^

From the ``y_valid`` of a canceller sample to the ``rm_valid`` of the code that carries it there
are 86 core_clk cycles at slots of 10 cycles, about 17 samples at 27 MS/s: 70 cycles for the seven
slots until ``y[n + 7]``, whose second output completes that code, 6 in the interpolator and 10
in the remixer. The remixer takes two cycles more than with parallel multipliers, because each
product and each sum has a stage of its own, and the interpolator's timing is unchanged. The unit
test measured 81 to 87 cycles from the edge that raises ``y_valid`` to the one that raises
``rm_valid``, with canceller slots of 9 and 10 cycles. The plan allows 18 samples. In the bench
run workload the pad-to-pad latency is 43 vid_clk cycles.

In the unit test the time from the core_clk edge that writes a word to the vid_clk edge that
loads it into the output registers was 4.0 to 6.4 vid_clk cycles, with the data path's arrival
jitter of up to 6 core_clk cycles, at 5 to 1 and with vid_clk 108 ppm and 1,755 ppm slow and
108 ppm fast. This covers the start level, the pointer synchronizer and the output register, for
which the plan allows 7.

Size
^^^^

Every multiplier, adder and table of the interpolator and the remixer serves one product or sum
a cycle. The counts below are logic cells from ``make cell-count``, which keeps each unit apart
and flattens its submodules, at the slow corner (1.08 V, 125 C).

.. list-table:: Logic cells (make cell-count)
   :header-rows: 1

   * - Unit
     - Parallel multipliers
     - Shared multipliers
     - Registers before
     - Registers after
     - Plan
   * - interpolator
     - 5,242
     - 2,893
     - 886
     - 466
     - 2,500
   * - remixer with the Hilbert transformer
     - 12,022
     - 6,456
     - 1,713
     - 1,099
     - 1,000

Most of what remains is storage. A register that holds its value between samples takes three
cells in this library (the flip-flop, an AND-OR gate and an inverter), against one for a register
that loads in every cycle. A trial shift register of 144 such bits took 432 cells. The remixer
holds 360 bits of phases and 378 bits of ``re`` and ``im`` history, and the interpolator 240 bits
of history, 32 of tags and 104 of sums and outputs. Synthesized with its submodules kept apart,
the remixer's own logic (phase memory, rotation, output code) counts 3,104 cells with 572
registers, the Hilbert transformer 2,869 with 527, and the table 430. The remixer is therefore
well above the plan's 1,000 cells, which did not count the phase memory, the rotation or the
Hilbert transformer.

From release 1.1 the interpolator's history, tags, sums and outputs and the remixer's phase
memory, indices, flags, output code and Hilbert history sit behind clock gates (specification,
Clock gates), which removes their multiplexers: by ``make cell-count`` the interpolator counted
2,218 logic cells and the remixer 4,798 with the gates of all but the sums and the read index.

Without the angle register in front of the table the remixer counted 7,269 cells, which points to
synthesis building the table once for each angle.

The Hilbert coefficients of Review case C-3 changed only the four constants of
``hilbert_filter``. With ``make cell-count`` the remixer went from 6,409 to 6,465 cells, with
the same 1,099 registers, and the chip total from 56,396 to 56,387. Units whose RTL did not
change moved by up to 80 cells in the same pair of runs (the canceller by -63, the decimator by
-80, the interpolator by +45), because the count is a timing-driven build of the whole chip and
its estimate of the core_clk miss went from 0.49 to 0.27 ns. Each count was repeated and gave
the same figures. Synthesis of the chip (``make synth``) with the frozen and the new
coefficients met core_clk by its layout estimate with 0.28 and 0.23 ns to spare. No Hilbert
path was among the 20 latest of either register-to-register report, whose worst path moved
from a canceller product (-0.97 ns) to an LMS product (-1.12 ns), although neither unit
changed. No layout was run with the new coefficients.

Synthesis of the chip (``make synth``) meets core_clk by its layout estimate with 0.16 ns to
spare (FLOW-040 in the synthesis log), where synth-2 of the run records gave 0.21 ns. In the
register-to-register timing report of the same run the Hilbert transformer's lower partial
product is the latest path of the chip at -0.95 ns, against -0.88 ns for the next, a product of
the canceller. Every product of this size ends in a ripple adder of about 25 bits. Other forms of
the Hilbert multiplier (a signed lower part, three partial products, the coefficients decoded in
the multiplier stage) gave -0.80 to -1.16 ns in the same report.

Verification
^^^^^^^^^^^^

The unit test (``tests/unit/back_end``) runs in the simulator with ``files.f``:

* ``tb_back_end`` plays the vectors of ``make_vectors.py`` through the interpolator and the
  remixer and compares every ``ip`` and ``rm`` sample with the model. The segments are full-scale
  random samples, tags and phases, NTSC tones with a detuned NCO phase cut by a pipeline reset in
  mid-traffic, PAL tones starting in the first cycle after that reset, and full-scale constants
  that saturate the interpolator and the output code. The blanking level is 512 in the random
  segment, 240 in the tone segments and 1023 in the constant one. Canceller samples come 9 or 10
  cycles apart and mixer phases every 5 or 6 cycles. Each canceller sample waits for the mixer
  to be 12 (random and constant segments), 16 (NTSC) or 24 (PAL) samples ahead, the last being
  the longest wait of the chip, so the phase memory is used to its depth. A corrupted expected
  file made it fail, and so did three bad inputs, each caught by its assertion: a wait of 30
  samples (phase memory overrun), of -8 samples (phase not yet written) and canceller samples 8
  cycles apart (``+lead=30``, ``+lead=-8``, ``+gap=8``).
* ``tb_video_output`` checks the start-up, outputs of 0 before a start, consecutive words at a
  constant latency, an underflow restart, an overflow flush and restart with one ``event_error``
  each, a video reset in mid-traffic and five resets at different phases, and that no word is
  written or read while a reset is held. It runs at 5 to 1 and with a frequency offset
  (``+vid_period=``). Three altered copies of the unit (start level 6, no flush, no underflow
  detection) each made it fail.
* ``design_filters.py --check`` fails when the model's coefficients differ from the design.
* ``response.py`` is the gain check of Review case C-3. It passes every tone, and it failed five
  PAL tones with the first Hilbert coefficients.

``tb_back_end`` also passed from a random start state of the interpolator and of the remixer (seeds
1 and 2 each), and ``tb_video_output`` from one of the video output unit (one seed). A netlist
run, and the video reset in every cycle of a transfer between the clocks (it was applied at five
phases), were not run. The assertion that ``ip_i``, ``ip_q`` and ``ip_tags`` stay unchanged while
the remixer reads them fired with canceller samples 8 cycles apart, but no input of the
interpolator within its rules can make it fail.
