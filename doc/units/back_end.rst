Back end
~~~~~~~~

The back end turns the canceller output back into composite video. The interpolator doubles the
rate of the complex stream ``y`` to 27 MS/s, the remixer turns it back up to the subcarrier with
the phase that each sample had at the mixer and forms the real output code with a Hilbert
transformer, and the video output unit carries the codes and flags into the vid_clk domain and
drives the east pads. The units are the modules ``interpolator`` (with ``halfband_interpolation``
for each of I and Q), ``remixer`` (with ``hilbert_filter`` and the carrier unit's
``carrier_table``) and ``video_output``. The bit-exact model is in ``model/back_end.py`` (classes
``Interpolator`` and ``Remixer``, and ``VideoOutput``, which passes the codes unchanged).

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

The first sample leaves one cycle after ``y_valid`` (``ip_valid`` high in the second cycle) and
the second five cycles after the first. ``y_valid`` must not come while the pair is still going
out, which an assertion checks. At the canceller's shortest slot of 9 cycles the two samples of
consecutive inputs are still 4 cycles apart, which the remixer needs.

Remixer
^^^^^^^

Phase pairing
"""""""""""""

The remixer writes ``mx_phase`` into a buffer of 64 entries at every ``mx_valid`` and reads it
for each ``ip`` sample. Both counters start at the pipeline reset. ``ip`` sample ``m`` takes the
phase of mixer sample ``m - 8``, and phase 0 for ``m < 8``. The offset follows from the sample
counts alone. The decimator's output ``k`` is centred on mixer sample ``2k`` because it emits
nothing for its zero history, and the interpolator's first output for input ``k`` is
``d[k - 4]``, so ``ip`` sample ``2k`` is centred on mixer sample ``2k - 8``. The sync separator
keeps every line even, so the pairing never slips.

In operation an ``ip`` sample arrives about 16 mixer samples after the phase that it reads was
written, well inside the buffer. Assertions check that the entry is written at least two samples
before it is used and not yet overwritten. The phase for the next ``ip`` sample is fetched from
the buffer and the table two cycles ahead of it.

Rotation
""""""""

With ``c = cos theta`` and ``s = sin theta`` from ``carrier_table`` (12 bits, amplitude 2047),

``re = (ip_i * c - ip_q * s + 512) >> 10``

``im = (ip_i * s + ip_q * c + 512) >> 10``

are 18-bit signed values. Each 16 by 12 product is formed as two partial products in the first
stage and summed with the rounding in the second.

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
     - 20180
     - 5560
     - 1924
     - 720

Its gain is ``2 * sum h_k sin(2 pi f k / 27 MHz) / 2**15``, which stays within 0.493% of 1 from
2.3 MHz to 5.5 MHz (the specification asks for 0.5%). With ``re[n]``, ``im[n]`` for ``ip``
sample ``n``,

``H[n] = sum h_k * (im[n - 7 - k] - im[n - 7 + k])``

``v[n] = re[n - 7] * 2**15 - H[n]``

``code[n] = sat10u(((v[n] * 1025 + 2**30) >> 31) + cfg_blank_level)``

``cfg_blank_level`` is the same register field that the mixer subtracts (reset value 240), so
blanking leaves at its own code. The scaling undoes the mixer's ``2047 / 2**6`` and the
remixer's 2047. The gain of the whole path for a low-frequency input is
``2047**2 * 1025 / 2**32 = 0.99999928``, so a zero-tap path returns the input code for every
code from 0 to 1,023. The rounding to ``2**-10`` of ``re`` and ``im`` keeps 6 bits below the
output code.

``rm_flags`` is ``{field, vs, hs}`` from bits 3, 2 and 1 of ``ip_tags``, delayed by the same 7
samples. ``rm_valid`` comes 8 cycles after the ``ip_valid`` of the sample that completes the
output.

