dragonet-gc release notes
=========================

Release 1.7
-----------

Release commit: d26ffea. The views, reports and figures of this release were built by ``make
signoff`` with ``--record`` in a clean clone of f054d26, whose files differ only in the ECO
report's script, and the last own checks of that run ran with d26ffea's script on the same build
(run signoff-23). The sign-off command's release run (run release-8) judged the same build.

What changed
~~~~~~~~~~~~

The GDS of release 1.6 broke four of the kit's rules that the sign-off's DRC did not show, since
it runs the kit's main deck alone on a die of this size and does not look into the pad cells.
The grid generator had put TopVia2 arrays of its own over 18 places in the supply pads and bond
pads, offset from the cells' own arrays, which together broke the TopVia2 width and spacing
(TV2.a, TV2.b). The metal fill held squares of 0.6 um and bars of 0.3 um, narrower than the
1 um that the kit's maximal deck allows for fill (M1Fil.a1 to M5Fil.a1). Release 1.7 removes
those via arrays, whose pads join the two top metals themselves, and fills Metal1 to Metal5
again with squares of 4.5 um and 1 um only. No cell, no signal wire, no pin and no netlist
changed; the pads, the registers, the timing budgets and every timing and power figure are those
of 1.6.

The kit's main and maximal decks now run on windows of the GDS beside the sign-off command
(``make kit-drc``, in ``make signoff``: the four pad ring bands and four core windows; ``make
kit-drc-die``: the whole die), with markers that the kit's own blocks give alone listed and not
counted.

Views: the GDS and the DEF changed. The netlist, the constraints and the parasitics of the final
database are byte for byte those of 1.6, and the hand-off views are written from it.

Verdicts
~~~~~~~~

- signoff-23, ``make signoff SIGNOFF_THREADS=8 PNR_THREADS=6 REPORTS_RUN=signoff-23
  SIGNOFF_RECORD=--record`` on a clean clone of f054d26: SIGNOFF OPEN, 30 checks passed, only the
  routing top-layer item open; drc 3 of 3 with density, frozen 17 of 17 against release 1.6's
  final layout with no cell changed and VDD and VSS rerouted, faults 3 of 3. ``make signoff`` was
  stopped in the ECO report, whose cluster step ran over 10 minutes on the refilled Metal2; that
  report and the later own checks ran one by one on the same build with d26ffea's script, and
  every one passed and failed on its bad input, the kit DRC on windows among them (no marker; on release 1.6's GDS TV2.a, TV2.b and M1Fil.a1 to M5Fil.a1).
- release-8, ``signoff run signoff/dragonet.toml --release`` on that build: exit 1, SIGNOFF FAIL,
  31 passed, failed: routing (top_layer, the tool row) only; record 18 of 18 against signoff-23.
- kit-drc-1 and kit-drc-2: the kit's main and maximal decks on the whole die, with no marker
  but Seal.n, which every window's cut breaks.

Known limits
~~~~~~~~~~~~

The routing top-layer item of the sign-off command stays open as a ``tool:`` row, as in every
release. The sign-off lock holds release 1.4's testbench, which passes unchanged (``make
bench-locked``). The kit DRC of ``make signoff`` covers the pad ring and four core windows; the
whole die was checked once on this layout (kit-drc-1). The other open items are listed in the
README under Release 1.7.

Release 1.6
-----------

Release commit: 2b715ec. The views, reports and figures of this release were built from
that commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-22), and the
sign-off command's release run (run release-7) judged the same build.

What changed
~~~~~~~~~~~~

Two register windows returned wrong data to the host. A read of the averaged reference
(0x1000 to 0x13FF) issued while a probe captured could return the capture sample's word instead
of the requested one, and a read of tap 0 (0x100, 0x101) at 10 MHz right after a core_clk hold
of 15 cycles was answered after the SPI turnaround. Both windows now return the requested word
within the turnaround (interface document, Memory windows and SPI frame). The mends are a
metal-only function ECO on release 1.5's layout in a spare mux2 and a spare inverter: no cell
was added, removed, moved or resized, and only Metal1 to Metal5 and Via1 to Via4 changed. The
pads, the pin names, the registers and the timing budgets are those of 1.5.

