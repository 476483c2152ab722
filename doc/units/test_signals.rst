Test signals and chip model
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The test signals are composite NTSC and PAL video as 10-bit ADC codes at 27 MS/s, made by
``model/video_source.py``. They feed the model cases below and the testbench vectors. The chip
model (``model/dragonet.py``) chains the unit models sample by sample and gives the output codes
and flags, the taps, the averages and the carrier loop's burst measurements.

Levels and timing
^^^^^^^^^^^^^^^^^

The levels, the sync and burst timing and the pulse widths of the vertical interval are those of
the front end section (Test signal levels). Every edge is a sine-squared transition with a 10% to
90% rise of 140 ns for NTSC syncs, 200 ns for PAL syncs, 300 ns for the burst envelope and
150 ns for picture content. The 50% point of the leading sync edge lies half a sample before
the line's first sample, so the first sample below the slicing level is the line start.

.. list-table:: Subcarrier
   :header-rows: 1

   * - Item
     - NTSC
     - PAL
   * - subcarrier per line
     - 227.5 cycles
     - 283.75 cycles
   * - frequency
     - 3,579,545.45 Hz
     - 4,433,593.75 Hz
   * - ``cfg_nco_freq`` used
     - 0x21F07C1F
     - 0x2A097B42
   * - burst phase against +U
     - 180 degrees
     - 135 degrees (V switch positive), 225 degrees
   * - burst phasor ``P`` used
     - (1792, 0)
     - (1267, 1267)

The subcarrier phase runs on from sample to sample across lines and fields, and is 45 degrees at
sample 0 of the colour sequence. With the phasors above the carrier loop then places the NCO
phase at a reference line start in the middle of a quadrant, so ``ref_quadrant`` has 45 degrees
of margin on either side. The PAL signal leaves out the 25 Hz offset. In a short frame of 37 lines
that offset would turn the reference line by about 5 degrees from field to field, against 0.3
degrees in a full frame, and the quarter-turn weighting of the averager could not follow it.
Without it the reference line steps by exact quarter turns. The NCO loop pulls in the 25 Hz
difference from the nominal register value (5.6 ppm).

Picture content uses 75% colour bars (white, yellow, cyan, green, magenta, red, blue, black) with
``U = 0.493 (B - Y)`` and ``V = 0.877 (R - Y)`` scaled by the 560 codes from black to white, a
luma ramp from black to white across the active line, and a pulse and bar line (a 2T pulse at
20 us, ``T`` = 125 ns NTSC and 100 ns PAL, and a white bar from 30 to 55 us). The active line
runs from sample 254 to 1,676 (NTSC) and 284 to 1,683 (PAL). Note that the blue bar dips to code
100, below the default slicing level of 128.

Short fields
^^^^^^^^^^^^

A test field is the standard's full vertical interval followed by a short run of lines, so that
a field lasts about 20 lines instead of 262.5 or 312.5. The two fields of a frame keep the
standard's half-line offset, and the vertical interval of the first field starts at a line
start.

.. list-table:: Field layout
   :header-rows: 1

   * - Part
     - NTSC
     - PAL
   * - equalizing, broad, equalizing half lines
     - 6, 6, 6
     - 5, 5, 5
   * - first field after the vertical interval
     - the layout lines, then the first half of a blank line
     - the layout lines
   * - second field after the vertical interval
     - a blank half line, then the layout lines
     - a blank half line, the layout lines, the last one cut to its first half
   * - lines per field with the default layout
     - 20.5 (35,178 samples)
     - 18.5 (31,968 samples)

The layout is a list of line types, the same in both fields, as a transmitter places its test
lines (NTSC lines 19 and 282 carry the same test line). The default layout of the model cases
is: blank, blank, reference, blank, ramp, bars, pulse, bars, ramp, bars, blank. The line after
the reference line is blank, so an echo of the reference line up to 1,016 samples late lands on
a quiet line. The vectors use a shorter layout of ten lines with the reference line second,
and the average sets one of five lines (blank, reference, blank, bars, blank), with the
reference line at the same entry.

.. list-table:: Line numbers of the reference line (sync separator numbering)
   :header-rows: 1

   * - Layout
     - NTSC first field
     - NTSC second field
     - PAL first field
     - PAL second field
   * - default (entry 2)
     - 8
     - 8
     - 7
     - 7
   * - vectors and average sets (entry 1)
     - 7
     - 7
     - 6
     - 6

