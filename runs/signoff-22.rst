signoff-22: make signoff of release 1.6
=======================================

``make signoff SIGNOFF_THREADS=10 PNR_THREADS=6 REPORTS_RUN=signoff-22 SIGNOFF_RECORD=--record``
ran on a clean clone of commit 2b715ec, with build/ a new, empty folder. It synthesized the RTL,
synthesized release 1.4's RTL (``flow/base/rtl``) with release 1.4's constraints, rebuilt release
1.4's layout with ``SCAN_OUT_GATE=0``, made release 1.5's scan_out ECO on it and release 1.6's
function ECO on that, and checked both bases by digest::

   build/flow/release14.def: OK
   build/flow/release15.def: OK
   build/flow/release15.gds: OK

It then ran the patches on release 1.4's synthesized netlist, the locked bench of release 1.4,
the bad inputs of the patch and the base check, the pad list, the slack run and the I/O budgets,
the sign-off command whole with ``--record``, the own checks and their bad inputs, the ECO report
and spare list and their bad inputs, the functional scan_out check and its bad input, and the
hand-off views, reports and their read-back. ``make signoff`` exited 0 after 51 minutes, beside
ci-10 at 4 threads. Its final DEF equals that of eco-function-1 byte for byte (sha256
ec992f11...), and its GDS has the digest f170ecc5....

.. image:: signoff-22.png
   :width: 240
   :alt: the die with the seven SRAMs and the 47 spare groups

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 127 s
   PASS  bench        18 of 18 items passed, 127 s
           note: the runs took 101 s in all; over 40 s makes gatesim and mutants slow
   PASS  frozen       11 of 11 items passed, 198 s
   PASS  coverage     3 of 3 items passed, 205 s
   OPEN  routing      5 of 6 items passed, 419 s
   PASS  power        5 of 5 items passed, 452 s
   PASS  lvs          24 of 24 items passed, 762 s
   PASS  ir           2 of 2 items passed, 785 s
   PASS  drc          3 of 3 items passed, 852 s
   PASS  rtl          7 of 7 items passed, 862 s
   PASS  gatesim      24 of 24 items passed, 933 s
   PASS  mutants      2 of 2 items passed, 1261 s
           note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1 in 'bit_count == LAST_TURNAROUND_BIT', in the logic of u_core.u_spi_port.data_shift (Yosys's $eq, pin A, bit 0 of 6)
           note: control: set aside by rule, without proof, and redrawn: 107. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  faults       3 of 3 items passed, 135 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The lock check is not applicable in a clone outside the working tree; in the working tree it
passes at this commit (``LOCK PASS``, 0 of 32 locked files missing or changed). The routing item
is the listed tool row (43 nets at the bond pads).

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
0.77, pads 2.32, leakage 0.0139 mW); IR drop 0.31%; utilization 72.94% routed; wire length
2,886,380 um; 17 exceptions over 35,996 endpoints; coverage 99.16% of lines and 98.50% of
branches; mutants 29 of 30 and 20 of 20, with 107 set aside by the command's rule and redrawn;
frozen against release 1.5's final DEF 11 of 11 with cells added, removed, resized and moved 0
and 15 nets rerouted. The sign-off's synthesis of the 1.6 RTL counts 48,315 logic cells (49,635
cells in all).

Own checks
----------

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 67.78%, specification's ceiling 71%
   current_density      pass  worst ratio 0.419 (Metal1 on VSS), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad list in position too
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   equivalence check in build/equiv/routed: exit 0, wall 10.1 s of budget 540 s (1.9%), the hints decided every point
   equivalence check in build/equiv/routed_bad: exit 1, wall 53.0 s of budget 540 s (9.8%), the hints left 37851 points undecided
   equivalence check in build/equiv/logical: exit 0, wall 11.6 s of budget 540 s (2.2%), the hints decided every point
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1
   eco-function-bad: eco_avg_address stopped: eco patch: the patch is applied already (eco_avg_capture_select or eco_avg_capture_use exists)
   eco-function-bad: eco_coef_read stopped: eco patch: the patch is applied already (eco_coef_read_slot or eco_coef_read_open exists)
   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0
   spare-list-eco: used cells as taken: spare_0_8_and2_0 spare_1_5_and2_0 spare_1_6_and2_0 spare_1_7_and2_0 spare_1_7_buf_0 spare_5_1_inv_0 spare_6_5_mux2_0
   SCAN OUT QUIET PASS: 4 scan_out pins held at 0 over 9799 vout_data changes
   pass  every corner's SPEF equals the sign-off run's within 0.5%

Every bad input failed as required (38 ``failed as expected`` lines). The locked bench of release
1.4 passed its twelve runs. equiv-logical applies the patches of releases 1.2 and 1.6 to release
1.4's synthesized netlist and compares it with the 1.6 RTL. The hand-off views were written from
the final layout's database: the abstract LEF and both SDC views are equal byte for byte to views
written from release 1.5's final database in the same flow, and the netlists differ by the ECO's
connections. The generated tables of ``doc/handoff``, the exception table of the constraints
record and runs/signoff.csv are committed from this run.

Not run here: the release run (release-7, on this build), CI (ci-10).
