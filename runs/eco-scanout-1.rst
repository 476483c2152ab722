eco-scanout-1: scan_out gated by test_mode, a metal-only ECO on release 1.4's layout
====================================================================================

Release 1.4's scan stitch connects the last register of each chain straight to its scan_out pad,
so in functional mode every scan_out pin follows a working register into the board's 10 pF. In
signoff-19's power check the four scan_out pads took 2.79 mW of the 5.11 mW of pad power on the
workload. scan_out[2] carries u_remixer.carrier[10], a bit of the NCO phase, scan_out[3] a copy
of vout_data[0], and scan_out[0] and scan_out[1] the second stages of two synchronizers.

The fix gates each pad by test_mode (specification, Test mode and scan), in spare cells of
release 1.4's routed layout (specification, ECO and spare cells). It was made on a copy of
signoff-19's build, whose final DEF has the digest 5223b793..., with the files of 4f6158b and
``PNR_THREADS=6``. The base's files were marked as made, so that make ran only the ECO's stages::

   make eco-scanout PNR_THREADS=6 -o .../base/6_final.def -o build/flow/release14.def \
       -o build/flow/release14.gds -o build/flow/seal_ring.gds -o build/flow/floorplan.mk \
       -o build/synth/dragonet_chip.v

The first try stopped in the stage's load check with the four B inputs on the test_mode pad's
own net: ``eco metal: over a limit: _000353_ driver pad_test_mode/p2c loads 7 capacitance
0.3193 pF slew 0.884 ns``. The gates now take test_mode through a spare buffer. The second try
passed. The patch and router session took 11 s, the fill database and its checks 4 s, and the
whole target 4 minutes 35 seconds, most of it the fill of the GDS::

   eco scan_out: chain 0, load_slew9538 drives pad_scan_out0 over 815.8 um, through spare_1_5_and2_0 815.8 um (47 free and2 cells)
   eco scan_out: chain 1, load_slew9537 drives pad_scan_out1 over 906.9 um, through spare_1_6_and2_0 906.9 um (46 free and2 cells)
   eco scan_out: chain 2, u_core.u_remixer.carrier\[10\]$_DFF_PP0_ drives pad_scan_out2 over 365.5 um, through spare_1_7_and2_0 410.2 um (45 free and2 cells)
   eco scan_out: chain 3, rebuffer11582 drives pad_scan_out3 over 331.7 um, through spare_0_8_and2_0 331.7 um (44 free and2 cells)
   eco scan_out: the gates take _000353_ through spare_1_7_buf_0, 110.1 um from their centre
   eco metal: 10 spare outputs connected, 10 neighbour nets over them routed again: _022730_ _022767_ _027547_ _027762_ _027849_ _028911_ clknet_leaf_13__000466_ net3304 net3580 spare_1_5_low_2
   eco route: 59740 nets held with 973789 shapes, 25 nets to route
   eco metal: 25 nets routed again, 5922.7 um of wire, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco metal: routing check report of 0 bytes, 0 antenna violations
   eco metal: changed nets at most 7 loads, 0.2770 pF, 0.821 ns (limits 8, 0.3 pF, 2.5074 ns)

Fifteen nets changed their pins: the four chain nets, the four new gated nets, the new
scan_out_enable net, the test_mode pad's net and five tie nets of the four groups. The "10 spare
outputs" are the five cells' outputs and the five tie cells' outputs. The largest load is still
the test_mode pad's net (0.277 pF with four loads), and the largest slew that of
scan_out_gated_0 (0.821 ns), whose and2 drives 470 um of wire to the pad.

.. image:: eco-scanout-1.png
   :width: 240
   :alt: the die with the SRAMs, the spare groups, and the four groups that the ECO used

The picture was made by ``scripts/eco_picture.py --nets`` with the stage's list of changed nets
on the ECO's final DEF, and shows the four groups whose tie nets changed in orange.

ECO report and frozen check
---------------------------

``make eco-report`` (2 minutes 18 seconds with 3 threads) compared the ECO's DEF and GDS with
release 1.4's under the metal-only rules and found no violation::

   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0
   spare cells: 5 of 564 used (spare_0_8_and2_0, spare_1_5_and2_0, spare_1_6_and2_0, spare_1_7_and2_0, spare_1_7_buf_0)
   nets: added 5, removed 0, pins changed 10, routing changed 20
   nets: 10 rerouted with their pins unchanged (changed layers, by nets: Metal1 6, Metal2 10, Metal3 10, Metal4 10, Metal5 10)
   pins, die area, rows, tracks: unchanged
   GDS: 12 of 57 layers differ (Metal2.drawing 51.240 um2, Metal2.filler 68.580 um2, Via1.drawing 1.161 um2, Via2.drawing 4.285 um2, Metal3.drawing 79.374 um2, Metal3.filler 98.020 um2, Via3.drawing 3.177 um2, Metal4.drawing 959.759 um2, Metal4.filler 5815.034 um2, Via4.drawing 3.935 um2, Metal5.drawing 850.965 um2, Metal5.filler 5059.680 um2)
   pass  no violation

