Integration notes
=================

dragonet-gc is delivered as one flat chip, ``dragonet_chip``, with its pad ring, seal ring and
metal fill on a square die of 2,200 um. The board sees 43 signal pads and 21 supply pads: six
core pairs (VDD, VSS) at 1.2 V, four I/O pairs (IOVDD, IOVSS) at 3.3 V and one extra I/O ground
beside the video outputs. The pins, registers and SPI frame are specified in the interface
document (dragonet-gc interface).

The views and tables belong to release 1.7, whose release commit is d26ffea (dragonet-gc
release notes, Release 1.7). The tables below marked as generated are written by ``make reports``
from the routed layout and its sign-off run, and are committed under ``doc/handoff``. The layout
is release 1.4's with two metal-only ECOs, those of releases 1.5 and 1.6, and the rule ECO of
release 1.7, and the tables were generated in signoff-23 (``make signoff`` on a clean clone of
the release commit). The pad list and the I/O budget table name no run, so the sign-off
command's rebuilt check, which holds them to the ones that a run builds, passes under any run
name. The chip is not signed off (see Known limits).

Release 1.7 changes no cell, signal wire, pin, pad, register, mode, timing budget or supply. It
removes 18 TopVia2 arrays that the grid generator had put over supply pads and bond pads, which
broke the kit's TopVia2 rules beside the cells' own arrays, and replaces the fill narrower than
1 um on Metal1 to Metal5 (GDS). The GDS and the DEF changed. The final database's netlist,
constraints and parasitics are byte for byte those of release 1.6, and the hand-off views are
written from it.

Release 1.6 mends two register windows (interface document, Memory windows and SPI frame): a
read of the averaged reference during a probe capture and a read of tap 0 just after a core_clk
hold now return the requested word within the turnaround. No pin, pad, register, mode, timing
budget or supply changes at the board. The GDS, the netlists, the parasitics and the Liberty
views changed with the layout. The LEF abstract and both SDC views are equal to release 1.5's.

Release 1.5 holds each scan_out pad low in functional mode (Test mode and scan), which takes
2.79 mW of pad power off the workload, and gives the board's clock requirements (Clocks). No
pin, pad, register, mode, timing budget or supply changes at the board. The GDS, the netlists,
the parasitics, the Liberty views and the functional SDC changed, the last because scan_out is
no longer bounded in the functional mode, where it is constant. The LEF abstract holds the same
pins and shapes as release 1.4's in another order, and the shift SDC is unchanged.

Release 1.4 changes no pin name, pad order, register, mode, timing budget or supply at the board.
What integration sees changed is the outline: the die is 2,200 um square instead of 2,490 um, the
pads stand at a pitch of 89 um instead of 102 um, and every bond pad moved (Pads and bonding).
The LEF abstract changed its outline and pin positions, and the GDS, the netlists, the
parasitics and the Liberty views are those of the new layout. The shift SDC leaves scan_en free
with its 0 to 20 ns budget on scan_clk, so the shift views time scan_en and the capture cycle
(Test mode and scan). The functional SDC is that of 1.3. Power on the workload is 39.98 mW
against 39.33 mW, within the 45 mW budget, and the core clock reaches its registers at about
3.2 ns at the slow corner (1.3: about 4 ns), over the shorter trees of the smaller core.

Release 1.3 changes no pin, register, mode, timing budget or power figure at the board. In test,
a capture now observes the clock gates' enables (Test mode and scan), and scan_en meets its pad
budget at every test enable. Its ECO changed the netlists, the parasitics, the DEF and the GDS
(Metal2 to Metal5 with their fill and Via1 to Via4, inside the core), and left the hand-off
constraints byte for byte those of 1.2. The LEF abstract holds the same pins and shapes as 1.2's,
with the four supply pins listed first. The Liberty views changed with the rerouted nets, and the
I/O budget table by up to 12 ps (rst_n, the SPI, video and ADC pads and scan_in, all still met).

Release 1.2 changed no pin, register, mode, timing budget or power figure at the board. Its ECO
changed the netlists, the parasitics, the DEF and the GDS (layers Activ to Metal5 and their fill,
inside the core; TopMetal1 and TopMetal2 unchanged), and left the LEF abstract and the hand-off
constraints byte for byte those of 1.1. The Liberty views moved by under 0.1 ps, and the I/O
budget table by 1 ps in eight figures. The ECO report and the spare cell list are generated
tables of the hand-off (``doc/handoff/eco_report.rst``, ``doc/handoff/spare_cells.rst``).

