eco-rehearsal-1: metal-only ECO rehearsed on release 1.4's routed layout
========================================================================

Release 1.4 lays the 1.3 RTL out again, and a later fix on it will be made in the spare cells.
This run rehearses one: the function patch of release 1.2, whose function the RTL holds already,
in the and2 and mux2 of the nearest spare group (specification, ECO and spare cells). It was made
with the files of b2ceba6 and ``PNR_THREADS=4`` on a copy of the first complete build of release
1.4 (synthesis, routed layout, final DEF and GDS), whose files were marked as made so that make
ran only the rehearsal's stages::

   make eco-rehearsal PNR_THREADS=4

The stage took 5 minutes 38 seconds: 12 s for the patch, the spare choice, the router session
and the splice, 6 s for the fill database and its checks, 6 s for the final report, 10 s for the
GDS merge and 301 s for the fill. Run again at 5a1b083, which adds checks only, it gave the same
DEF and GDS byte for byte in 4 minutes 27 seconds. The layout's own ``6_final.odb`` and final DEF
are byte for byte those that the stage read.

The first try stopped in the patch on the routed database: ``eco patch: rebuffer10124/A reaches
the LMS clock enable and 77 other ends``. The placement's repair had put a buffer after
upd_valid that feeds the LMS clock gate's cone, the scan input of the next register and the
load that the patch moves. The patch now sorts such a buffer's loads in its place and leaves the
buffer. On the synthesized netlist nothing changed (``make eco-patch-bad`` and the logical
patch give the same lines as before).

::

   eco patch: passes the buffer rebuffer10124/A to the loads of net10124
   eco patch: keeps _063144_/B (LMS clock enable)
   eco patch: moves _041526_/B (76 ends)
   eco spare: 47 groups hold sg13g2_and2_1 and sg13g2_mux2_1, the nearest is spare_6_3 at 204.0 um from the patch's 18 pins (reach 315.0 um)
   eco spare: eco_upd_offer_select is spare_6_3_mux2_0
   eco spare: eco_upd_offer_gate is spare_6_3_and2_0
   eco metal: 5 spare outputs connected, 3 neighbour nets over them routed again: clknet_leaf_89__000380_ net9352 {u_core.u_canceller.coef_rdata\[16\]}
   eco route: 59749 nets held with 973965 shapes, 13 nets to route
   [INFO GRT-0014] Routed nets: 12
   [INFO DRT-0199]   Number of violations = 0.
   eco metal: 13 nets routed again, 3216.8 um of wire, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco metal: routing check report of 0 bytes, 0 antenna violations
   eco metal: changed nets at most 8 loads, 0.2281 pF, 1.433 ns (limits 8, 0.3 pF, 2.5074 ns)