The documents were corrected where they misstated the chip: a short vid_clk stop between two
core_clk holds counts only by its length, the history window holds a sample once the next one
starts, the PAL subcarrier value of the power-up sequence is 0x2A098ACB, and the zero-tap output
of a flat input is bounded as the back end section gives. They also define the pad-to-pad
latency count, the SPI port's use of the raw reset, and the tolerance of a source's line length.

Views: the GDS, the netlists, the parasitics and the Liberty views changed with the layout. The
LEF abstract, the pad order, the pin names and the SDC constraints did not change.

Verdicts
~~~~~~~~

- signoff-22, ``make signoff SIGNOFF_THREADS=10 PNR_THREADS=6 REPORTS_RUN=signoff-22
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: SIGNOFF OPEN, 30 checks
  passed, only the routing top-layer item open; ``make signoff`` exited 0 after 51 minutes;
  rebuilt 2 of 2, frozen 11 of 11 against release 1.5's final layout with no cell changed and
  15 nets rerouted, faults 3 of 3.
- release-7, ``signoff run signoff/dragonet.toml --release`` on that build: exit 1, SIGNOFF
  FAIL, 31 passed, failed: routing (top_layer, the tool row) only; record 18 of 18 against
  signoff-22.

Known limits
~~~~~~~~~~~~

The routing top-layer item of the sign-off command stays open as a ``tool:`` row, as in every
release. The sign-off lock holds release 1.4's testbench, which passes unchanged (``make
bench-locked``); the bench of 1.6 stands in files of its own until the lock is renewed. The other
open items are listed in the README under Release 1.6.

Release 1.5
-----------

Release commit: 99d4e8b. The views, reports and figures of this release were built from that
commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-21), and the sign-off
command's release run (run release-6) judged the same build.

What changed
~~~~~~~~~~~~

Each scan_out pad takes its chain's last register through a spare and2 that test_mode opens, so
scan_out[3:0] are low in functional mode and carry the chains in test mode as before. This takes
2.79 mW of pad power off the functional workload (pads 5.11 to 2.32 mW, chip 39.98 to 37.19 mW).
The change is a metal-only ECO on release 1.4's layout: no cell was added, removed, moved or
resized, and only Metal1 to Metal5 and Via1 to Via4 changed. The pads, the pin names, the
registers, the function and the timing budgets are those of 1.4. The functional constraints no
longer bound scan_out, which is constant in that mode.

The specification gives each functional clock's tolerance: core_clk and vid_clk within plus or
minus 100 ppm of 135 and 27 MHz, spi_clk up to 10 MHz plus 100 ppm, and core_clk within plus or
minus 2,000 ppm of five vid_clk periods with holds of 15 cycles and vid_clk stops (interface
document, Clock requirements). The chip no longer needs core_clk and vid_clk from one generator.
After a soft reset of the video interface or the pipeline written alone, the clocks must run
until STATUS.output_started is set, and a soft reset of the pipeline alone sets output_error.

Views: the GDS, the netlists, the parasitics, the Liberty views (the scan_out arcs) and the
functional SDC changed. The LEF abstract holds the same pins and shapes in another order. The pad order and the pin names did not
change.

Verdicts
~~~~~~~~

- signoff-21, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=6 REPORTS_RUN=signoff-21
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: SIGNOFF OPEN, 30 checks
  passed, only the routing top-layer item open; ``make signoff`` exited 0 after 58 minutes;
  rebuilt 2 of 2, frozen 11 of 11 against release 1.4's final layout with no cell changed and
  25 nets rerouted, faults 3 of 3.
- release-6, ``signoff run signoff/dragonet.toml --release`` on that build: exit 1, SIGNOFF
  FAIL, 31 passed, failed: routing (top_layer, the tool row) only; record 18 of 18 against
  signoff-21.

Known limits
~~~~~~~~~~~~

The routing top-layer item of the sign-off command stays open as a ``tool:`` row, as in every
release. The sign-off lock holds release 1.4's testbench, which passes unchanged (``make
bench-locked``); the bench of 1.5 stands in files of its own until the lock is renewed. The other
open items are listed in the README under Release 1.5.

Release 1.4
-----------

Release commit: a8159cf. The views, reports and figures of this release were built from
that commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-19), and the
sign-off command's release run (run release-5) judged the same build.

What changed
~~~~~~~~~~~~