Release 1.1 changed no pin, register, mode or timing budget at the board. What integration saw
changed was the power on the workload, 39.33 mW at the typical corner against 65.66 mW at 1.0
(``doc/power/unit_power_compare.rst`` by unit), and the clock insertion delay: core_clk reaches
its registers at 3.94 to 4.18 ns at the slow corner against 3.00 to 3.24 ns, one clock gate and
its subtree deeper. The Liberty views carry that delay in their core_clk arcs, which reach the
pads only through scan_in and irq in the functional mode, and hold no power data, so the
power figure above is the one to budget with. vid_clk and spi_clk keep the trees of 1.0 in the
functional mode; in the shift mode scan_clk reaches the video and SPI trees through the ECO's
delay cells, which the shift views carry.

Views
-----

.. list-table:: Hand-off views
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
   * - LEF abstract
     - ``make handoff``
     - ``build/handoff/dragonet_chip.lef``
   * - netlist without physical cells
     - ``make handoff``
     - ``build/handoff/dragonet_chip.v``
   * - netlist with fill, pad fillers, corners and bond pads
     - ``make handoff``
     - ``build/handoff/dragonet_chip_physical.v``
   * - parasitics at each corner
     - ``make handoff``
     - ``build/handoff/dragonet_chip_CORNER.spef``
   * - constraints of each mode on the built tree
     - ``make handoff``
     - ``build/handoff/dragonet_chip_func.sdc``, ``dragonet_chip_shift.sdc``
   * - timing model of each mode at each corner
     - ``make handoff``
     - ``build/handoff/dragonet_chip_MODE_CORNER.lib``
   * - pad list, I/O budgets, timing, IR and EM reports
     - ``make reports``
     - ``build/reports/``, committed in ``doc/handoff/``
   * - read-back of the views
     - ``make handoff-check``
     - ``build/reports/models/``, ``build/reports/liberty_check.rst``

The corners are slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C. The views are written from
the final database, after the hold ECO described below.

Rebuilding the views
~~~~~~~~~~~~~~~~~~~~

Every view of the release rebuilds from the release commit alone, with the kit in
``$PDK_ROOT``, the flow scripts in ``$FLOW_HOME`` and the tools that the tools README names:

::

   git clone REPOSITORY dragonet-gc && cd dragonet-gc && git checkout a8159cf
   make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=NAME SIGNOFF_RECORD=--record

``make signoff`` builds synthesis, the layout and the GDS, runs the sign-off command and the own
checks, writes the views to ``build/handoff`` and the reports to ``build/reports``, and reads
the views back. The layout repeats exactly only at the same thread count of the layout tools:
the release was built with ``PNR_THREADS=8``. ``make gds`` followed by ``make handoff`` gives
the layout and the views without the sign-off run. The reports need a sign-off run in
``build/signoff/dragonet``, and the I/O budget table the slack run in ``build/signoff/ports``,
both of which ``make signoff`` makes. The committed tables can be compared with the rebuilt ones
by ``diff`` of ``doc/handoff`` and ``build/reports``; the timing, IR and Liberty tables differ in
the run's name. Release 1.0 rebuilds the same way from b5c383e with ``REPORTS_RUN=signoff-12``
and without ``SIGNOFF_RECORD``, since its I/O budget table names that run, release 1.1 from
4c21e52 and release 1.2 from fa358e3 with any run name, and release 1.3 from e6b05a5, whose
design files equal those of its release commit 837e40b and whose routed equivalence check
decides within its budget (README, Release 1.3).

GDS
~~~

The GDS is the stock merge of the routed database, with the kit's seal ring and the chip's own
fill written flat into the top cell (``flow/fill.py``): Activ and GatPoly squares, metal squares
of 4.5 um and 1 um on Metal1 to Metal5 (on Metal2 0.42 um apart) and of 8 um on TopMetal1 and
TopMetal2. Its pins are the
70 um bond pads on TopMetal2, labelled with the port name, or with the net name on supply pads.
Beside the sign-off's DRC, which runs the kit's main deck, the kit's main and maximal decks run on
windows of the GDS (``make kit-drc``: the four pad ring bands and four core windows; ``make
kit-drc-die``: the whole die), with the report in ``doc/handoff/kit_drc.rst``.

LEF abstract
~~~~~~~~~~~~

The abstract blocks Metal1 to TopMetal1 over the whole die and TopMetal2 inside the bond pads'
outer edge, so the pins, which are the bond pads' own TopMetal2 squares, lie under the
obstruction. The abstract serves the package and the board, which bond to the pads, and no
router can reach a pin through it.

Parasitics
~~~~~~~~~~

The kit has one extraction deck with one model. Each corner is extracted on its own from the
routed DEF with the technology LEF's cut resistances: the typical corner with the kit's rules,
the slow corner with a copy whose coupling and ground capacitance is scaled by 1.12, and the
fast corner with a copy scaled by 0.88 (``flow/corner_rules.py``). Resistance stays nominal.
This is how the sign-off corners place maximum and minimum RC, and ``make handoff-check`` finds
the net capacitance of every corner equal to the sign-off run's within 0.5%. The slow and fast
values are estimates, since no corner deck exists to check the scaling against. The bond pad
nets carry no parasitics, as in the sign-off extraction.

