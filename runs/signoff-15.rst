signoff-15: make signoff of release 1.2
=======================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-15 SIGNOFF_RECORD=--record``
ran on a clean clone of commit fa358e3, with build/ a new, empty folder. It synthesized the 1.2
RTL (the sign-off command's synthesized netlist), built release 1.1's layout from the base
netlist to its hold ECO and GDS, ran the function ECO stage with the patch and 61 spare groups and
the final GDS, built the logical ECO, checked the base digests and the patch's bad inputs, made
the pad list, the slack run and the I/O budgets, ran the sign-off command whole with
``--record``, the own checks and their bad inputs, the exception listing and check, the signal
layer check, the routed netlist's equivalence, the ECO report, the gate distances and the spare
cell list with their bad inputs, the hand-off views, the reports and their read-back.
``make signoff`` exited 0 after 46 minutes (2,781 s).

.. image:: eco.png
   :width: 240
   :alt: the die with the seven SRAMs, the 61 spare groups in blue and the two patch cells in red

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 72 s
         note: the runs took 86 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 187 s
   PASS  frozen       6 of 6 items passed, 230 s
   PASS  power        5 of 5 items passed, 624 s
   OPEN  routing      5 of 6 items passed, 755 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  rtl          7 of 7 items passed, 1109 s
   PASS  mutants      2 of 2 items passed, 1160 s
         note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1 ...
         note: survivor 107 (control): rtl/history_sequencer.sv:306: '!(|hist_pipe)' stuck at 1 ...
   PASS  lvs          25 of 25 items passed, 1397 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dragonet (not signed off): 29 passed; open: routing; not applicable: lock, levels, faults, record

The 29 passed checks include frozen (placement, clock tree, ports, pins, pin order and outline
against the base DEF: 734 cells added, 0 moved, 0 removed, 0 resized, 341 nets rerouted). The
lock check had nothing to compare in a clone outside the project's working folder, as in
signoff-12 and signoff-13. runs/signoff.csv is the one this run wrote.

Own checks and ECO reports
--------------------------

::

   base_netlist.v: OK
   base.def: OK
   eco-patch-bad: renamed stopped: eco patch: 0 registers named u_core.u_lms_engine.offered_ref, one expected
   eco-patch-bad: twice stopped: eco patch: the patch is applied already (eco_upd_offer_select or eco_upd_offer exists)
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 51.77%, specification's ceiling 57%
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   equivalence check in build/equiv/routed: exit 0
   equivalence check in build/equiv/routed_logical: exit 0
   components: 146,401 in the base, 146,850 in the ECO; added 1,186 (logic 551, tie 183, fill 452), removed 737 (logic 0, tie 0, fill 737); moved 0, re-oriented 0, resized 0, status changed 0
   nets: added 185, removed 0, pins changed 4, routing changed 156
   nets: 152 rerouted with their pins unchanged (changed layers, by nets: Metal1 6, Metal2 151, Metal3 68, Metal4 19, Metal5 1)
   pins, die area, rows, tracks: unchanged
   GDS: 18 of 57 layers differ (Activ.drawing 2481.231 um2, GatPoly.drawing 2140.173 um2, ..., Metal5.filler 207.580 um2)
   eco_report: failed as expected (exit 1)
   gate to register centroid, cell centres: median 9.8 um, mean 29.8 um Euclidean

Every own check passed and each bad input failed as expected (scan shift twice, exceptions,
ECO report, gate distance, spare list, pad list, I/O budgets). The ECO report's 551 logic cells
are the patch's 2 and the 549 spare cells. The hand-off views were read back; the LEF abstract
and both constraint files are byte for byte those of signoff-13, and the Liberty views differ
from 1.1's by under 0.1 ps.

.. list-table:: Figures against release 1.1 (signoff-13)
   :header-rows: 1

   * - Figure
     - signoff-13 (1.1)
     - signoff-15 (1.2)
   * - func setup / hold, slow
     - +0.597 / +0.284 ns
     - +0.598 / +0.284 ns
   * - func setup / hold, typical
     - +3.236 / +0.156 ns
     - +3.236 / +0.156 ns
   * - func setup / hold, fast
     - +4.619 / +0.078 ns
     - +4.619 / +0.078 ns
   * - shift setup / hold, slow
     - +2.718 / +0.243 ns
     - +2.717 / +0.242 ns
   * - shift setup / hold, typical
     - +3.120 / +0.139 ns
     - +3.119 / +0.140 ns
   * - shift setup / hold, fast
     - +3.396 / +0.068 ns
     - +3.396 / +0.069 ns
   * - power on the workload; clock, sequential, combinational, SRAM, pads
     - 39.33 mW; 10.30, 19.44, 6.49, 0.77, 2.32
     - 39.33 mW; 10.30, 19.44, 6.50, 0.77, 2.32
   * - leakage
     - 0.0142 mW
     - 0.0143 mW
   * - cell area, routed utilization, placed cells
     - 1,064,303 um2, 56.16%, 60,265
     - 1,070,307 um2, 56.39%, 60,999
   * - IR drop, port skew of scan_clk
     - 0.32%, 0.737 ns
     - 0.32%, 0.737 ns
   * - coverage, mutants
     - 98.58% / 97.84%; 29 of 30, 20 of 20
     - 98.58% / 97.84%; 29 of 30, 19 of 20
   * - bench time
     - 76 s
     - 86 s

Not run here: the release bars (release-3 on this build) and CI (ci-6).