Release 1.3's RTL is laid out anew from synthesis in a square die of 2,200 um instead of 2,490 um
(4,840,000 um2, 22% less), with a core of 1,416.0 x 1,417.5 um. The pads, their order on each
side, the pin names, the seven SRAMs, the function, the register map and every bench run are
those of 1.3. The pads stand at a pitch of 89 um on every side (1.3: 102 um), centred on the
core, and each die edge lies 145 um further in, so the bond positions change (integration notes,
Pads and bonding).

The shift mode's constraints leave scan_en free with an input delay of 0 to 20 ns against
scan_clk, so the shift SDC of the hand-off and the shift Liberty views time scan_en and the
capture cycle. test_mode is still a case constant.

Views: the LEF abstract (outline and pin positions), the GDS, the netlists, the parasitics, the
Liberty views and the shift SDC changed. The functional SDC, the pad order and the pin names did
not.

Verdicts
~~~~~~~~

- signoff-19, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-19
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: SIGNOFF OPEN, 30 checks passed, only the routing top-layer item open; ``make
  signoff`` exited 0 after 54 minutes; rebuilt 2 of 2, frozen 2 of 2 against release 1.3's pinout,
  faults 3 of 3.
- release-5, ``signoff run signoff/dragonet.toml --release`` on that build: exit 1, SIGNOFF FAIL, 31 passed, failed: routing
  (top_layer, the tool row) only; record 18 of 18 against signoff-19.

Known limits
~~~~~~~~~~~~

The routing top-layer item of the sign-off command stays open as a ``tool:`` row, as in every
release. The other open items are listed in the README under Release 1.4.

Release 1.3
-----------

Release commit: 837e40b. The views, reports and figures of this release were built from that
commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-16), and the sign-off
command's release run (run release-4) judged the same build. The later commits change documents,
run records and the report tables generated in its runs only.

What changed
~~~~~~~~~~~~

Every clock gate now takes its test enable (SCE) from scan_en instead of test_mode. In shift
scan_en is high and every gate is open, as before. In capture scan_en is low, so each gate follows
its enable and a scan capture observes the enable logic of the 173 gates (design review finding
G-1). The function in functional mode, the pins, the register map and every bench run are those
of 1.2.

The change is a metal-only ECO on release 1.2's routed layout: no cell was added, removed, moved,
turned or resized, fill and spare cells included. The 173 SCE pins moved from the test_mode tree
to the nearest scan_en nets of scan_en's polarity with room under the load limits. Because
scan_en may change at the scan_clk edge (its budget is 0 to 20 ns), and reached many scan flops
before scan_clk did, the ECO also puts a delay of 42 spare cells of seven groups at the root of
the scan_en tree, and takes the falling-edge MISO register's SCE ahead of it. Only the 224 nets
whose pins changed and 22 neighbours over spare outputs were routed again, with every other wire
held. Metal1 to Metal5 and Via1 to Via4 changed inside the core; the front-end layers, TopMetal1
and TopMetal2 are those of 1.2 (``doc/handoff/eco_report.rst``).

Views: the LEF abstract and the constraints are those of 1.2. The netlists, the parasitics, the
DEF, the GDS and the Liberty views changed.

Verdicts
~~~~~~~~

- signoff-16, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-16
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: SIGNOFF OPEN, 30 checks
  passed, only the routing top-layer item open; the frozen check found no cell changed and no
  base layer changed; the faults check caught its three planted faults.
- release-4, ``signoff run signoff/dragonet.toml --release`` on the same build: exit 1, SIGNOFF
  FAIL, 31 checks passed, the routing top-layer item the only one open; the record check found
  all 18 figures equal to those that signoff-16 wrote.
- Neither run is SIGNOFF PASS, so release 1.3 is not signed off, for the same listed fault of
  the check as 1.0 to 1.2.

Listed misses
~~~~~~~~~~~~~

- The routing top-layer item, as at 1.0 to 1.2.
- near_echo and window_echoes against -30 dB, as at 1.0.
- Mutant survivors 15 and 107.
- Two gate enable faults (GATE stuck at 1 of u_freq_adj_gate and u_saturation_count_gate) are
  redundant, since the registers behind them hold their value through their own D logic, and are
  listed as such by the scan capture check.