Timing models
~~~~~~~~~~~~~

There is one Liberty view for each mode at each corner, because the functional and the shift
mode time different clocks at the same pins. Each view is written in a session that holds that
corner's libraries alone, because with several corners loaded every view gets the slow corner's
clock-to-output, which hides hold at the next level. The views are timed from the constraints
of the mode without their driving cells, since the model would otherwise count the board's
driver into every arc, so integration must apply its own input transitions. The SRAMs have no
view at -40 C, so the fast views use their -55 C view, as sign-off does.

Each view carries the chip's clock insertion delay as clock tree path arcs on its clock pins,
which a timer adds only to a propagated clock. The views must therefore be timed with
propagated clocks. With ideal clocks they are off by the whole insertion delay (about 1.9 ns at
the video port at the slow corner, optimistic for hold at the inputs and for setup at the
outputs, seen in handoff-1).

The models leave out the exceptions that end at a port (the bounds on irq and scan_out in
functional mode), so those arcs are tighter than the constraints. The bound of 50 ns on rst_n is
left out as well, so the view times rst_n by its recovery check alone. ``make handoff-check``
times each view in a top of its own with the full constraints of its mode and propagated clocks,
and compares the port slack with flat timing of the routed chip on the sign-off parasitics. The
groups that differ are those of the left-out exceptions: irq and scan_out, which are tighter in
the view, rst_n, which is looser in the view because only its recovery check is left, and scan_in
in functional mode, whose flat paths into the spi_clk domain are bounded by the 7 ns between
core_clk and spi_clk. The table names them.

.. include:: handoff/liberty_check.rst

Read-back
~~~~~~~~~

``make handoff-check`` reads the abstract and both netlists into the router in sessions of their
own and links each netlist with the kit's LEFs, and reads each Liberty view into the timer. Its
summary is ``build/reports/models/readback.txt``. In handoff-1 the abstract read as 2,490 x
2,490 um with 43 signal pins, 4 supply pins and 64 TopMetal2 pin shapes, and both netlists
linked with the 64 pad cells, the seven SRAMs and the 43 ports. In signoff-12 it read the same,
with 69,546 instances in the netlist and 153,932 in the physical netlist.


Pads and bonding
----------------

The pads sit at a pitch of 89 um, sixteen on each side, and each has a bond pad of
70 x 70 um on TopMetal2 outside it, so 19 um lie between bond pads. Release 1.4 keeps release
1.3's pads in the same order on the same sides, but in a die of 2,200 um instead of 2,490 um and at
a pitch of 89 um instead of 102 um, so every bond pad moved: each die edge lies 145 um further in
from the package's point of view, and the bond positions below replace 1.3's. The package's own
bond rules (wire length, angle, the pitch of its fingers) are not checked in this project and
must be checked against these positions. The table gives each pad's centre along its side, counted
from the west end on the north and south sides and from the north end on the east and west
sides, and the centre of its bond pad from the die's lower left corner.

.. include:: handoff/pad_list.rst

The pad ring check (``make checks``) holds this table to the GDS: cell, side, order, centre,
bond pad centre and the label on the bond pad, for every pad. It fails on a copy of the table
with two nets exchanged, a centre moved by 10 um and a cell changed (``make pad-list-bad``).


Supplies
--------

.. list-table:: Supplies
   :header-rows: 1

   * - Net
     - Voltage
     - Pads
     - Feeds
   * - VDD, VSS
     - 1.2 V
     - six of each: four on the north side, one on the south and one on the west
     - the core ring and grid, the SRAMs, the core side of every pad
   * - IOVDD, IOVSS
     - 3.3 V
     - four IOVDD, five IOVSS (one extra beside the video outputs)
     - the pad ring's drivers and receivers

Only the twelve core supply pads feed the core ring, each through a 20 um strap on its own top
layer. The static drop at the workload's power is in the IR and EM section.


Clocks
------

.. list-table:: Clocks at the pads
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
   * - core_clk
     - 135 MHz, plus or minus 100 ppm
     - the board's generator, an oscillator of its own or one shared with vid_clk
   * - vid_clk
     - 27 MHz, plus or minus 100 ppm
     - the board's video clock, shared with the ADC and the decoder
   * - spi_clk
     - up to 10 MHz, only during a frame
     - the host
   * - scan_clk
     - 20 MHz, test mode only
     - the tester

The three functional clocks may come from independent oscillators. core_clk must stay within
plus or minus 2,000 ppm of five vid_clk periods (interface document, Clock requirements), which
two oscillators of plus or minus 100 ppm meet ten times over. The FIFOs and the canceller's
catch-up slots absorb the offset and every phase between the clocks. A core_clk generator that
is shared with vid_clk meets the requirement as well. The video port is system-synchronous on
vid_clk.


