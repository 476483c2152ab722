synth-1: first synthesis at full size
=====================================

The first synthesis of the whole chip at 24 taps, with the slow library and the constraints of
functional mode, gave 90,636 cells, 12,035 of them registers, and 88,418 logic cells without
buffers and ties. The plan expected about 32,000 at 24 taps.

.. list-table:: Logic cells by unit, 24 taps (make cell-count)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
     - Plan
   * - canceller
     - 29,931
     - 3,485
     - 16,000
   * - lms_engine
     - 15,641
     - 2,096
     - 3,500
   * - remixer
     - 13,050
     - 1,713
     - 1,000
   * - carrier_nco
     - 9,494
     - 882
     - 2,500
   * - decimator
     - 6,523
     - 1,262
     - 2,500
   * - interpolator
     - 5,279
     - 886
     - 2,500
   * - reference_averager
     - 4,167
     - 500
     - 1,500
   * - rest
     - 4,305
     - 1,042
     - 4,000
   * - total
     - 88,418
     - 11,866
     - 34,000

Every unit that runs at the sample rate was built with parallel multipliers where the ten core
cycles of a sample would allow one shared multiplier: the remixer's rotation and Hilbert
transformer, the burst accumulators and near copy of the LMS engine, and the decimator's window
of 23 taps in flops. The tap count was then set to 16, the nearest to 32,000 within 16 to 32
(synth-2 below). Sharing the multipliers is the remaining way to the plan's size and is open.

The synthesis estimate also missed core_clk by 0.54 ns, and its note named the reset pad as the
latest path: the tool timed the pad's 50 ns bound as a vid_clk recovery check of under 1 ns and
relaxed the whole clock. The synthesis script now leaves that bound to layout timing.

synth-2: 16 taps
----------------

.. list-table:: Logic cells, 16 taps (make cell-count)
   :header-rows: 1

   * - Unit
     - Logic cells
     - Registers
   * - canceller
     - 20,940
     - 2,636
   * - lms_engine
     - 15,631
     - 2,096
   * - remixer
     - 12,968
     - 1,713
   * - carrier_nco
     - 9,812
     - 874
   * - decimator
     - 6,493
     - 1,262
   * - interpolator
     - 5,262
     - 886
   * - reference_averager
     - 4,015
     - 500
   * - rest
     - 4,369
     - 1,042
   * - total
     - 79,490
     - 11,009

Synthesis: 83,122 cells with buffers, and the estimate meets core_clk with 0.21 ns to spare
(FLOW-040 in the synthesis log). The locked ceiling for synthesis is 96,000 cells.
