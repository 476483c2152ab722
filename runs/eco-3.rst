eco-3: test enable ECO in metal on release 1.2's routed layout
==============================================================

Release 1.3 moves the SCE pin of the 173 clock gates from test_mode to scan_en (specification,
ECO and spare cells). The run was made in a working tree at 131f357 with ``PNR_THREADS=8``, on a
copy of signoff-15's build (flow, synthesis and logical ECO) whose results were marked as made,
so that make ran only the stages that changed. ``build/flow/release12.def`` equals signoff-15's
``final.def`` byte for byte (``make base-check``), and ``release12.gds``, made again because the
fill script gained an option, differs from signoff-15's ``final.gds`` only in 309 time stamps of
its library and cell headers.

The stage (``make eco-scan``) found every SCE on one of 35 nets of the test_mode tree and moved
it to the nearest scan_en net of its own polarity with room, 131 nets in all, at 1.5 to 60.5 um
(median 14.0 um) from the nearest pin of that net. No spare cell was needed. Of the 35 repeaters
of the test_mode tree that lost loads, 17 are left with none; all stay in place and driven.

::

   eco scan patch: 173 clock gates take SCE from test_mode (43 nets from _000353_), scan_en has 1551 nets from _000548_
   eco scan: 777 scan_en nets of its own polarity have room, wire 0.144 fF/um
   eco scan: spares used: none
   eco scan patch: 173 SCE pins moved to 131 scan_en nets, 166 nets changed
   eco scan route: 60572 nets held with 957912 shapes, 166 nets to route
   [INFO GRT-0014] Routed nets: 149
   [INFO DRT-0199]   Number of violations = 0.
   [INFO GRT-0302] Inserted 1 jumpers for 1 nets.
   eco scan: 166 nets routed again, 15495.9 um of wire, layers Metal1 Via1 Metal2 Via2 Metal3 Via3 Metal4 Via4 Metal5
   eco scan: routing check report of 0 bytes, 0 antenna violations
   eco scan: changed nets at most 8 loads, 0.1206 pF, 0.761 ns (limits 8, 0.3 pF, 2.5074 ns)

The router session routed 149 of the 166 nets whose pins changed; the other 17 are the outputs of
the repeaters left without loads, which keep only their driver. One antenna violation was cured
by a metal jumper. The final DEF differs from release12.def only in the NETS entries of those 166
nets. In the GDS the fill of Activ, GatPoly, TopMetal1 and TopMetal2 is release 1.2's, and
Metal1 to Metal5 were filled again. Metal1's drawn shapes and its new fill came out equal to
1.2's, and Metal2 to Metal5 differ in wires and fill. The stages took 10 s (patch, router session
and splice), 4 s (database and checks), 4 s (final report), 14 s (merge) and 5 minutes (fill).

The first frozen run listed the layers that the ECO uses under ``layers`` and failed 7 of 16
items, each layer item with the changed nets, because the check holds every layer that it is
given. The table now lists the layers that the ECO leaves alone.

::

   fail layer/Metal2: 166 changes: net1153 (Via2_YX gone from 1916.16 677.46), ...
   PASS  frozen       11 of 11 items passed, 82 s
   PASS  antenna      1 of 1 items passed, 42 s
   OPEN  routing      5 of 6 items passed, 225 s
   PASS  structure    6 of 6 items passed, 18 s
   PASS  electrical   19 of 19 items passed, 71 s
   PASS  slack        42 of 42 items passed, 78 s

.. list-table:: signoff-15 (release 1.2) against eco-3
   :header-rows: 1

   * - Figure
     - signoff-15
     - eco-3
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - 734, 0, 0, 0; 341
     - 0, 0, 0, 0; 166 (the 166 nets whose pins changed)
   * - functional setup, slow; functional hold, fast
     - +0.598 ns; +0.078 ns
     - +0.596 ns; +0.078 ns
   * - shift recovery, slow; shift hold, fast
     - +2.717 ns; +0.069 ns
     - +2.715 ns; +0.068 ns
   * - router violations, antenna violations
     - 0, 0
     - 0, 0

The equivalence check proved the 1.3 logical ECO, the placed base with both patches and the
routed netlist equal to the 1.3 RTL, and the routed netlist equal to the logical ECO. Release
1.2's logical ECO differs from the 1.3 RTL at the 173 gates (``make equiv-logical-bad``).

Not run here: the whole sign-off command (DRC, LVS, power, IR drop, the testbench and the rest),
the own checks but the signal layers, the spare list and the gate distances, the ECO report, the
hand-off views, and any check of the test enable in capture, where scan_en now reaches SCE. Both
modes hold scan_en constant, so no timing check covers the path from scan_en to SCE.