Reset sequence
--------------

rst_n must be held low for at least 200 ns with core_clk and vid_clk running. It clears every
register in every domain at once. Its release reaches the core_clk and vid_clk domains through
their reset synchronizers, while the SPI port takes rst_n directly, because spi_clk does not run
outside a frame. A frame that is under way when rst_n is released is dropped by the port's armed
flag, and so is every frame until spi_cs_n has been high with rst_n high. The two soft resets
(CONTROL bits 8 and 9) last a fixed 32 core_clk cycles and clear themselves. spi_cs_n must be
high for at least one spi_clk period between frames.


Programming at power-up
-----------------------

After rst_n is released and spi_cs_n has been high, the host programs the chip over SPI, one
32-bit word a frame:

1. Read ID (0x000) and compare it with 0x44470110.
2. For PAL, set CONTROL.pal and write NCO_FREQ (0x2A098ACB for the PAL subcarrier) and
   BURST_PHASOR. The reset values are those of NTSC.
3. Write NCO_GAIN, LMS_STEP, WINDOW, REF_LINE, REF_POSITION, REF_AVERAGE and SYNC where the
   board's signal needs other values than the reset ones.
4. Load the stored waveform of the reference line into its window (sample m at 0x800 + m).
5. Set IRQ_ENABLE, then CONTROL.burst_lms_enable and CONTROL.ref_lms_enable.
6. Wait for STATUS.sync_locked, nco_locked and output_started.

The bench runs write their registers before their first sample. The
interface document gives the outcome of an access that meets the LMS engine or the averager on
the same memory.


Test mode and scan
------------------

test_mode and scan_en must be tied low on the board and the scan_in pads held low. In test,
test_mode high selects scan_clk at every clock multiplexer and the raw reset at every reset
multiplexer, and scan_en high shifts the four chains from scan_in[N] to scan_out[N] at 20 MHz
with every clock gate open. The MISO register launches on the falling edge of scan_clk, so the
tester strobes spi_miso later than the other outputs (10 ns of output delay against 20 ns). The
chains are listed in the timing section, and the scan shift check (``make scan-shift``) shifts a
pattern through each on the routed netlist.

From release 1.5 each scan_out pad is gated by test_mode, so it stays low in functional mode
and the board's load on it draws no power there. The scan_out pins behave as below in each mode.

.. list-table:: scan_out pins by mode
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_en
     - scan_out[N]
   * - functional
     - low
     - low
     - constant low
   * - scan shift
     - high
     - high
     - chain N's data, one bit for each scan_clk cycle
   * - scan capture
     - high
     - low
     - chain N's last register as captured

In release 1.4 and before, each scan_out pin followed the last register of its chain in
functional mode as well (scan_out[2] a bit of the remixer's carrier phase, scan_out[3] a copy
of vout_data[0]). The functional scan_out check (``make scan-out-quiet``) runs the first
millisecond of the workload on the routed netlist and counts every scan_out change after reset.

A capture is one scan_clk pulse with scan_en low, driven like scan_in (at most 20 ns after the
edge before it). Each clock gate then follows its enable, so a register behind a closed gate keeps
the value that the load left in it, and the unload shows the gates' enable logic. The shift mode
of sign-off times both cycles and scan_en itself (Scan enable, Capture cycle). rst_n must stay high and spi_cs_n low through the load, the capture and the
unload, since both reach registers asynchronously. The SRAMs' read data is unknown in a capture,
so the expected responses must mask the registers that it reaches. No pattern generation tool is
available for this design, so the expected responses of a test program must come from a
simulation of the routed netlist (the hand-off's gate-level netlist with the kit's cell models).
The scan capture check (``make scan-capture``) simulates a capture of that netlist and counts
the gate enable faults that it observes.

The MISO register takes the falling edge. With scan_en low it takes D at the falling edge of the
last shift cycle, half a cycle before the capture pulse, and it shifts again at the falling edge
of the capture pulse, so its captured bit is overwritten before it is unloaded. Its bit must be
masked in the expected responses, and its D logic is not observed by a capture.

Scan enable
~~~~~~~~~~~

scan_en is timed by the shift mode of sign-off, which leaves it free with an input delay of 0 to
20 ns on scan_clk, the scan pads' budget, counted against the pin (dragonet-gc specification,
Test mode and scan). Its endpoints are the test enables (SCE) of the 9,028 scan flops and the
173 clock gates. The shift mode held scan_en constant up to the runs of release 1.3, and the
project's own timing of scan_en stood in then. Run shift-mode-1 timed release 1.3's layout with
the present constraints and gave the figures of that own timing (signoff-16) to the picosecond
at the slow and fast corners.