Ten nets changed their pins: the two new nets, upd_valid, net10124, the three register outputs
that the mux reads and the group's three tie nets. Three neighbours whose low-metal wires lay
within 0.5 um of a spare pin that gained a net were routed again as well. The "5 spare outputs"
of the log are the two cell outputs and the three tie cells' outputs, whose nets changed loads.
The router session routed 12 nets; spare_6_3_low_2 lost its only load (the mux's S) and keeps
its driver alone. The largest load is on cfg_ref_lms_enable (0.2281 pF, 1.433 ns), whose new wire
runs the 200 um to the group.

A timer session in the functional mode, on the parasitics of each layout's final report (the
router's extraction) at the slow and fast corners, timed the paths through the two cells. The
script of that session was not kept in the project, and sign-off timing was not run.

::

   through spare_6_3_and2_0/X slow max: slack 1.873 from u_core.u_register_file.cfg_ref_lms_enable$_DFF_PP0_/Q to u_core.u_lms_engine.upd_inc_q[12]$_DFFE_PP0P_/D
   through spare_6_3_and2_0/X fast min: slack 0.420 from u_core.u_lms_engine.upd_valid$_DFF_PP0_/Q to u_core.u_lms_engine.upd_tap[2]$_DFFE_PP0P_/D
   through spare_6_3_mux2_0/X fast min: slack 0.563 from u_core.u_register_file.cfg_burst_lms_enable$_DFF_PP0_/Q to u_core.u_lms_engine.upd_tap[2]$_DFFE_PP0P_/D

.. list-table:: Release 1.4's layout against eco-rehearsal-1 (ECO report, metal-only rules)
   :header-rows: 1

   * - Figure
     - Release 1.4
     - eco-rehearsal-1
   * - cells added, removed, moved, turned, resized
     - 90,391 cells
     - 0, 0, 0, 0, 0
   * - spare cells used
     - 0 of 564
     - 2 (spare_6_3_and2_0, spare_6_3_mux2_0)
   * - nets added, pins changed, rerouted with the same pins
     - 59,760 nets
     - 2, 8, 3
   * - GDS layers that differ
     -
     - 12 of 57: Metal2 to Metal5 drawing and filler, Via1 to Via4
   * - router violations, antenna violations
     - 0, 0
     - 0, 0
   * - functional setup, slow; functional hold, fast (final report's parasitics)
     - +0.570 ns; +0.074 ns
     - +0.570 ns; +0.076 ns

The report (``make eco-report``, 4 minutes 22 seconds with 2 threads) found no violation. In the
GDS Metal1 came out equal to the base, drawing and filler, although the DEF wiring of one rerouted
net changed on Metal1. The cause was not traced. The fill of Activ, GatPoly, TopMetal1 and
TopMetal2 is the base's. ``make spare-list-rehearsal`` marks the two used cells with their new
connections and checks them against the stage's log. The picture ``eco-rehearsal-1.png`` (made by
``scripts/eco_picture.py --patch spare_6_3_ --gates sg13g2_slgcp_1`` on ``rehearsal.def``) shows
the group in red, the other spare groups in blue and the clock gates in green.

The routed netlist of the rehearsal was proved equal to the RTL by the equivalence checker in 2
minutes 44 seconds, with a job made as that of ``make equiv-routed-rtl`` (scan_en and test_mode
held at 0). The job was run by hand because its make include is being changed elsewhere. The
patch's function is in the RTL already, so this shows that the spare cells changed nothing else.
As a probe, the same job on the routed netlist with the mux's A0 and A1 swapped ended
INCONCLUSIVE (exit 2) when its budget of 540 s ran out. Run again with a budget of 1,200 s and 4
threads, it ended INCONCLUSIVE (exit 2) after 10 minutes 41 seconds with no relation between the
registers found, and its diagnosis named 76 points that differ, as many as the ends of the load
that the patch moves::

   diagnosis: points that differ, with registers paired by name or behaviour (76): _5647_[0]:data, _5673_[0]:data, _5673_[1]:data, _5673_[2]:data and 72 more

The wrong patch was therefore not passed, but the check gave no proven difference (exit 1) either.
That weakness is open.

Bad inputs
----------

.. list-table::
   :header-rows: 1

   * - Target
     - Input
     - Result
   * - ``make eco-patch-bad`` (2 s)
     - synthesized netlist with a register renamed, a Q net renamed, and the patch applied
     - each stopped with its own message
   * - ``make eco-rehearsal-bad`` (3 s)
     - final database as it is, with rebuffer10124 made a delay cell, with a reach of 1 um, and
       with input A of every spare and2 on a logic net
     - passes as it is; stops with ``rebuffer10124/A reaches the LMS clock enable and 77 other
       ends``, ``no spare group within 1.0 um of the patch, the nearest is spare_6_3 at 204.0 um``
       and ``spare_6_3_and2_0/A is already used, it is on _032654_``
   * - ``make spare-list-bad`` (35 s)
     - release 1.4's final DEF with a spare output on a tie net, a spare input open, and a tie net
       cut
     - each failed as expected (exit 1)
   * - ``make spare-list-rehearsal`` with release 1.4's final DEF as input
     - a list with no used cell
     - failed: the stage took spare_6_3_and2_0 and spare_6_3_mux2_0, the list marks none
   * - ``make eco-report-bad`` (8 minutes 25 seconds with 4 threads)
     - the rehearsal with a register moved by 0.48 um, a fill cell added, rebuffer1159/A left
       open, and a box on Activ and one on TopMetal1 in the GDS
     - each failed with exit 1 and its violation: ``base cell u_core.u_video_output.vout_vs$_DFF_PP0_
       (sg13g2_sdfrbpq_2) moved``, ``cell eco_bad_fill (sg13g2_fill_1) added``, ``input
       rebuffer1159/A left unconnected (net net1158 in the base)``, ``layer Activ.drawing (1/0)
       differs by 0.450 um2`` and ``layer TopMetal1.drawing (126/0) differs by 84.200 um2``

Not run
-------

The sign-off command on the rehearsal (frozen, DRC, LVS, timing with the sign-off parasitics, IR
drop and the rest), the shift mode's timing, the own checks, and the scan shift and capture
checks were not run. The equivalence job has no make target, because the make include of the
equivalence jobs is being changed elsewhere. Release
1.3's stage script (``flow/eco_scan.tcl``) now sources the shared steps, but it has no make rule
on this layout and was not run again.