As in the rehearsal, Metal1 came out equal in the GDS although the DEF wiring of six rerouted
nets changed on Metal1. The sign-off command's frozen check, with release 1.4's final DEF as its
start (``signoff run signoff/dragonet.toml --only frozen -j 6 -D build=build --out
build/signoff-frozen``), passed 11 of 11 items in 74 s: placement, clock_tree, ports, pins,
pin_order, outline, base_layers and the four layers TopVia1 to TopMetal2, with cells_added,
cells_removed, cells_resized and cells_moved 0 and nets_rerouted 25. ``make spare-list-eco``
marks the five cells as used and matches them against the stage's log.

Pad power
---------

``signoff run ... --only power -j 4 --out build/signoff-power`` on the ECO's build passed 5 of 5
items in 220 s, with 37.19 mW on the workload against 39.98 mW in signoff-19. The pad rows of the
per-instance table (``power/instances.tsv``), in mW:

.. list-table:: Pad power on the workload, typical corner
   :header-rows: 1

   * - Pad
     - signoff-19 (release 1.4)
     - eco-scanout-1
   * - pad_scan_out2
     - 2.1729
     - 0.0000
   * - pad_scan_out3
     - 0.4204
     - 0.0000
   * - pad_scan_out0
     - 0.1956
     - 0.0000
   * - pad_scan_out1
     - 0.0000
     - 0.0000
   * - pad_vout_data0 to pad_vout_data9
     - 2.2980
     - 2.2980
   * - the other 50 pads
     - 0.0213
     - 0.0213
   * - all 64 pads
     - 5.108
     - 2.319
   * - chip
     - 39.98
     - 37.19

The other pads' rows are equal to signoff-19's, and the five spare cells draw 0.6 nW together.

Timing
------

``signoff run ... --only timing -j 6 --out build/signoff-timing`` first failed its exceptions
check: ``2 of 19 exceptions match no path in any mode: set_max_delay at constraints/func.sdc:57,
set_false_path at constraints/func.sdc:59``. These were the functional bound and hold exception
on scan_out, whose paths the gates hold constant. The functional constraints no longer carry
them, and the base is built with release 1.4's own constraints (``flow/base/release14_func.sdc``).
The second run passed all 8 groups: parasitics, corners, electrical, slack (42 of 42), clocks,
constrained, exceptions (17 exceptions) and sdc. Worst functional setup +0.285 ns (slow), hold
+0.058 ns (fast), shift setup +1.314 ns (slow).

.. list-table:: scan_out slack in the shift mode, 20 ns budget on scan_clk (ns)
   :header-rows: 1

   * - Pin
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - scan_out[0]
     - +17.175 (+17.799)
     - +21.909 (+22.281)
     - +24.382 (+24.597)
     - +9.901 (+9.535)
     - +5.712 (+5.501)
     - +3.635 (+3.507)
   * - scan_out[1]
     - +17.154 (+17.705)
     - +21.897 (+22.229)
     - +24.372 (+24.569)
     - +9.957 (+9.594)
     - +5.744 (+5.533)
     - +3.655 (+3.525)
   * - scan_out[2]
     - +18.985 (+19.263)
     - +22.912 (+23.077)
     - +24.931 (+25.032)
     - +8.422 (+8.183)
     - +4.908 (+4.766)
     - +3.188 (+3.102)
   * - scan_out[3]
     - +17.895 (+18.032)
     - +22.318 (+22.402)
     - +24.596 (+24.653)
     - +9.479 (+9.338)
     - +5.491 (+5.407)
     - +3.513 (+3.461)

Figures in parentheses are signoff-19's. The gate costs at most 0.62 ns of setup slack.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - On the ECO
     - Bad input
   * - ``make scan-out-quiet`` (77 s): the first millisecond of the workload on the routed
       netlist, test_mode and scan_en low, core_clk, vid_clk and spi_clk running, every
       scan_out change after the release of rst_n counted
     - SCAN OUT QUIET PASS, no scan_out change over 9,799 vout_data changes
     - release 1.4's routed netlist: SCAN OUT QUIET FAIL, 4 of 4 pins moved (3,102, 1, 34,390
       and 6,100 changes on scan_out[0] to [3])
   * - ``make scan-shift``
     - SCAN SHIFT PASS, 4 chains, 16,385 bits, 0 misses
     - ``make scan-shift-bad`` on the ECO's netlist: a broken chain and an unknown length each
       failed as expected
   * - ``make scan-capture``
     - SCAN CAPTURE PASS, 344 of 346 gate enable faults, the 2 listed redundant, 131,072
       patterns
     - ``make scan-capture-bad``: every gate on test_mode (0 of 346), one gate on test_mode and
       one on a tie net each failed as expected
   * - ``make test-enable-count``
     - 173 of 173 clock gates on scan_en
     - ``make test-enable-count-bad``: 173 of 173 and 1 of 173 elsewhere, each failed as expected
   * - ``make equiv-routed``
     - EQUIVALENT (exit 0) in 12.7 s of its 540 s budget
     - ``make equiv-routed-bad``: NOT-EQUIVALENT (exit 1) in 79.0 s
   * - ``make base-check``
     - release14.def has the digest of signoff-19's final DEF
     - ``make base-check-bad``: the ECO's final DEF does not pass
   * - ``make spare-list-eco``
     - five used cells, as taken
     - release 1.4's DEF: fails, the list marks none of the five
   * - ``make eco-scanout-bad``: the patch on release 1.4's final database
     - four gates taken, as in the stage
     - stops on the ECO's own database (``pad_scan_out0 is driven by spare_1_5_and2_0
       (sg13g2_and2_1), so it is gated already``), with a reach of 10 um (``the nearest free and2
       for chain 2, spare_1_7_and2_0, adds 44.6 um``) and with every spare and2 in use
   * - ``make eco-report``, frozen check
     - no violation; 11 of 11
     - ``make eco-report-bad``: a moved cell, an added fill cell, an open input and two GDS boxes,
       each failed with its violation