.. list-table:: scan_en at the test enables, shift-mode-1 on release 1.3's layout (ns)
   :header-rows: 1

   * - Pins
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - 9,028 scan flops
     - +6.226
     - +5.313
     - +4.848
     - +1.906
     - +1.043
     - +0.544
   * - 173 clock gates
     - +20.877
     - +24.150
     - +26.003
     - +2.570
     - +1.413
     - +0.747

The worst setup is at the MISO register, which captures on the falling edge and takes its SCE
from the pad's net ahead of the root delay. The worst hold is at
``u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_`` among the flops and at the video
output's ``u_start_count_gate`` among the gates. In release 1.3 the ECO delays scan_en at the
root of its tree by about 4.8 ns at the slow corner and 1.8 ns at the fast corner with spare
cells (specification, ECO and spare cells). The own timing of signoff-16 found scan_en reaching
the scan flops 0.341 to 11.419 ns after its pad at the slow corner (0.142 to 4.365 ns fast), and
the gates 6.051 to 10.716 ns (2.257 to 4.069 ns).

In run scan-timing-1 on release 1.2's layout, before the delay, hold was missed at 8,284 of the
9,028 scan flops at the slow corner and at 8,698 at the fast corner, by up to 3.295 ns and
1.380 ns, because scan_en reached most flops before scan_clk did. Every flop would have met hold
with scan_en changing at least 3.3 ns after the scan_clk edge at the pins.

Capture cycle
~~~~~~~~~~~~~

A scan test captures with test_mode high and scan_en low, clocked by scan_clk. The shift mode of
sign-off times this cycle together with the shift, because the two differ only in scan_en and
the kit's cells check every data input whatever its value (dragonet-gc specification, Test mode
and scan). Paths between registers of formerly asynchronous clocks are paths inside scan_clk in
this cycle and are timed in full. In shift-mode-1 no endpoint failed, and each cause met the
figures of the project's own capture timing of signoff-16 within 19 ps.

.. list-table:: Capture cycle by cause, worst slack in shift-mode-1 (ns)
   :header-rows: 1

   * - Cause
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
   * - functional data inputs, within and between clock trees
     - +22.046
     - +23.276
     - +0.244
     - +0.105
   * - SRAM inputs
     - +42.667
     - +46.572
     - +0.284
     - +0.068
   * - clock gate enables
     - +41.355
     - +46.539
     - +0.739
     - +0.233
   * - reset release (recovery and removal)
     - +2.716
     - +3.396
     - +0.601
     - +0.195
   * - input pads to registers
     - +28.384
     - +28.647
     - +0.483
     - +1.353
   * - registers to output pads
     - +3.244
     - +9.638
     - +8.590
     - +3.341

The least recovery margin is at the MISO register's reset from spi_cs_n, which the tester holds
low through the test. The least hold margins are into ``u_core.u_spi_port.data_shift[13]`` (slow)
and into the reference waveform SRAM's data input 44 (fast). Between clock trees the own timing of
signoff-16 found the least hold margin, 0.129 ns, from core_clk to vid_clk registers at the fast
corner.


I/O budgets
-----------

Every signal pad is timed in both modes at the slow and fast corners with the board's 10 pF on
each output and a 2 ns transition on each input. The table gives the budget from the
constraints as the sign-off timer held them, and the worst setup and hold slack at the pad. A
hold figure reads "no check" only where a constraint removes hold (rst_n in both modes, irq and
scan_out in functional mode, and scan_in paths that cross into spi_clk). The generator fails
when a timed pad has no figure, and when any figure differs from the sign-off run's own by more
than 0.5 ps.

The committed table was made in signoff-16, whose shift mode still held scan_en constant, so its
scan_en row reads "constant 1" in that mode. Made from the sign-off timing of shift-mode-1, the row
gives scan_en's shift budget with its slack, setup +6.226 ns (slow) and +4.848 ns (fast) and hold
+1.906 ns and +0.544 ns, and irq's shift setup at the slow corner reads +18.508 ns. The table is
made again with the next sign-off run of the layout.

.. include:: handoff/io_budgets.rst

The output pads' Liberty limits (2.1 pF, 1.2 ns) lie below the board's load, which the pads'
tables still cover. The sign-off configuration lists those pins, so their slew over 1.2 ns at
10 pF is judged against the table range.


Timing
------

.. include:: handoff/timing.rst


IR and EM
---------

.. include:: handoff/ir_em.rst


Hold ECO
--------

Hold in shift mode is repaired at the clock tree stage only, from placement estimates, so a
routed path can come out below the sign-off limit. An ECO stage therefore runs on every routed
database (``make eco``, file ``5_4_eco.odb``), and the final report, DEF and GDS are made from it.

