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
   * - LEF abstract, Liberty, final netlist, SPEF and SDC
     - ``make handoff``
     - ``build/handoff/``

The hand-off views are written from the final database, after the hold ECO described below.

.. list-table:: Hand-off views in ``build/handoff/``
   :header-rows: 1

   * - File
     - Contents
   * - ``dragonet_chip.lef``
     - abstract of the chip: outline, pins on the pads, and every layer that the chip uses
       blocked over the die
   * - ``dragonet_chip_CORNER.lib``
     - timing model of the functional mode at slow_1p08V_125C, typ_1p20V_25C and
       fast_1p32V_m40C
   * - ``dragonet_chip.v``
     - final netlist without fill, pad fillers, corner cells and bond pads
   * - ``dragonet_chip_CORNER.spef``
     - parasitics of the routed chip at each corner
   * - ``dragonet_chip_func.sdc``, ``dragonet_chip_shift.sdc``
     - constraints of each mode as the timer holds them, with propagated clocks

The abstract blocks Metal1 to TopMetal1 over the whole die and TopMetal2 inside the bond pads'
outer edge, so the pins, which are the bond pads' own TopMetal2 squares, lie under the
obstruction. The abstract serves the package and the board, which bond to the pads, and no
router can reach a pin through it.

Each Liberty view is written in a session that holds that corner's libraries alone, because with
several corners loaded every view gets the slow corner's clock-to-output, which hides hold at the
next level. The views are timed from the functional constraints without their driving cells, since
the model would otherwise count the board's driver into every arc. Integration must therefore
apply its own input transitions. The SRAMs have no view at -40 C, so the fast view uses their
-55 C view, as sign-off does.

The kit's extraction rules hold a single model. The typical SPEF is that extraction, with the via
resistances of the technology LEF. The slow and fast files carry the same values with a
capacitance unit of 1.12 pF and 0.88 pF, which is how the sign-off corners place maximum and
minimum capacitance. Resistance is not scaled. The shift mode has no Liberty view, and the
functional views leave out the exceptions that end at a port (the bounds on irq and scan_out), so
those arcs are tighter than the constraints.

Hold ECO
--------

Hold in shift mode is repaired at the clock tree stage only, from placement estimates, so a
routed path can come out below the sign-off limit. An ECO stage therefore runs on every routed
database (``make eco``, file ``5_4_eco.odb``), and the final report, DEF and GDS are made from it.

The stage reads the parasitics of the build's last sign-off run when every corner's file is newer
than the routed database and older than the output of an earlier ECO, which that run would
otherwise have judged. In every other case, a clean build among them, the router extracts the
layout with the kit's rules, and the slow and fast corners scale that capacitance by 1.12 and
0.88 as for the hand-off views. The log line ``eco parasitics`` names the source that was used.

Both modes are timed at once, the functional mode and the shift mode each at the slow and the
fast corner. Hold is repaired at the fast corner to a margin of 0.05 ns (``ECO_HOLD_MARGIN``),
only at the endpoints below it, and setup at the slow corner is kept. Every cell that was placed
before stays locked, so the legalization places only the new cells. The nets whose pins or cells
changed lose their wires and are routed again after an incremental global route, and the fill
cells are placed again. Those nets are then extracted afresh for the stage's closing report
(``5_4_eco_timing.rpt``, with the changes in ``5_4_eco_changes.rpt``).

.. list-table:: The ECO on route-2 with the parasitics of signoff-3 (run eco-1)
   :header-rows: 1

   * - Figure
     - Stage, before
     - Stage, after
     - Sign-off, before (signoff-3)
     - Sign-off, after (eco-1)
   * - functional setup, slow
     - +0.759 ns
     - +0.759 ns
     - +0.761 ns
     - +0.761 ns
   * - functional hold, fast
     - +0.041 ns
     - +0.057 ns
     - +0.041 ns
     - +0.056 ns
   * - shift setup, slow
     - +1.154 ns
     - +1.154 ns
     - +1.141 ns
     - +1.141 ns
   * - shift hold, fast
     - -0.041 ns
     - +0.057 ns
     - -0.045 ns
     - +0.056 ns

The stage added two cells (sg13g2_dlygate4sd2_1 and sg13g2_buf_1) on the two endpoints below the
margin, the chain step into ``u_core.u_remixer.phase_buffer[32][3]`` (now +0.104 ns) and the
address pin ``A_ADDR[1]`` of ``hist_bank3`` (now +0.077 ns). Four nets were routed again, with no
router violation or antenna left, and no other cell moved. The sign-off figures come from its
slack check alone, with the electrical check, which passed.

With its own extraction in place of sign-off's, the stage read the route-2 layout 0.02 ns
optimistic for hold at the chain step (-0.023 ns against -0.045 ns) and up to 0.35 ns pessimistic
for setup in shift mode. The 0.05 ns margin covers the hold offset that was seen, but the cause of
the difference was not traced.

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