- 31 repeaters of the test_mode tree now serve nothing and stay, as a metal-only change cannot
  remove them.

Release 1.2
-----------

Release commit: fa358e3. The views, reports and figures of this release were built from that
commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-15), and the sign-off
command's release run (run release-3) judged the same build. The later commits change documents,
run records and the report tables generated in its runs only.

What changed
~~~~~~~~~~~~

Release 1.2 fixes one defect of the LMS engine: a take in the first core_clk cycle after
cfg_ref_lms_enable or cfg_burst_lms_enable fell still applied the offered increment, and at the
last take of a solve also pulsed the averager's consumed flag and ref_done. The bus now shows a
held offer only while the enable of its kind is set (dragonet-gc specification, LMS engine,
Update bus; the interface's register meetings give the order of an enable write against a take).
The pins, register map, latency of 43 vid_clk cycles, throughput of 10 core cycles a sample and
every bench run are those of 1.1.

The fix is an ECO on release 1.1's routed layout, as a released block is fixed: two cells (a
mux2 and an and2) beside the LMS engine's upd_valid register, and 61 groups of spare cells on a
grid over the core (549 logic cells and 183 tie cells) for a later fix in metal. No cell of 1.1
moved, turned, changed or was removed; fill cells were taken out where the new cells went. The
ECO changed the layers from Activ and GatPoly to Metal5 and its fill inside the core, and left
TopMetal1 and TopMetal2 as they were (``doc/handoff/eco_report.rst``). The spare cells and their
places are listed in ``doc/handoff/spare_cells.rst``.

Views: the LEF abstract and the constraints are those of 1.1. The netlists, the parasitics, the
DEF and the GDS changed; the Liberty views moved by under 0.1 ps.

Verdicts
~~~~~~~~

- signoff-15, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-15
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: exit 0. SIGNOFF OPEN, 29
  checks passed, only the routing top-layer item open; the frozen check found no cell of the
  base moved, removed or resized; every own check passed and failed on its bad input.
- release-3, ``signoff run signoff/dragonet.toml --release`` on the same build: exit 1, SIGNOFF
  FAIL, 30 checks passed, the routing top-layer item the only one open; the record check found
  all 18 figures equal to those that signoff-15 wrote.
- Neither run is SIGNOFF PASS, so release 1.2 is not signed off, for the same listed fault of
  the check as 1.0 and 1.1.

Figures of signoff-15 against 1.1 (signoff-13): worst setup +0.598 ns (functional, slow) against
+0.597; worst hold +0.069 ns (shift, fast) against +0.068, +0.078 in the functional mode as at
1.1; 39.33 mW on the workload as at 1.1, leakage 0.0143 mW against 0.0142; routed utilization
56.39% against 56.16%; IR drop 0.32%; DRC clean; LVS 25 of 25; coverage 98.58% and 97.84%;
mutants 29 of 30 and 19 of 20.

Listed misses
~~~~~~~~~~~~~

- The routing top-layer item, as at 1.0 and 1.1.
- near_echo and window_echoes against -30 dB, as at 1.0.
- Mutant survivors 15 and 107, the second caught by the canceller unit test only.
- The router rerouted nets around the new cells whose pins did not change.
- The equivalence check's bad input of the logical ECO ended without an answer.
- Release 1.1's RTL equals 1.0's from the reset under the race setting that takes each reset's
  end as settled before the clock edge (README, Release 1.2).
- The weaknesses of 1.1 and 1.0 in the test plan and the integration notes.

Release 1.1
-----------

Release commit: 4c21e52. The views, reports and figures of this release were built from that
commit by ``make signoff`` with ``--record`` in a clean clone (run signoff-13), and the sign-off
command's release run (run release-2) judged the same build. The later commits change documents,
run records and the report tables generated in its runs only.

What changed
~~~~~~~~~~~~

Release 1.1 is a power and area release of the same block. The registers that hold between
samples sit behind clock gates (dragonet-gc specification, Clock gates): 171 new gates in the
canceller, remixer, register file, carrier NCO, decimator, interpolator, sync separator, video
output, video input and SPI port, beside the two gates of 1.0, with 6,825 of the 9,028 registers
behind a gate. Every gate is the kit's latch-based gate with test_mode on its test enable, and
every gate but the SPI port's two is held open while its registers' reset is asserted. The
function, the pins, the register map, the latency of 43 vid_clk cycles and the throughput of 10
core cycles a sample are those of 1.0, and the chip testbench and its vectors are unchanged.