The stage reads the parasitics of the build's last sign-off run when every corner's file is newer
than the routed database and older than the output of an earlier ECO, which that run would
otherwise have judged. In every other case, a clean build among them, the router extracts the
layout with the kit's rules, and the slow and fast corners scale that capacitance by 1.12 and
0.88. The log line ``eco parasitics`` names the source that was used.

Both modes are timed at once, the functional mode and the shift mode each at the slow and the
fast corner. Hold is repaired at the fast corner to a margin of 0.05 ns (``ECO_HOLD_MARGIN``),
only at the endpoints below it, and setup at the slow corner is kept. Every cell that was placed
before stays locked, so the legalization places only the new cells. The nets whose pins or cells
changed lose their wires and are routed again after an incremental global route, and the fill
cells are placed again.

On route-2 with the parasitics of signoff-3 (run eco-1) the stage added two cells on the two
endpoints below the margin and took shift hold at the fast corner from -0.045 ns to +0.056 ns in
sign-off, with every other figure unchanged. With its own extraction in place of sign-off's, the
stage read that layout 0.02 ns optimistic for hold at the chain step, which the 0.05 ns margin
covers. The cause of the difference was not traced.


Layout changes of an ECO
------------------------

Release 1.2 is made as an ECO on the routed layout of release 1.1. Every cell of 1.1 keeps
its place, orientation and master, the fix and the spare cells go into free sites where fill
cells are taken out, and only the nets whose pins change are routed again. Release 1.3 is a
metal-only ECO on the routed layout of 1.2: no cell is added, removed, moved, turned or resized,
fill and spare cells included, and only metal and via layers change. The SCE pins of the clock
gates move from the test_mode distribution to the scan_en distribution, and 42 spare cells of
seven groups form a delay at the root of the scan_en tree (specification, ECO and spare cells).

Release 1.4 lays the 1.3 RTL out again from synthesis, and a later fix on its layout will be a
metal-only ECO in the spare cells. ``make eco-rehearsal`` rehearses one on the final database:
the function patch of release 1.2, whose function the RTL holds already, is made in the and2 and
mux2 of the nearest spare group (specification, ECO and spare cells). The stage writes the flow
variant rehearsal and ``build/flow/rehearsal.def`` and ``rehearsal.gds``, and the layout's own
final database and DEF stay as they are.

Release 1.5 is a metal-only ECO on the routed layout of 1.4 by the same rules: the four scan_out
pads take their chains through spare and2 cells that test_mode opens (specification, ECO and
spare cells). Release 1.6 is a metal-only function ECO on the routed layout of 1.5: a spare mux2
and a spare inverter mend two register windows. Release 1.7 is a rule ECO on the routed layout of
1.6: 18 supply via arrays over the pads come out and Metal1 to Metal5 are filled again, with no
cell and no signal net changed. ``make gds`` rebuilds release 1.4's layout as
``build/flow/release14.def`` and ``release14.gds``, release 1.5's as ``release15.def`` and
``release15.gds`` and release 1.6's as ``release16.def`` and ``release16.gds``, and writes release
1.7 as ``final.def`` and ``final.gds``.

``make eco-report`` holds an ECO layout to these rules and writes what it changed to
``build/reports/eco_report.rst``, with a short summary on the console. By default it applies the
metal-only rules (``ECO_MODE``) to release 1.7 against release 1.6, with TopVia2 allowed to
differ beside Metal1 to Metal5 and Via1 to Via4 (``--may-differ``): the base is read from
``ECO_BASE_DEF`` and ``ECO_BASE_GDS`` (``build/flow/release16.def`` and ``release16.gds``) and
the ECO from ``ECO_DEF`` and ``ECO_GDS`` (``final.def`` and ``final.gds``). The rehearsal is
reported with ``ECO_DEF`` and ``ECO_GDS`` set to ``rehearsal.def`` and ``rehearsal.gds``. A function ECO is
reported with ``ECO_MODE=``, and release 1.3's report traced the test_mode and scan_en
distributions with ``--distribution``.

