Integration notes
=================

dragonet-gc is delivered as one flat chip, ``dragonet_chip``, with its pad ring, seal ring and
fill. The board sees the 43 signal pads of the interface document, whose pad list is
``flow/pads.tcl``, and the supply pads: six core pairs at 1.2 V and four I/O pairs and one extra
I/O ground at 3.3 V.

Hand-off
--------

.. list-table:: Views and where the flow writes them
   :header-rows: 1

   * - View
     - Target
     - File
   * - GDS with seal ring and fill
     - ``make gds``
     - ``build/flow/final.gds``
   * - routed DEF
     - ``make gds``
     - ``build/flow/final.def``
   * - synthesized netlist
     - ``make synth``
     - ``build/synth/dragonet_chip.v``
   * - placed netlist
     - ``make equiv``
     - ``build/equiv/placed.v``
   * - constraints
     - committed
     - ``constraints/func.sdc``, ``constraints/shift.sdc``
   * - parasitics and timing reports
     - ``make signoff``
     - ``build/signoff/dragonet/``

LEF and Liberty views of the whole chip are not written yet, since a chip with its pad ring is
not placed inside another design.

Board
-----

The video port is system-synchronous on vid_clk, which the board shares between the ADC, this
chip and the decoder. core_clk must come from the same generator as vid_clk at exactly five
times its frequency; the slot sequencer absorbs a small offset but not a free-running clock.
spi_clk runs only during a frame, at up to 10 MHz. rst_n must stay low for at least 200 ns with
core_clk and vid_clk running. test_mode and scan_en must be tied low in the application, and
scan_in held low.

The board's load is 10 pF on every output pad, above the pads' Liberty capacitance limit of
2.1 pF but within their delay tables; the output budgets were timed with that load.

Open items for integration
--------------------------

The chip is not signed off; the README's status and ``signoff/pending`` list what is open,
among them the echo cancellation of the reference-line LMS, which does not yet reach its target
in the model cases.
