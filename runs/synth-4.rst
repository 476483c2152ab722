synth-4: block solve of the reference round
===========================================

The model case near_ghost stayed at -17.4 dB against the -30 dB limit with one gradient step of
the reference-line LMS per averaged round (review finding F-6). The RTL of 3ba2b9d replaces the
step by the block solve of the round, which runs on the LMS engine's own complex multiplier,
accumulator and update bus and keeps its error in the average banks. An earlier trial with a
multiplier and datapath of its own in the averager had added about 4,500 logic cells and was not
kept, so the size of this one was measured before anything else.

::

   Note: [FLOW-040] 59507 cells, 9016 of them registers, area 2240212.9; the clock of 7.41 ns is
   met with 0.14 ns to spare, by an estimate of the layout (wires, clock tree, buffers at the ports)
   Note: [FLOW-046] the latest path runs from u_core.u_canceller.y_valid$_DFF_PP0_/Q to
   u_core.u_interpolator.pair[15]$_DFF_PP0_/D

.. list-table:: Logic cells before and after
   :header-rows: 1

   * - Count
     - 7340a3d (freeze)
     - 3ba2b9d (block solve)
   * - lms_engine, units kept apart (make cell-count)
     - 13,037
     - 14,098
   * - reference_averager, units kept apart
     - 3,629
     - 3,751
   * - every other unit, units kept apart
     - 39,730
     - 39,591
   * - chip, units kept apart
     - 56,396
     - 57,440
   * - flat netlist (make synth), buffers and ties aside
     - 56,286
     - 56,909
   * - registers
     - 8,924
     - 9,016

The solve adds 1,044 logic cells by the count with units kept apart and 623 in the flat
netlist, within the planned size of 58,000. The other units' RTL did not change, and their
counts move by up to 134 cells because synthesis optimizes the chip as a whole. The latest path
is not in the LMS engine.

Not run on this RTL: placement and the floorplan check (the placed utilization of the freeze's
outline is not measured), clock trees, routing, equivalence, and the sign-off command with its
mutants and coverage. The figure of 56,286 for the freeze is that of synth-3.
