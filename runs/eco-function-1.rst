eco-function-1: the two register window mends in spare cells on release 1.5's layout
====================================================================================

Release 1.6 mends two register windows in the RTL (LMS section, Register-port windows; Canceller,
Register port). The average banks' address multiplexer gave a bank to the capture whenever
capture_read was high, also in a probe's waveform cycle, which does not count as a use of the
average banks, so a window read issued in that cycle read the capture sample's word. The
coefficient window served reads outside slot cycles 0 and 1, and in a slot of 9 cycles tap 0 is
shown only in cycle 0 of the next slot, so a read of tap 0 during the catch-up after a core_clk
hold was answered after the SPI turnaround.

Both mends go into release 1.5's routed layout as a function ECO in spare cells (specification,
ECO and spare cells). The stage reads release 1.5's final database, rebuilt from the base in the
same build and held to signoff-21's digests (DEF 5416efa4..., GDS 0850167a...), with the files of
903c6b1 and ``PNR_THREADS=6``::

   make gds PNR_THREADS=6

Patches and stage
-----------------

Each patch finds its point by query, so that the same script patches release 1.4's synthesized
netlist and the routed database. The average address patch moves the two loads of the or2 of
capture_read and capture_write that reach the banks' address pins to a mux2 that passes
capture_write alone while capture_probe is high. The clock enable of the averager keeps the or2.
The coefficient read patch moves the one load of the nor2 of stage[0] and stage[1] whose cone ends
only at coef_ack and the read data's clock gate to an inverter of stage[1]. The stage's log::

   eco patch: _041018_ (sg13g2_or2_2) drives _000557_, capture_read or capture_write
   eco patch: keeps _041899_/B1 (1 ends)
   eco patch: moves _041069_/A (13 ends)
   eco patch: moves _041021_/A (13 ends)
   eco spare: 47 groups hold sg13g2_mux2_1, the nearest is spare_6_5 at 127.6 um from the patch's 15 pins (reach 315.0 um)
   eco patch: _041136_ (sg13g2_nor2_1) drives _000675_, neither stage[0] nor stage[1]
   eco patch: passes the buffer rebuffer3671/A to the loads of net3671
   eco patch: moves _041694_/A (2 ends)
   eco patch: keeps _041378_/A2 (33 ends)
   eco patch: keeps _041177_/B (802 ends)
   eco spare: 47 groups hold sg13g2_inv_1, the nearest is spare_5_1 at 221.4 um from the patch's 5 pins (reach 315.0 um)
   eco metal: 5 spare outputs connected, 5 neighbour nets over them routed again: _006763_ _020312_ _022589_ net3238 net3243
   eco route: 59752 nets held with 974176 shapes, 15 nets to route
   eco metal: 15 nets routed again, 3255.8 um of wire, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco metal: routing check report of 0 bytes, 0 antenna violations
   eco metal: changed nets at most 8 loads, 0.2460 pF, 0.787 ns (limits 8, 0.3 pF, 2.5074 ns)

The patch stage took 7 s and the finish 3 s. The largest load is the or2's own net (0.246 pF),
which now runs to the mux2 in spare_6_5 as well as to the averager's clock gate.

.. image:: eco-function-1.png
   :width: 240
   :alt: the die with the SRAMs, the spare groups, and the two groups that the ECO used

The picture was made by ``scripts/eco_picture.py --nets`` with the stage's list of changed nets
on the final DEF, and shows the two groups in orange.

Equivalence
-----------

The routed netlist against the RTL of this tree (``make equiv-routed``): exit 0, 10.5 s of the
540 s budget, every point decided by the hints. The patches applied to release 1.4's synthesized
netlist (``make eco-logical``, with the patch of release 1.2 first) against the same RTL: exit 0,
10.2 s. Release 1.4's synthesized netlist without the patches against the same RTL, as a bad
input: exit 1 after 357 s, ``the designs differ at u_core.u_reference_averager.avg_bank0.macro.A_ADDR[6]
in frame 2728; suspect cell _041018_ (sg13g2_or2_1)``, with 18 differing points.

ECO report and frozen check
---------------------------

``make eco-report`` against release 1.5's DEF and GDS, under the metal-only rules::

   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0
   spare cells: 2 of 564 used (spare_5_1_inv_0, spare_6_5_mux2_0)
   nets: added 2, removed 0, pins changed 8, routing changed 13
   nets: 5 rerouted with their pins unchanged (changed layers, by nets: Metal1 5, Metal2 5, Metal3 5, Metal4 5, Metal5 4)
   GDS: 12 of 57 layers differ (Metal2.drawing 38.412 um2, Metal2.filler 67.280 um2, Via1.drawing 0.992 um2, Via2.drawing 3.469 um2, Metal3.drawing 150.755 um2, Metal3.filler 200.220 um2, Via3.drawing 2.347 um2, Metal4.drawing 448.747 um2, Metal4.filler 806.628 um2, Via4.drawing 2.996 um2, Metal5.drawing 445.496 um2, Metal5.filler 534.210 um2)
   pass  no violation

The report counts as used only the cells that differ from release 1.5, whose five are used in
both. The sign-off command's timing and frozen checks on the same build (``signoff run
signoff/dragonet.toml --only timing,frozen -j 8 -D build=build --out build/signoff_timing``),
with release 1.5's final DEF as the frozen start, passed: frozen 11 of 11, slack 42 of 42, and
the parasitics, electrical, corners, exceptions, constrained, sdc and clocks groups.

Timing
------

.. list-table:: Worst slack of the sign-off's timing check, functional mode (ns)
   :header-rows: 1

   * - Run
     - setup
     - hold
   * - signoff-21 (release 1.5)
     - +0.285
     - +0.058
   * - eco-function-1
     - +0.282
     - +0.058

Paths through the two new cells, from a timer session on the sign-off's slow and fast parasitics
with the functional constraints but without the sign-off's derate (``report_checks -through``):
through spare_6_5_mux2_0 setup +1.80 ns (avg_bank1 A_MEN, slow) and hold +0.43 ns (avg_bank0
A_ADDR[5], fast), through spare_5_1_inv_0 setup +4.07 ns (the read data's clock gate, slow) and
hold +0.59 ns (coef_ack, fast).

Not run here
------------

The testbench, DRC, LVS, power, IR and the other sign-off groups ran in the sign-off runs of the
release (signoff-22 and release-7), not on this build alone.