.. list-table:: What the ECO report compares
   :header-rows: 1

   * - Item
     - Compared
     - Metal-only ECO (release 1.3)
     - Function ECO (release 1.2)
   * - cells of the base other than fill
     - presence, place, orientation and master
     - a violation
     - a violation
   * - fill cells (``sg13g2_fill_*``, ``sg13g2_decap_*``)
     - presence, place, orientation and master
     - a violation
     - removed and added, counted by master
   * - cells added
     - by master and name
     - a violation
     - listed, fill cells counted
   * - placement status and options of the base's cells
     - by cell
     - reported
     - reported
   * - spare cells (``spare_<row>_<column>_<kind>_<n>``)
     - the net on each pin against the base
     - every cell with a pin on another net is listed as used, with its new nets, and the used
       and left cells are counted by master
     - not compared
   * - test_mode and scan_en distributions, from ``pad_test_mode/p2c`` and ``pad_scan_en/p2c``
     - nets, with their polarity, through ``sg13g2_buf_*`` and ``sg13g2_inv_*`` cells, and the
       other loads as ends
     - ends that changed distribution and buffers or inverters whose output lost loads are
       listed; such a cell with its input open or on a net without a driver is a violation
     - not traced
   * - connections
     - every input connected in the base, and the drivers of each net added or with changed pins
     - an open input, a net without a driver and a net with two outputs are violations
     - not checked
   * - nets and special nets
     - pins, and the wiring of each layer as segments with their ends and widths, vias and
       patches in any order
     - reported, with every net whose wiring changed while its pins did not named with its
       layers
     - the same
   * - pins, design name, units, die area, rows, tracks
     - statement by statement
     - a violation
     - a violation
   * - vias, rules, blockages, GCell grid and the other DEF statements
     - statement by statement
     - reported
     - reported
   * - GDS
     - XOR of the flattened top cell on every layer, in tiles of 200 um on 8 threads
     - Metal1 to Metal5 and Via1 to Via4 reported as for release 1.2; a difference on NWell,
       Activ, GatPoly, pSD, nSD, Cont, TopMetal1, TopMetal2 or any other layer is a violation
     - reported by layer with the kit's layer name: XOR area, clusters of differences within
       2 um, the five largest and the bounding box of all

The report exits with 0 when no rule is broken, 1 on a violation, and 2 on an input that it
cannot read: a missing file or section, a statement that the reader does not know, a section
whose count does not match its header, a GDS without the top cell, and in the metal-only mode a
master without a LEF or layer properties that lack a layer that the rules name. On signoff-13's
layout against an ECO-like copy of it, each DEF (70 MB) was read in 8 to 10 s, both at once, and
the XOR of the two GDS (250 MB each, metal fill included) took 60 to 75 s, 75 to 85 s in all with 8
threads. In the metal-only mode the same reads took 6 to 9 s and the whole report 96 to 115 s
with 4 threads, on signoff-15's layout against a copy of it with eight SCE pins moved to scan_en,
four of them through one spare buffer, and a few Metal2, Via2 and Metal3 shapes changed. That
copy is not kept in the project, and release 1.3's own layout has not been through the report.

``make eco-report-bad`` makes four bad copies of the ECO layout and passes only when the report
exits with 1 and names each fault: one register of the base moved by one site (0.48 um), one
fill cell added, the input of one buffer (``rebuffer1159``) taken off its net, and the GDS with a
box on Activ and one on TopMetal1.

``make spare-list`` lists the spare cells of a routed DEF with their places. A spare cell that a
fix used, with an input off its tie net or its output connected, is marked with its new
connections, and the cells left are counted by kind. The list fails on an unused spare input
that is not on a tie net, on a spare output on a tie net, on a tie net with another driver or
more than eight loads, on a used input whose net has not exactly one driver, and on a used cell
whose output is open or drives no load. ``make spare-list-bad`` joins one spare output to a tie
net, takes one spare input off its net, and cuts one tie net down to a single spare input, and
each of these must fail.