The layout keeps the outline of 1.0. The ECO stage now also delays scan_clk ahead of the video
clock multiplexer (three delay cells) and the SPI multiplexer (two) and spi_cs_n (one), since the
core_clk tree took scan_clk about 1 ns later with the gates, and it repairs antennas with a
margin. The I/O budget table no longer names the run that made it.

Verdicts
~~~~~~~~

- signoff-13, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-13
  SIGNOFF_RECORD=--record`` on a clean clone of the release commit: exit 0. The sign-off command
  gave SIGNOFF OPEN, 28 checks passed, only the routing top-layer item open; every own check
  passed and failed on its bad input; the rebuilt check passed under the new run name.
- release-2, ``signoff run signoff/dragonet.toml --release`` on the same build: exit 1, SIGNOFF
  FAIL, 29 checks passed, the routing top-layer item the only one open; the record check found
  all 18 figures equal to those that signoff-13 wrote.
- Neither run is SIGNOFF PASS, so release 1.1 is not signed off, for the same listed fault of
  the check as 1.0.

Figures of signoff-13 against 1.0 (signoff-12): 39.33 mW on the workload against 65.66 (clock
network 10.30 against 16.04, sequential 19.44 against 37.94, combinational 6.49 against 7.74,
SRAMs 0.77, pads 2.32 against 3.18 mW); 48,253 logic cells against 57,056; worst setup +0.597 ns
(functional, slow) against +0.834; worst hold +0.068 ns (shift, fast) against +0.031; every
signal pad's I/O budget met in both modes at the slow and fast corners; core_clk at the
registers 3.94 to 4.18 ns at the slow corner against 3.00 to 3.24; IR drop 0.32%; DC current
density 0.485 of the limit; DRC clean on the kit's main rules and density; LVS 25 of 25;
coverage 98.58% of lines and 97.84% of branches; mutants 29 of 30 and 20 of 20; latency 43;
10.0 core cycles per sample. The power of each unit before and after is in the generated table
``doc/power/unit_power_compare.rst``: the canceller 16.75 to 9.69 mW, the remixer 8.67 to 5.71,
the decimator 7.54 to 4.62, the interpolator 3.91 to 2.53, the carrier NCO 3.77 to 1.95, the
register file 2.11 to 0.44, the clock tree 16.03 to 9.88.

Listed misses
~~~~~~~~~~~~~

- The routing top-layer item, as at 1.0, with the own signal-layer check standing in.
- near_echo (-11.2 dB) and window_echoes (-21.7 dB) against -30 dB, as at 1.0.
- Mutant survivor 15 (SPI turnaround compare), equivalent by reasoning, not proved.
- The clock gates' enable logic is not observed in scan capture (design review G-1).
- No formal proof of the gated RTL against 1.0's RTL; the bench holds the function bit-exact.
- The bench's runs took 68 s in all in ci-5 with no other run beside it (76 s in signoff-13,
  85 s in release-2), against the advice of 40 s and under 40 s at 1.0: the gated clocks cost
  the simulator time.
- The weaknesses of 1.0 in the test plan and the integration notes, and the scaled slow and fast
  hand-off parasitics.

Release 1.0
-----------

Release commit: b5c383e. The views, reports and figures of this release were built from that
commit by ``make signoff`` in a clean clone (run signoff-12), and the sign-off command's release
run (run release-1) judged the same build. The commit that declares the release changes
documents and run records only.

What the block is
~~~~~~~~~~~~~~~~~

dragonet-gc is a ghost-cancelling composite video processor in IHP SG13G2: one flat chip,
``dragonet_chip`` (level ``dragonet``), on a square die of 2,490 um with 64 pads, seven SRAMs,
seal ring and metal fill. It takes 10-bit NTSC or PAL composite video at 27 MHz from the video
ADC, mixes it to complex baseband at the colour subcarrier, removes echoes with a recursive
canceller of 16 complex taps that adapt by LMS from the colour burst and from the ghost-cancel
reference line (with a block solve of each averaged reference round), and drives 10-bit
composite video with HS, VS and field flags back out at 27 MHz, 43 vid_clk cycles after it came
in. The core runs at 135 MHz; a host programs it over SPI, and four scan chains serve test.
The dragonet-gc specification and dragonet-gc interface describe it in full.

