docs-16: model runs for the flat-input bound and the line-length tolerance
==========================================================================

Two statements of the documents needed a figure from the model: the output of a flat input with
every tap at zero (back end section, Output forming), and the line length that a source may have
and stay locked (front end section, Sync separator). A third run, in the simulator, checked the
coefficient window's bound after the mend of 962ad31 (Canceller, Register port). The scripts are
scratch files in the build folder (``build/docs16/``, ``build/coef_window/``) and are not kept in
the repository. Every run used the model and the RTL of 962ad31.

Flat input, every tap at zero
-----------------------------

The chip model (``Dragonet.push``) takes one code per sample and gives the output codes. With a
flat input the sync separator finds no lock, the carrier loop has no burst and the NCO runs at
NCO_FREQ (0x21F07C1F NTSC, 0x2A098ACB PAL) from its value at reset. The output then depends on
the code and on the NCO phase, so each input was run from random accumulator values. A first
run of the model itself with 12 phases per code missed rare extremes (NTSC 773 reached 775 in 90
of 200,000 outputs over 200 phases), so the chain was written again in array form
(``flat_vector.py``: mixer, decimator, canceller with zero taps, interpolator, remixer and Hilbert
transformer, for many codes at once). It equalled the model bit for bit over 1,000 outputs in 24
cases of random code, phase and standard. Then:

::

   python3 flat_sweep.py 0 1500     # NTSC, seed 16
   python3 flat_sweep.py 1 1500     # PAL, seed 17
   python3 confirm_extreme.py       # the extremes again in Dragonet itself

Each sweep ran 1,500 runs of 700 samples, 972,000 outputs for each offset ``d = code -
blank_level`` from -1,023 to 1,023. The lines from the sweeps:

::

   NTSC: 1500 runs from random NCO phases, 972000 output samples for each input
     blank level 240, codes 0 to 1023: output minus input from -1 to 2, largest step between successive outputs 3
     codes reaching +2: 762 to 764, 768 to 1021
     any blank level, offsets d = code - blank_level from -1023 to 1023: output minus input from -3 to 3, largest step 5
   PAL: 1500 runs from random NCO phases, 972000 output samples for each input
     blank level 240, codes 0 to 1023: output minus input from -3 to 1, largest step between successive outputs 4
     codes reaching -3: 840, 844 to 845, 848 to 1023
     codes reaching -2: 596, 599, 601 to 1023
     any blank level, offsets d = code - blank_level from -1023 to 1023: output minus input from -4 to 4, largest step 6

and from the model itself:

::

   PAL code 1000, NCO accumulator at reset 0xf1e54a8b: chip model output -3 from the input, outputs [998, 1000, 998, 1001, 997, 1001, 997, 1001, 998]
   NTSC code 773, NCO accumulator at reset 0x8db200a1: chip model output +2 from the input, outputs [774, 773, 774, 772, 775, 773, 774, 773, 774]

.. list-table:: Output minus input for a flat input, every tap at zero
   :header-rows: 1

   * - Standard
     - blank_level 240, codes 0 to 1,023
     - Successive outputs apart, at most
     - Any blank level, up to 1,023 codes from blanking
   * - NTSC
     - -1 to +2 (+2 from code 762)
     - 3 codes
     - -3 to +3
   * - PAL
     - -3 to +1 (-2 from code 596, -3 from 840)
     - 4 codes
     - -4 to +4

Verdict: the NTSC ripple at 13.5 MHz does reach two codes (773 in, 775 out), and NTSC stays
within two codes. PAL does not: inputs from 596 up leave two codes low and from 840 up three codes
low, a wider range and a larger figure than the two codes low at 414 to 530 codes above blanking
that arithmetic had given before. The documents state the model's bound, not "within two codes".

Line length of a source
-----------------------

``line_tolerance.py`` drives the model's ``SyncSeparator`` with lines of the standard's length
plus ``k`` samples (``k`` from -5 to +5), each a horizontal sync of 127 samples at code 16 and
blanking at 240, for 3,000 lines, starting with 0 or 1 samples of blanking so that the edges fall
on even or on odd samples (for odd ``k`` they alternate). ``field_tolerance.py`` repeats it with
fields of 262 lines that start with three lines of equalizing pulses, three of broad pulses and
three of equalizing pulses, and reads sync_locked and event_lock_lost as well.

.. list-table:: Lock against the line length (NTSC and PAL alike, both scripts)
   :header-rows: 1

   * - Lines against the standard
     - Edges on even samples
     - Edges on odd samples
   * - -5, +5
     - never locks
     - never locks
   * - -4
     - locked, no loss
     - locked, no loss
   * - -3 to +3
     - locked, no loss
     - locked, no loss
   * - +4
     - locked, no loss
     - never locks

With fields, line lock came at line 13 and sync_locked at line 265, with no event_lock_lost, in
every case that locked. Verdict: the rule of three samples either way holds, and the model keeps
lock at four samples shorter as well. The front end section states exactly what the table gives.

Coefficient window wait
-----------------------

A scratch testbench (``tb_coef_wait.sv``) drove the canceller alone in the simulator at 16, 24 and
32 taps with samples mostly 10 cycles apart, gaps of 20 to 60 cycles, and samples one to four
cycles apart that start slots of 9 cycles (about 48,600 of them in each run), an increment offered
in three of four cycles, a clear about every 400 cycles, and 200,000 register accesses at random
times and taps, one in ten a write.
The cycles from the first cycle of a read request to its acknowledge were at most 11 at every tap
count (180,033 reads each, 89 to 158 of them at 11). A window unit shows a tap one cycle later in
each slot as the sample index steps, which gives the 11. The documented bound of 17 (a read
served at the latest in cycle 9 of the next slot) holds with margin, and it covers a change of
the window starts between two slots, which the testbench did not make.

Not checked
-----------

- The flat-input sweep draws NCO phases at random and is not exhaustive, so a rarer phase could
  go beyond the bound by a code. The range of codes that reach each figure is that of the sweep.
- The averager's mend of 962ad31 (a window read in a probe's waveform cycle) was read in the RTL
  and not simulated here.
- The exception table of the constraints record is generated and still quotes the former comments
  of the two rst_n lines of the functional constraints. It changes when ``make exception-table``
  runs on a routed netlist, which this record did not do.
- No bench, layout or sign-off run was made for these commits.