Review case C-3
"""""""""""""""

With all taps zero a subcarrier left at half gain, because the decimator removes the negative
image of video frequencies above about 2.3 MHz. The output forming above is the fix. It was
checked on the model with ``tests/unit/back_end/response.py``, which sends a 200-code tone
through the mixer, the decimator, the interpolator and the remixer with the canceller bypassed
and fits the output at the tone frequency. The run of this section's revision gave:

.. list-table:: Gain from ADC code to output code, all taps zero
   :header-rows: 1

   * - Tone (MHz)
     - 0.5
     - 1.0
     - 1.5
     - 2.0
     - 2.5
     - 3.0
     - 3.58
     - 4.43
     - 5.0
   * - NTSC
     - 1.0000
     - 0.9967
     - 0.9954
     - 1.0007
     - 1.0050
     - 1.0025
     - 0.9980
     - 1.0045
     - 1.0065
   * - PAL
     - 0.9891
     - 0.9716
     - 0.9711
     - 0.9882
     - 1.0029
     - 1.0054
     - 1.0009
     - 1.0013
     - 1.0050

Every tone leaves with the input's phase at the 15-sample pairing offset. The check holds the gain
to 1 within 2% and fails at PAL 1.0 and 1.5 MHz. Below 2.3 MHz both images are present, but in
PAL the negative image lies at 5.4 to 6.0 MHz below the subcarrier, in the transition band of
the decimator and the interpolator, and the Hilbert transformer's gain there is well below 1.
The output is then ``G1 - (1 - Hg) (G1 - G2) / 2`` for image gains ``G1``, ``G2`` and Hilbert gain
``Hg``, about 3% low. This is an open miss of the system's output forming, not of the
arithmetic. The same tones also leave a component at 13.5 MHz minus the tone frequency (for
example 10.5 MHz at a quarter of the tone for a 3.0 MHz NTSC tone), the interpolator's image of
the part of the negative image that lies in the halfband transition. It is above the video band.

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
are 85 core_clk cycles, or 17 samples at 27 MS/s: 40 cycles until the interpolator sends the
sample as a first output, 35 cycles for the seven samples of the Hilbert transformer's delay,
and the pipeline of the interpolator (2 cycles after the later ``y_valid``, plus 5 for the second
output) and of the remixer (8 cycles). The plan allows 18. The unit test measured 79 to 86
cycles from the edge that raises ``y_valid`` to the one that raises ``rm_valid``, with canceller
slots of 9 and 10 cycles (the two simulators order that first edge differently by one cycle).

In the unit test the time from the core_clk edge that writes a word to the vid_clk edge that
loads it into the output registers was 4.0 to 6.4 vid_clk cycles, with the data path's arrival
jitter of up to 6 core_clk cycles, at 5 to 1 and with vid_clk 108 ppm and 1,755 ppm slow and
108 ppm fast. This covers the start level, the pointer synchronizer and the output register, for
which the plan allows 7.

Size
^^^^

A trial synthesis of each unit alone at the slow corner (1.08 V, 125 C) met 7.407 ns by the
synthesis estimate with 0.03 to 3.09 ns to spare.

.. list-table:: Trial synthesis
   :header-rows: 1

   * - Unit
     - Cells
     - Registers
     - Plan
   * - interpolator
     - 4,669
     - 866
     - 2,500
   * - remixer
     - 11,481
     - 1,669
     - 1,000
   * - of which Hilbert transformer
     - 2,786
     - 538
     -
   * - of which carrier_table
     - 1,029
     - 0
     -
   * - video_output
     - 1,050
     - 280
     - 500

The back end is about 17,200 cells against the plan's 4,000. The phase buffer (640 registers and
its read multiplexer), the Hilbert transformer and the four rotation products, none of which the
plan counted, make up most of the difference. The figures are estimates before placement.

Verification
^^^^^^^^^^^^

The unit test (``tests/unit/back_end``) runs in the simulator with ``files.f``:

* ``tb_back_end`` plays the vectors of ``make_vectors.py`` through the interpolator and the
  remixer and compares every ``ip`` and ``rm`` sample with the model. The segments are full-scale
  random samples, tags and phases, NTSC tones with a detuned NCO phase cut by a pipeline reset in
  mid-traffic, PAL tones starting in the first cycle after that reset, and full-scale constants
  that saturate the interpolator and the output code. The blanking level is 512 in the random
  segment, 240 in the tone segments and 1023 in the constant one. Canceller samples come 9 or 10 cycles
  apart and mixer phases every 5 or 6 cycles. A corrupted expected file made it fail.
* ``tb_video_output`` checks the start-up, outputs of 0 before a start, consecutive words at a
  constant latency, an underflow restart, an overflow flush and restart with one ``event_error``
  each, a video reset in mid-traffic and five resets at different phases, and that no word is
  written or read while a reset is held. It runs at 5 to 1 and with a frequency offset
  (``+vid_period=``). Three altered copies of the unit (start level 6, no flush, no underflow
  detection) each made it fail.
* ``design_filters.py --check`` fails when the model's coefficients differ from the design.
* ``response.py`` is the gain check above, with its two misses.

Both testbenches also passed from a random start state of each unit (one seed each). A netlist
run, and the video reset in every cycle of a transfer between the clocks (it was applied at five
phases), were not run.