The numbers agree between the fields because the sync separator counts the second field from
the first full line after its first broad pulse starts, and ``VideoSource.chip_line`` gives the
same number for both.

Reference line
^^^^^^^^^^^^^^

The reference line carries the project's own ghost-cancel reference: a linear chirp from
0.2 MHz to 4.2 MHz (NTSC) or 5.0 MHz (PAL), lasting 34 us from 13 us after the line start, under
a Tukey window that tapers 10% of the length at each end. Its amplitude is 180 codes about a
pedestal 200 codes above blanking, which rises at 11 us and falls at 60 us with 0.5 us edges.
The chirp's spectrum is flat across the video band, so every tap delay sees the same excitation.

Field ``f`` of the colour sequence carries the chirp with the polarity ``s_f`` of the sequence
+ - + - - + - + (``cfg_ref_polarity`` = 0xA5). The pedestal keeps its sign. A generator started at
field ``f0`` begins the polarity and colour sequences at that field, which gives the review's
case of a receiver switched on part way through the sequence.

The stored waveform ``Wv`` is derived from the clean signal through the chip model. The clean
stream, with every field positive, is run twice with all taps at zero and the LMS off: once with
the reference signal and once with its pedestal alone. Both runs keep the same NCO, so their
difference on the reference line is the chirp at the canceller output. For ``i = 0 .. 511`` at
line position ``W + i`` the difference is turned by ``j**q``, with ``q`` the ``ref_quadrant`` of
that line, and rounded to units of ``y / 16`` as ``(v + 8) >> 4``. The derivation requires
``nco_locked`` at the end of the run and fails otherwise. With ``W`` = 160 the waveform covers
11.9 us to 49.7 us of the line and holds the whole chirp with its filter transients.

Echoes, noise and quantization
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

An echo has a delay ``d`` in decimated samples (``2d`` ADC samples, fractions allowed) and a
complex gain ``g`` at baseband, which is the value that the tap of delay ``d`` converges to. The
composite echo is

``e(t) = Re(g') v(t - 2d) - Im(g') H(v)(t - 2d)``, with ``g' = g * exp(j * w_sc * 2d)``

where ``v`` is the clean signal about blanking, ``H`` the Hilbert transform and ``w_sc`` the
subcarrier in radians per ADC sample. It is applied in the frequency domain over the whole
stream, which starts at least the longest delay plus four lines early so that the first field
carries its full echo. Gaussian noise of a given standard deviation in codes can be added from a
seeded generator. The sum is rounded and clipped to 0 to 1,023, as the ADC does. Note that with
a gain of 0.3 the sync tips clip at code 0.

Chip model
^^^^^^^^^^

For each ADC code the chip model calls, in this order: ``SyncSeparator.push``,
``CarrierNco.push``, ``Remixer.push_phase`` with the mixer phase, and ``Decimator.push``. For
each decimated sample it asks the LMS engine for the update of the slot position ``p`` (0 to 8)
that the canceller gives, applies it and takes it, then calls ``Canceller.push``,
``CarrierNco.push_y``, ``LmsEngine.push_y`` with ``y[n - 1]`` to ``y[n - 8]`` and
``ReferenceAverager.push_y`` with ``ref_quadrant`` and ``nco_locked``, and passes ``y`` to the
interpolator and the remixer. The remixer pairs interpolator output ``m`` with mixer sample
``m - 8`` and uses its default table, which is the carrier unit's. The mixer and the remixer
take ``blank_level`` from the register settings. The output code for ADC sample ``k`` leaves as output sample ``k + 17``
(2 samples in the sync separator, 8 in the filters and 7 in the Hilbert transformer).

Model cases
^^^^^^^^^^^

