synth-3: units on shared arithmetic, the netlist of the RTL freeze
===================================================================

The chip synthesized to 78,483 logic cells at 16 taps (synth-2), against a plan of about
32,000. Most of the excess sat in multipliers and adders built once for every product of a
sample, where the core clock gives 5 cycles to each sample at 27 MS/s and 10 to each complex
sample at 13.5 MS/s. The front end, the canceller, the LMS engine and the back end were rebuilt
so that one multiplier serves several products of a sample, with every unit kept bit-exact with
its model. The netlist of commit 7340a3d is that of the RTL freeze.

::

   Note: [FLOW-040] 58848 cells, 8924 of them registers, area 2230204.2; the clock of 7.41 ns is
   met with 0.28 ns to spare, by an estimate of the layout

.. list-table:: Logic cells by unit before and after (make cell-count, with units kept apart)
   :header-rows: 1

   * - Unit
     - Cells, synth-2
     - Cells, synth-3
     - Registers, synth-2
     - Registers, synth-3
     - Plan
   * - canceller
     - 20,812
     - 16,843
     - 2,636
     - 2,243
     - 16,000
   * - lms_engine
     - 15,594
     - 13,037
     - 2,096
     - 1,922
     - 3,500
   * - remixer
     - 12,022
     - 6,409
     - 1,713
     - 1,099
     - 1,000
   * - decimator
     - 6,554
     - 4,751
     - 1,262
     - 1,050
     - 2,500
   * - carrier_nco
     - 9,791
     - 4,504
     - 874
     - 607
     - 2,500
   * - reference_averager
     - 4,024
     - 3,629
     - 502
     - 482
     - 1,500
   * - interpolator
     - 5,242
     - 2,824
     - 886
     - 466
     - 2,500
   * - register_file, video_output, sync_separator, video_input, spi_port, clock_reset, pads
     - 4,444
     - 4,399
     - 1,055
     - 1,055
     - 4,400

The flat netlist holds 56,286 logic cells (synthesis buffers and ties aside), 28% fewer than
synth-2 and 1.76 times the plan. The units did not reach their planned sizes. A register that
holds its value takes a flip-flop and an AND-OR gate with an inverter here, since the kit's
flip-flops have no enable, and the sample histories, coefficients and phase memory are mostly
such registers. Clock gating in synthesis, tried on the core with test_mode tied low, took
13% of the logic cells but only 6% of the area, and at chip level synthesis inferred no gate
behind the test clock multiplexers; it was not adopted. The multipliers left (six 17x16 in the
canceller, three in the LMS engine, one each in the mixer, decimator, interpolator, remixer and
Hilbert transformer) follow from the schedules.

The rebuilt units passed their unit tests and the chip bench (15 of 15), with coverage at
97.7% of lines and 96.6% of branches, and the pad-to-pad latency stayed at 43 vid_clk cycles.