``make gate-distance`` follows the gated clock of every clock gate (``sg13g2_slgcp_1``) of a routed
DEF (``GATE_DISTANCE_DEF``, the build's final DEF) through buffers and inverters to the clock
pins of its registers, and tables each gate with its unit, its registers and its distance from
their centroid, measured between cell centres. It fails on a gate whose clock reaches no
register, on a clock load of any other master, and on a DEF that it cannot read.
``make gate-distance-bad`` moves one gate by 500 um, which must then head the table, and cuts the
clock of another from its loads, on which the report must fail.


Known limits and weaknesses
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Source
   * - not signed off: the routing top-layer item counts the bond pads' own TopMetal2 pins as
       routing, a fault of the check; an own script shows every signal segment on Metal1 to
       Metal5
     - 43 nets counted
     - signoff-5 to signoff-23, release-1 to release-8, ``signoff/pending``
   * - the sign-off's DRC runs the kit's main deck alone; the kit's main and maximal decks run on
       windows of the GDS beside it, in ``make signoff`` on the pad ring bands and four core
       windows only, and on the whole die once on this layout
     - no marker counted
     - ``doc/handoff/kit_drc.rst`` (signoff-23), kit-drc-1
   * - markers that the kit's blocks give alone in a window are listed and not counted, and
       Seal.n, which a window's cut always breaks, is left to the sign-off's DRC of the whole die
     - the SRAMs' Metal1 pins off the 5 nm grid, recommended pad rules of the pads and bond pads
     - ``doc/handoff/kit_drc.rst``
   * - echoes with a quadrature part, which one complex tap per delay cannot remove to -30 dB
       (bound derived in the LMS section)
     - near_echo -11.2 dB (bound -18.1 dB), window_echoes -21.7 dB (bound -23.1 dB)
     - model cases
   * - zero-tap response after the Hilbert refit
     - -49.1 dB NTSC, -49.9 dB PAL, tones within 2%, worst 0.9834
     - model cases, back-end response check
   * - mutants that survive the bench
     - 15 (SPI turnaround compare) from 1.2, proved equivalent by an open model checker with
       scan_en low at 1.5; 107 (history read wait), a survivor up to 1.5, is set aside by the
       sign-off's rule at 1.6; 14 and 103 at 1.0
     - signoff-22, signoff-21, signoff-13, signoff-11, test plan
   * - the clock tolerance rests on a simulation without delays, in which a synchronizer that
       takes a word a cycle late stands as a hold one cycle longer
     - plus or minus 2,000 ppm specified with that cycle kept; -18,000 ppm without it
     - specification, Frequency tolerance; drift-1
   * - up to release 1.2, the clock gates' enable logic was not observed in scan capture, since
       test_mode opened every gate; from 1.3, two enable faults stay unobservable because the
       registers hold through their own D logic, and the figure covers the GATE pins only
     - 344 of 346 observed at 1.3, 2 listed as redundant (0 of 346 at 1.2)
     - design review G-1, R-8; scan capture check of signoff-16
   * - latency after an underflow, outside the allowed core_clk holds or the clock tolerance
     - 46 or 47 after one hold a little beyond the allowance, 48 after holds of 23 to 26
       cycles, 49 or 50 after two close holds; a reset of both the video interface and
       the pipeline sets 43 again
     - specification, Clock stops
   * - up to release 1.1, a take in the cycle after an LMS enable falls still applies the
       offer; fixed in release 1.2
     - one core_clk cycle
     - LMS section, Known weaknesses; LMS unit test, Enable against a take
   * - no bench run reads the history window
     - 
     - test plan
   * - the deep bad input of the equivalence check gets no answer
     - exit 2 within the budget
     - equivalence bad-input record
   * - Liberty views against flat timing: the exceptions that end at a port are left out, and
       the views must be timed with propagated clocks
     - the groups in the comparison table
     - handoff-1 on signoff-9, make handoff-check in signoff-11
   * - slow and fast parasitics are scaled from one deck
     - capacitance x1.12 and x0.88, resistance nominal
     - estimate
   * - the router's own timer and extractor do not reproduce the sign-off figures, so the
       reports use the sign-off command's open timer (tools README)
     - port slack up to 19 ps off, capacitance 6% higher
     - handoff-1
   * - the ECO report compares no GDS text labels, and a wire that one DEF writes as one
       segment and the other as two counts as changed
     - 
     - Layout changes of an ECO
   * - the ECO report gives the polarity of each distribution's ends and does not judge it, and
       takes a spare cell as used when the name of a pin's net changed, so that a renamed tie
       net would mark its cells as used
     - 
     - Layout changes of an ECO
   * - the ECO's router rerouted nets whose pins did not change: at 1.2 around the new cells, at
       1.3 the 22 neighbours whose low metal lay over a spare output that gained a net, one of
       them a clock leaf net
     - 152 nets at 1.2 (signoff-15), 22 at 1.3 (signoff-16)
     - ECO report
   * - 31 repeaters of the test_mode tree serve nothing after the 1.3 ECO and stay, since a
       metal-only change removes no cell
     - 31 cells
     - ECO report, design review R-6
   * - release 1.1's RTL equals 1.0's from the reset only with each reset's end taken as settled
       before the clock edge; with the race free, gated coefficient registers load at the edge
       that releases the core reset, where 1.0 holds them. Not reached while removal timing is
       met; the SPI port's reset release is not judged
     - 
     - make equiv-releases (tools README)
   * - a buffer of the base drives no load (fanout16404 on net15971), kept since the ECO removes
       no base cell
     - 1 cell
     - design review E-9
   * - the committed I/O budget table and the shift views of signoff-16 hold scan_en as a
       constant. Made from the present constraints, the shift Liberty view at the slow corner
       gives scan_en 36 ps more hold than flat timing. Up to release 1.2 scan_en missed hold
       against the 0 ns minimum
     - scan_en hold +1.906 ns slow and +0.544 ns fast at the scan flops (1.2: -3.295 and
       -1.380 ns); view +1.942 ns slow
     - shift-mode-1, scan-timing-1, Scan enable

Cell recovery and power recovery were made in release 1.1, which put the held registers behind
clock gates: 57,056 logic cells became 48,253 and the workload's 65.66 mW became 39.33 mW
(signoff-12 and signoff-13). Work that is listed and not started: a chip-level read of the
history window.