The cases are defined in ``tests/cases/*.toml`` and run by ``model/cases.py``, which prints PASS
or FAIL with the figure of each case and fails on any error. Unless a case sets otherwise, every
case uses ``kp_shift`` = 2 and ``ki_shift`` = 17 (a carrier loop time constant of about 12
lines), ``mu_burst`` = 6, ``avg_fields_log2`` = 3, ``W = S`` = 160, no noise and the default
layout. Cases in which the reference LMS adapts use ``mu_ref`` = 3. Residual echo is the output
minus the output of the echo-free signal through the same model with the LMS off, on the active
part of every ramp, bars and pulse line of the last field, low-pass filtered at 5.5 MHz, as energy relative to the test lines'
signal energy. The output error of case 5 is measured the same way against the input delayed by
17 samples.

.. list-table:: Model case results (model/cases.py over every case file, in three processes)
   :header-rows: 1

   * - Case
     - Settings
     - Result
     - Figure
   * - 1 ``near_echo``
     - NTSC, echo 0.15 + 0.26j at delay 1, burst and reference LMS, 40 fields
     - FAIL
     - residual -10.7 dB before, -10.6 dB after, three reference rounds
   * - 2 ``window_echoes``
     - NTSC, echoes 0.2 at 1,005 and 0.1 - 0.15j at 1,013, windows at 1,004 and 1,012,
       ``S`` = 1,150, reference LMS only, 40 fields
     - FAIL
     - residual -10.9 dB before, -19.4 dB after, three reference rounds
   * - 3 ``average_ntsc_field0``, ``average_ntsc_field4``
     - NTSC, no echo, start at field 0 and at field 4, taps frozen, 20 fields
     - PASS
     - average error -53.5 dB in both, worst 23 in ``y`` units
   * - 3 ``average_pal_field0``, ``average_pal_field4``
     - PAL, as above
     - PASS
     - average error -48.2 dB and -48.8 dB, worst 37 and 32 in ``y`` units
   * - 4 ``pal_near_idle``
     - PAL, no echo, burst LMS, 30 fields
     - PASS
     - largest near tap 0.0001 (limit 0.02), output burst error 0.9% (limit 2%), the PAL chroma gain of the output forming
   * - 5 ``zero_taps_ntsc``
     - NTSC, all taps zero, 4 fields
     - PASS
     - in-band error -49.1 dB (1.12 codes rms), chroma gain 0.9869 to 0.9915
   * - 5 ``zero_taps_pal``
     - PAL, as above
     - PASS
     - in-band error -49.9 dB (1.02 codes rms), chroma gain 1.0085 to 1.0090
   * - 6 ``loops_near_ghost``
     - NTSC, echo 0.3j at delay 1, tap 0 preset to 0.3j, burst LMS and carrier loop, 20 fields
     - PASS
     - tap drift 0.0033, other near taps up to 0.0062 (limit 0.01), burst phase error
       -0.25 degrees

The failing cases stay in as listed misses. Their causes are given under Open issues.

Testbench vectors
^^^^^^^^^^^^^^^^^

``model/make_vectors.py`` writes one vector set per testbench run into ``tb/vectors``. Each
file starts with a comment line that marks it as generated. The video starts six lines before
the first field so that the sync separator has line lock at the first vertical interval.

.. list-table:: Vector files of a set ``NAME``
   :header-rows: 1

   * - File
     - Content, one hexadecimal word per line
   * - ``NAME_adc.hex``
     - ADC code for each vid_clk cycle, from the first sample after the pipeline reset
   * - ``NAME_expected.hex``
     - each output sample in order: code in bits 9:0, hs in 10, vs in 11, field in 12
   * - ``NAME_registers.hex``
     - register port writes, address in bits 47:32 and data in bits 31:0, in order, with the
       CONTROL register last
   * - ``NAME_taps.hex``
     - the 32 coefficient words after the last sample (I then Q for each tap, 24 bits)
   * - ``NAME_average.hex``
     - the average memory after the last sample, 1,024 words of 24 bits (I then Q), for the
       sets with the reference LMS on

The model starts from reset at the first code of ``NAME_adc.hex`` with the registers already
written, so a bench must load the registers before the first sample reaches the core.

.. list-table:: Vector sets
   :header-rows: 1

   * - Set
     - Signal
     - Settings
   * - ``workload_ntsc``
     - NTSC, 3 fields, echoes 0.15 + 0.26j at 1 and 0.2 at 300
     - burst LMS, window B at 297
   * - ``pal``
     - PAL, 3 fields, no echo
     - burst LMS
   * - ``windows``
     - NTSC, 1 field, echoes 0.2 + 0.1j at 102 and -0.15 + 0.1j at 614
     - windows at 102 and 611, taps 8 and 15 preset to the echoes
   * - ``average_ntsc``
     - NTSC from field 0, echo 0.1 - 0.1j at 2, five-line fields, 305,371 samples
     - reference LMS, ``avg_fields_log2`` = 1, stored waveform loaded
   * - ``average_pal``
     - PAL from field 4, no echo, five-line fields, 287,611 samples
     - reference LMS, ``avg_fields_log2`` = 1, stored waveform loaded

The window starts of the sets cover every alignment modulo 4 of the history banks: 102 and
611 in ``windows`` (2 and 3), with taps preset, and the defaults 9 and 500 in the average sets
(1 and 0), where the reference LMS moves the window taps.

An average set ends 2,000 samples after the first average completes in the model, with 14
fields as the upper bound, so ``NAME_average.hex`` holds that completed average, and the update
round that follows has just started. The carrier lock takes about 90 lines, and four probe fields
and the two averaged fields follow, so the average sets cannot be cut to six fields and still
complete an average. The five sets hold 848,510 ADC codes (4.2 million core cycles) and 7.7 MB.
In the sign-off bench check on these sets every run passed, and the eight runs took 49.6 s of
simulation in all (average_ntsc 16.9 s, average_pal 13.6 s), above the 40 s that the runs should
keep to.

Open issues
^^^^^^^^^^^

Cases 1 and 2 still miss their bar. Before the present sync separator, case 2 had a second
field start in every field, at line 12 or 18 of the count: the echo of the blue and black bars
joined the sync pulse into one low run of 370 samples, which was taken for a broad pulse and
restarted the line count. The averager stepped its polarity twice per field and averaged with
the wrong signs. The separator now takes a broad pulse only on a half-line boundary of the
flywheel and near the predicted field end, the averager steps once per field, and it keeps its
alignment through the carrier-lock losses that follow each update round. In model runs of both
cases the reference line start now comes once per field (34,320 and 36,036 samples apart), and
the cases complete three rounds each.

The next cause is the convergence of the reference LMS. Each round applies one gradient step
from one average, and the regressors of neighbouring taps are strongly correlated. For the
stored NTSC waveform of case 1 the normalized autocorrelation is 0.58 at lag 1 and 0.32 at
lag 3, and the eigenvalues of its 8 x 8 correlation matrix over the near taps run from 0.0003 to
2.33. A delay-1 echo ``g`` gives increments in proportion to ``g`` times that autocorrelation at
lag ``k - 1``, so the first round spreads it over the taps at delays 2 and 4. In a model run of
case 1 with the burst LMS off, tap d1 held -0.009 + 0.146j after round 1 and -0.055 + 0.138j
after round 2, against 0.15 + 0.26j, with d2 at 0.141 - 0.047j and 0.118 - 0.037j. Case 2 shows
the same spread over the window taps next to 1,005 and 1,013. In the same run the carrier lock
fell at the start of each update round and again in mid-round, and the averager restarted the
round, which cost two fields of the 40. A reference update that converges in a few rounds (a
step normalized by the waveform's correlation, or more rounds of fewer fields) has not been
tried.

Before the burst gate and the burst LMS error were changed, cases 4 and 6 failed with the near
taps up to 0.0057 (PAL) and 0.095 (NTSC, run at the former mixer scale) away from their values.
Two causes were found with the chip model on clean signals with the taps at zero. The former
gate held the rise and fall of the burst envelope, where ``y`` drops to half of ``P``, which
gave a burst LMS gradient of about 0.024 of ``|P|**2`` per sample in PAL. In NTSC the burst's
image near 6.3 MHz swings ``y`` by about 30% from sample to sample on the burst, and gave a
gradient of about 0.1 of ``|P|**2`` per sample on every near tap, with or without the edges.
The shorter gate and the mean of two samples in the burst error remove both.

The decimator's transition band passes the chroma image at minus twice the subcarrier, which
returns at the output near 9.9 MHz (NTSC) at about -20 dB against the chroma. It lies outside
the video band and outside the measurement of case 5. On the burst it is the image that the burst
LMS error now suppresses, and the carrier loop's phase detector still sees it.
