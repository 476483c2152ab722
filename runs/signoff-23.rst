signoff-23: make signoff of release 1.7
=======================================

``make signoff SIGNOFF_THREADS=8 PNR_THREADS=6 REPORTS_RUN=signoff-23 SIGNOFF_RECORD=--record``
ran on a clean clone of commit f054d26, with build/ a new, empty folder. It synthesized the RTL,
synthesized release 1.4's RTL with release 1.4's constraints, rebuilt release 1.4's layout with
``SCAN_OUT_GATE=0`` and the via arrays over the pads kept (``PAD_VIAS_KEPT=1``), made release
1.5's scan_out ECO on it, release 1.6's function ECO on that and release 1.7's rule ECO on that,
and checked the bases by digest::

   build/flow/release14.def: OK
   build/flow/release15.def: OK
   build/flow/release15.gds: OK
   build/flow/release16.def: OK
   build/flow/release16.gds: OK

The rule ECO's stage log::

   eco rules: 18 via arrays over pads removed
   [INFO PSM-0040] All shapes on net VDD are connected.
   [INFO PSM-0040] All shapes on net VSS are connected.

It then ran the patches on release 1.4's synthesized netlist, the locked bench of release 1.4,
the bad inputs of the patch and the base check, the pad list, the slack run and the I/O budgets,
the sign-off command whole with ``--record``, the own checks and their bad inputs, the ECO report
and spare list and their bad inputs, the functional scan_out check and its bad input, the kit
DRC on windows and its bad input, and the hand-off views, reports and their read-back.

``make signoff`` was stopped after 67 minutes in the ECO report, the first of the layout checks
after the sign-off run: its cluster step had run for over 10 minutes on the XOR of the refilled
Metal2 with release 1.6's, a few clusters of millions of points, where the trial build's report
had taken 130 s. Every target before it had passed and every bad input before it had failed.
d26ffea changes only that script's cluster step; the clone was moved to it, and the ECO report
and every later target of ``make signoff`` ran one by one on the same build with the same
variables (``RELEASE_LAYOUT=1 SIGNOFF_THREADS=8 PNR_THREADS=6 REPORTS_RUN=signoff-23``): eco-report,
eco-report-bad, spare-list-eco, scan-out-quiet, scan-out-quiet-bad, kit-drc, kit-drc-bad,
handoff, reports, handoff-check, pad-list-bad and io-budgets-bad, in 45 minutes, all
passing. ci-11 and release-8 ran beside it. The final DEF has the digest e90dd967... and the GDS
2b76010d..., each equal to the working build's of the same files.

.. image:: signoff-23.png
   :width: 240
   :alt: the die with the seven SRAMs and the 47 spare groups

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  frozen       17 of 17 items passed, 220 s
   PASS  slack        42 of 42 items passed, 337 s
   PASS  equiv        6 of 6 items passed, 360 s
   OPEN  routing      5 of 6 items passed, 718 s
   PASS  drc          3 of 3 items passed, 790 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: not counted: 823 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)
   PASS  bench        18 of 18 items passed, 794 s
           note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
   PASS  power        5 of 5 items passed, 959 s
   PASS  ir           2 of 2 items passed, 1120 s
   PASS  lvs          24 of 24 items passed, 1135 s
   PASS  gatesim      24 of 24 items passed, 1306 s
   PASS  mutants      2 of 2 items passed, 1801 s
           note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1 in 'bit_count == LAST_TURNAROUND_BIT', in the logic of u_core.u_spi_port.data_shift (Yosys's $eq, pin A, bit 0 of 6)
           note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  faults       3 of 3 items passed, 143 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The lock check is not applicable in a clone outside the working tree; in the working tree it
passes at this commit (``LOCK PASS``, 0 of 32 locked files missing or changed). The routing item
is the listed tool row (43 nets at the bond pads), tried again with the installed command. The
drc check's back-end log shows Seal.n run on its copy of the whole GDS. Its density check had
failed on the trial fill before f054d26 (M2Fil.h in two windows at 24.83% and 24.57%).

.. list-table:: Worst slack in ns, by mode and corner
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.282 / +3.071 / +4.625
     - +0.244 / +0.134 / +0.058
   * - shift
     - +1.314 / +2.323 / +2.875
     - +0.244 / +0.134 / +0.058

Power on the workload 37.20 mW (clock network 8.46, sequential 19.42, combinational 6.23, SRAMs
0.77, pads 2.32 mW); IR drop 0.30% (3.61 mV; signoff-22: 0.31%), the only figure that moved, with
the supply vias at the pads; utilization 72.94% routed; wire length 2,886,380 um; 17 exceptions over 35,996 endpoints;
coverage 99.16% of lines and 98.50% of branches; mutants 29 of 30 and 20 of 20, with 107 set aside
by the command's rule and redrawn; frozen against release 1.6's final DEF 17 of 17 with cells
added, removed, resized and moved 0 and 2 nets rerouted (VDD and VSS, whose vias over the pads
went). Every other figure equals signoff-22's, and runs/signoff.csv is written unchanged.

Own checks
----------

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 67.78%, specification's ceiling 71%
   current_density      pass  worst ratio 0.419 (Metal1 on VSS), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad list in position too
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   equivalence check in build/equiv/routed: exit 0, wall 10.0 s of budget 540 s (1.8%), the hints decided every point
   equivalence check in build/equiv/routed_bad: exit 1, wall 54.7 s of budget 540 s (10.1%), the hints left 37851 points undecided
   equivalence check in build/equiv/logical: exit 0, wall 10.6 s of budget 540 s (2.0%), the hints decided every point
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1
   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0
   special nets: 2 rerouted with their pins unchanged (changed layers, by nets: TopMetal1 2)
   GDS: 6 of 57 layers differ (Metal1.filler 7938.360 um2, Metal2.filler 768896.411 um2, Metal3.filler 26480.880 um2, Metal4.filler 68007.240 um2, Metal5.filler 24705.360 um2, TopVia2.drawing 12403.370 um2)
   spare-list-eco: used cells as taken: spare_0_8_and2_0 spare_1_5_and2_0 spare_1_6_and2_0 spare_1_7_and2_0 spare_1_7_buf_0 spare_5_1_inv_0 spare_6_5_mux2_0
   SCAN OUT QUIET PASS: 4 scan_out pins held at 0 over 9799 vout_data changes
   KIT DRC PASS: no marker in 8 windows (1716 s with 6 windows side by side).
   kit-drc-bad: release 1.6's GDS failed with TV2.a, TV2.b, M1Fil.a1 and M2Fil.a1 markers
   pass  every corner's SPEF equals the sign-off run's within 0.5%

Every bad input failed as required (38 ``failed as expected`` lines, 24 in ``make signoff`` and
14 after it, and the kit DRC's). The kit DRC of the pad ring bands and four core windows left
every pad band's recommended pad rules (Pad.aR, Pad.d1R, Pad.fR, Pad.kR) and the SRAMs' Metal1
pins off the grid (12 and 244 markers) to the kit's blocks alone, and Seal.n (28) as a rule of the
whole die (``doc/handoff/kit_drc.rst``). On release 1.6's GDS the same decks counted TV2.a 764,
TV2.b 1,652, Pad.gR 280 and Pad.kR 2,178 at the west pads, and M1Fil.a1 to M5Fil.a1 at 232 to
5,409 markers a layer in one core window of 200 um. The hand-off views were written from the
final layout's database (flow variant eco17) and read back; the generated tables of
``doc/handoff`` and runs/signoff.csv, which equals signoff-22's, are committed from this run.

