signoff-16: make signoff of release 1.3
=======================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-16 SIGNOFF_RECORD=--record``
ran on a clean clone of commit 837e40b, with build/ a new, empty folder. It synthesized the 1.3
RTL, built release 1.1's layout from the base netlist, release 1.2's function ECO and its GDS,
and release 1.3's test enable ECO with the scan_en root delay and its GDS, built the logical ECOs
of 1.2 and 1.3, checked the base digests (now with release 1.2's DEF and GDS) and both patches'
bad inputs, made the pad list, the slack run and the I/O budgets, ran the sign-off command whole
with ``--record``, the own checks and their bad inputs, and the hand-off views, reports and their
read-back. ``make signoff`` exited 0 after 65 minutes (3,915 s).

.. image:: eco-3.png
   :width: 240
   :alt: the die with the seven SRAMs, the spare groups in blue, the seven groups of the scan_en
         delay in orange, the clock gates in green and release 1.2's patch cells in red

The final DEF equals, byte for byte, that of the trial build on which the I/O budget table and the
pad list committed in the release commit were made, so the rebuilt check compared like with like.

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 96 s
   PASS  equiv        6 of 6 items passed, 181 s
   PASS  frozen       11 of 11 items passed, 257 s
   OPEN  routing      5 of 6 items passed, 799 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  power        5 of 5 items passed, 991 s
   PASS  ir           2 of 2 items passed, 1074 s
   PASS  drc          3 of 3 items passed, 1224 s
   PASS  rtl          7 of 7 items passed, 1260 s
   PASS  mutants      2 of 2 items passed, 1305 s
   PASS  lvs          25 of 25 items passed, 1624 s
   PASS  faults       3 of 3 items passed, 212 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

frozen started at release 1.2's final DEF and kept placement, clock tree, ports, pins, pin order,
outline and base layers (the same cells in the same places, fill included), and held TopVia1,
TopMetal1, TopVia2 and TopMetal2: 11 of 11 items passed, cells added, removed, resized and moved
0, nets rerouted 246. The faults check planted its three faults in copies of the project and
each was caught: the update bus fix taken out (the LMS unit test printed ``enable_take: FAIL``),
every synchronizer cut to one stage (crossings, synchroniser item of the SPI request), and the
canceller's slot start gate with its test enable back on test_mode (``SCAN CAPTURE FAIL``). The
lock check had nothing to compare in a clone outside the project's working folder.
runs/signoff.csv is the one this run wrote.

Own checks and ECO reports
--------------------------

::

   base_netlist.v: OK
   base.def: OK
   release12.def: OK
   release12.gds: OK
   eco scan patch: 173 clock gates take SCE from test_mode (43 nets from _000353_), scan_en has 1551 nets from _000548_
   eco scan patch: 173 SCE pins moved to 131 scan_en nets, 166 nets changed
   scan_en delay: 87 connections changed
   eco scan: 224 nets whose pins changed and 22 freed, wires removed on Metal1 Metal2 Metal3 Metal4 Metal5 Via1 Via2 Via3 Via4
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1
   scan_capture_release_1_2: failed as expected (exit 1)
   pass  scan_en meets setup and hold at every test enable pin
   pass  every endpoint of the capture cycle meets setup and hold at every corner
   equivalence check in build/equiv/routed: exit 0
   equivalence check in build/equiv/routed_logical: exit 0
   equivalence check in build/equiv/logical_bad: exit 1
   components: 146,850 in the base, 146,850 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0
   spare cells: 42 of 732 used (spare_0_7_aoi21_0, ...)
   test_mode distribution: 42 buffers and inverters in the base, 42 in the ECO, 190 ends in the base, 17 in the ECO; 35 with fewer loads, 28 of them with no end below; 31 reach no end in all
   scan_en distribution: 1550 buffers and inverters in the base, 1592 in the ECO, 9028 ends in the base, 9201 in the ECO
   nets: added 42, removed 0, pins changed 182, routing changed 204
   nets: 22 rerouted with their pins unchanged (changed layers, by nets: Metal1 12, Metal2 21, Metal3 22, Metal4 6)
   GDS: 12 of 57 layers differ (Metal2.drawing 1124.939 um2, ..., Metal5.filler ...)

Every own check passed and each bad input failed as expected (scan shift, exceptions, test enable
count, scan capture, scan_en timing, capture timing, the root delay's script, the ECO report,
gate distance, spare list, pad list, I/O budgets, both patches, and 1.2's logical ECO against the
1.3 RTL, which differs at the 173 gates). The 246 rerouted nets are the 42 new nets of the delay
chain, the 182 whose pins changed and 22 neighbours whose Metal1 or Metal2 wires lay over a spare
output that gained a net; the last are listed in the ECO report. The GDS changed on Metal2 to
Metal5, Via1 to Via4 and the metal fill of Metal2 to Metal5; NWell, Activ, GatPoly, the implants,
Cont, Metal1, TopMetal1 and TopMetal2 are unchanged.

The hand-off views were read back. Both constraint files are byte for byte those of 1.2. The
LEF abstract holds the same pins and shapes as 1.2's, with the four supply pins listed first
instead of last, since the ECO's database was made from its DEF. The netlists, parasitics, GDS
and Liberty views changed.

scan_en and the capture cycle
-----------------------------

.. list-table:: scan_en at the test enables, input delay 0 to 20 ns on scan_clk (ns)
   :header-rows: 1

   * - Pins
     - Setup slow
     - Setup fast
     - Hold slow
     - Hold fast
     - Insertion slow
     - Insertion fast
   * - 9,028 scan flops
     - +6.226
     - +4.848
     - +1.906
     - +0.544
     - 0.341 to 11.419
     - 0.142 to 4.365
   * - 173 clock gates
     - +20.877
     - +26.003
     - +2.570
     - +0.747
     - 6.051 to 10.716
     - 2.257 to 4.069

The worst setup is the MISO register (falling edge), whose test enable comes from the pad's net
ahead of the delay, and the worst hold the flop that took its test enable from the pad's net in
1.2 and now hangs behind the delay. The capture cycle, timed once with test_mode high and scan_en
low on scan_clk, meets setup by +2.735 ns (slow) and +3.402 ns (fast) and hold by +0.244 ns
(slow) and +0.068 ns (fast), with no endpoint below zero. The tables are in
``doc/handoff/scan_en_timing.rst`` and ``doc/handoff/capture_timing.rst``. The two table
generators were changed after 837e40b to name their inputs relative to the project's root, and
the committed tables were written again from this run's timer tables (same figures).

.. list-table:: Figures against release 1.2 (signoff-15)
   :header-rows: 1

   * - Figure
     - signoff-15 (1.2)
     - signoff-16 (1.3)
   * - setup func slow / typ / fast
     - +0.598 / +3.236 / +4.619 ns
     - +0.596 / +3.233 / +4.617 ns
   * - hold func slow / typ / fast
     - +0.284 / +0.156 / +0.078 ns
     - +0.284 / +0.156 / +0.078 ns
   * - setup shift slow / typ / fast
     - +2.717 / +3.119 / +3.396 ns
     - +2.716 / +3.119 / +3.396 ns
   * - hold shift slow / typ / fast
     - +0.242 / +0.140 / +0.069 ns
     - +0.244 / +0.138 / +0.068 ns
   * - power on the workload, leakage
     - 39.33 mW, 0.0143 mW
     - 39.33 mW, 0.0143 mW
   * - IR drop, current density
     - 0.32%, 0.485
     - 0.32%, 0.485
   * - cells of the layout, routed utilization
     - 146,850 components, 56.39%
     - 146,850 components (none changed), 56.39%
   * - synthesized logic cells (the sign-off command's size check)
     - 48,364
     - 48,334
   * - gate enable faults observed in capture
     - 0 of 346
     - 344 of 346, 2 listed as redundant
   * - coverage, mutants
     - 98.58% / 97.84%; 29 of 30, 19 of 20
     - 98.58% / 97.84%; 29 of 30, 19 of 20

The synthesized count changes because the 1.3 RTL's gates read scan_en; the layout's cells are
1.2's. The bench took 85 s of simulation in all, against the advice of 40 s, as at 1.2.