The equivalence check removes scan_out from both sides and holds test_mode and scan_en at 0, so
it says nothing about scan_out. In functional mode scan_out is covered by the simulation of the
functional scan_out check, which runs a part of one workload and is no proof. The gate's function
in test mode is covered by the scan shift check, which shifts every chain through its gate with
test_mode high, and the shift mode's timing through the gate by the sign-off timing above.

Layouts from synthesis
----------------------

The stitch with ``SCAN_OUT_GATE`` on was tried on a layout from release 1.4's synthesized netlist
in ``build/trial`` (``PNR_THREADS=4``). The first try stopped in the placement check with the
gates' supply pins open (``[ERROR FLW-0720] 8 supply pins are not connected``), and the stitch now
connects them. The second reached the final report. On it the floorplan check passed 104 of 104
(its chain items now follow the gate), the scan shift check passed (16,385 bits), the scan
capture check 344 of 346 with the 2 listed, the test enable count 173 of 173 and the functional
scan_out check passed (9,799 vout_data changes). The floorplan check failed as it should on
release 1.4's placement (no gate) and, in ``make check-floorplan-bad``, on the trial placement
judged with the gate off, each time on all four chains. The sign-off command's early run on its
placement passed exceptions, sdc and constrained with the new functional constraints.

Rebuild
-------

The committed files rebuild both layouts. A clean export of b42c264 (``git archive``) in the build
folder, with ``SCAN_OUT_GATE=0`` and release 1.4's constraints as ``make signoff`` sets them, ran
``make synth`` and the base's final DEF at ``PNR_THREADS=6`` and ``SYNTH_THREADS=6``, then
``make gds``. The same steps ran on an export of a8159cf. Synthesis took about a minute, the base
layout about 4 minutes and ``make gds`` after it 11 minutes.

.. list-table:: Digests of the rebuilt files (sha256)
   :header-rows: 1

   * - File
     - a8159cf
     - b42c264
     - signoff-19 and eco-scanout-1
   * - synthesized netlist
     - 8eb6ec2f...
     - 8eb6ec2f...
     - 8eb6ec2f...
   * - release 1.4's final DEF
     - 5223b793...
     - 5223b793...
     - 5223b793...
   * - release 1.4's GDS
     - not built
     - 8d306be4...
     - 8d306be4...
   * - the ECO's final DEF
     - -
     - 5416efa4...
     - 5416efa4...
   * - the ECO's GDS
     - -
     - 0850167a...
     - 0850167a...

Not run
-------

``make signoff`` was not run, so release 1.5 has no whole sign-off run and no generated tables
other than the pad list and the I/O budget table, and the rebuilt check of those two was not run.
``make handoff`` ran once on the rebuilt copy (1 minute 33 seconds) and wrote all 14 views, whose
functional SDC no longer holds the scan_out bound. Their read-back (``make handoff-check``) was
not run. The sign-off command's DRC, LVS, IR, antenna, routing and function groups were
not run on the ECO. The rebuild above ran at 6 threads, not at the release's ``PNR_THREADS=8``.
On the trial layout from synthesis only the sign-off command's early run (4 of 4 passed, 17
exceptions) and the checks above were run, not the rest of ``make ci``. A patch that changes the
function has no RTL patch or equivalence job set up for it yet.

Function patch hook
-------------------

The hook was tried once on the rebuilt copy, with release 1.2's patch of the update bus, whose
function the RTL holds already (``ECO_FUNCTION_PATCHES=flow/eco_patch.tcl``, the stage and its
fill database only). The patch took spare_6_3_mux2_0 and spare_6_3_and2_0 as in the rehearsal,
the router session routed 38 nets, and the checks passed::

   eco spare: eco_upd_offer_select is spare_6_3_mux2_0
   eco spare: eco_upd_offer_gate is spare_6_3_and2_0
   eco metal: 38 nets routed again, 9145.9 um of wire, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco metal: routing check report of 0 bytes, 0 antenna violations
   eco metal: changed nets at most 8 loads, 0.2770 pF, 1.289 ns (limits 8, 0.3 pF, 2.5074 ns)

Its routed netlist was proved equal to the RTL (``make equiv-routed``, 14.2 s). That copy was then
put back to the ECO without the patch.