Views handed over
~~~~~~~~~~~~~~~~~

Each view is rebuilt from the release commit; the Integration notes, section Views, give the
targets and files, and section Rebuilding the views the commands.

- GDS with pads, bond pads, seal ring and metal fill, and the routed DEF.
- LEF abstract of the chip, for the package and the board.
- Netlists without and with physical cells (fill, pad fillers, corners, bond pads).
- Parasitics (SPEF) at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C.
- Constraints of the functional and the shift mode on the built clock trees.
- Liberty timing models of both modes at the three corners, each written in a session of its
  own corner.
- Pad list, I/O budgets, timing excerpts, and the IR and EM report with its drop map, generated
  and committed as the Integration notes' tables.

Verdicts
~~~~~~~~

- signoff-12, ``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-12`` on a clean
  clone of the release commit: exit 0. The sign-off command gave SIGNOFF OPEN, 29 checks passed,
  only the routing top-layer item open; every own check passed and failed on its bad input; the
  record check found every figure equal to signoff-11's.
- release-1, ``signoff run signoff/dragonet.toml --release`` on the same build: exit 1, SIGNOFF
  FAIL, 29 checks passed, the routing top-layer item the only one open. Under the release bars an
  open item fails the run.
- Neither run is SIGNOFF PASS, so release 1.0 is not signed off. The open item is a fault of the
  check, listed with a 'tool:' reason; the own signal-layer check stands in for it.

Figures of signoff-12 (run records signoff-12 and release-1 in the runs table): worst setup
+0.834 ns (functional mode, slow corner) at 135 MHz, worst hold +0.031 ns (shift mode, fast
corner); every signal pad's I/O budget met in both modes at the slow and fast corners; 57,056
logic cells with 9,028 registers; 58.5% routed utilization; 65.7 mW on the workload; IR drop
0.53% on each rail; worst DC current density 0.824 of the limit; DRC clean on the kit's main
rules and density, with the extra rules left out as at every release of this size; LVS 25 of 25;
coverage 98.55% of lines and 97.90% of branches; mutants 29 of 30 and 19 of 20; latency 43
vid_clk cycles; 10.0 core cycles per sample.

Listed misses
~~~~~~~~~~~~~

- The routing top-layer item: the check counts the bond pads' own TopMetal2 pins as routing
  (43 nets); a 'tool:' row in the pending list, with the own signal-layer check, which finds every
  signal segment on Metal1 to Metal5, standing in.
- near_echo (-11.2 dB) and window_echoes (-21.7 dB) against -30 dB: echoes with a quadrature
  part, which one complex tap per delay can remove only to -18.1 and -23.1 dB (dragonet-gc
  specification, LMS engine and reference averager).
- Mutant survivors 14 (output FIFO full flag, equivalent by reasoning at the fixed latency, not
  proved) and 103 (history read wait, which no run reaches, not proved).
- The weaknesses in the Top-level test plan and the Integration notes, section Known limits and
  weaknesses: the bench's runs near the sign-off command's advice of 40 s in all (44 s in
  release-1; signoff-12 gave no note, so under 40 s), the one-cycle race of a take against a
  lowered reference enable, the latency after an out-of-specification underflow, no chip-level
  read of the history window, the deep bad input of the equivalence check without an answer.
- Parasitics of the slow and fast corners: the typical extraction with its capacitance scaled by
  1.12 and 0.88, estimates, since the kit has one extraction deck.

Next release
~~~~~~~~~~~~

- Cell recovery, listed and not started: the netlist's 57,056 logic cells are within the planned
  58,000, and the enable multiplexers in front of held registers could move behind clock gates.
- Power recovery, listed and not started: the 65.7 mW of the workload (signoff-12) were measured
  after the RTL freeze and not worked on since; the LMS engine and the averager keep the two
  clock gates of the plan.
- The routing top-layer item: tried again with each new version of the sign-off command; the
  row in the pending list goes once the check stops counting the bond pads' own TopMetal2 pins.
- A bench run that reads the history window at chip level, and a test that reaches the two
  surviving mutants (or a proof that they are equivalent).
