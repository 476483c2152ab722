signoff-21: make signoff of release 1.5
=======================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=6 REPORTS_RUN=signoff-21 SIGNOFF_RECORD=--record``
ran on a clean clone of commit 99d4e8b, with build/ a new, empty folder. It synthesized the RTL
with release 1.4's constraints, rebuilt release 1.4's layout with ``SCAN_OUT_GATE=0`` and checked
its final DEF against signoff-19's digest (``release14.def: OK``, 5223b793...), made the scan_out
ECO on it (flow variant eco15) and the ECO's GDS, ran the locked bench of release 1.4, the patch's
and the base check's bad inputs, the pad list, the slack run and the I/O budgets, the sign-off
command whole with ``--record``, the own checks and their bad inputs, the ECO report and spare
list of the ECO and their bad inputs, the functional scan_out check and its bad input, and the
hand-off views, reports and their read-back. ``make signoff`` exited 0 after 58 minutes. Its final
DEF and GDS equal those of signoff-20 and of eco-scanout-1 byte for byte (DEF sha256
5416efa4..., GDS 0850167a...).

.. image:: signoff-21.png
   :width: 240
   :alt: the die with the seven SRAMs and the 47 spare groups

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  bench        18 of 18 items passed, 174 s
   PASS  frozen       11 of 11 items passed, 233 s
   PASS  crossings    12 of 12 items passed, 256 s
   PASS  coverage     3 of 3 items passed, 434 s
   OPEN  routing      5 of 6 items passed, 442 s
   PASS  power        5 of 5 items passed, 902 s
   PASS  drc          3 of 3 items passed, 958 s
   PASS  ir           2 of 2 items passed, 998 s
   PASS  gatesim      24 of 24 items passed, 1072 s
   PASS  lvs          24 of 24 items passed, 1386 s
   PASS  mutants      2 of 2 items passed, 1450 s
   PASS  faults       3 of 3 items passed, 175 s
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The lock check is not applicable in a clone outside the working tree, which has no locked copies
beside it; in the working tree it passes at this commit (``LOCK PASS``, the locked bench
files unchanged). The routing item is the listed tool row (43 nets at the bond pads).

.. list-table:: Worst slack in ns, by mode and corner
   :header-rows: 1

   * - Mode
     - Setup slow / typical / fast
     - Hold slow / typical / fast
   * - func
     - +0.285 / +3.073 / +4.626
     - +0.252 / +0.134 / +0.058
   * - shift
     - +1.314 / +2.323 / +2.875
     - +0.252 / +0.134 / +0.058

Power on the workload 37.19 mW (clock network 8.46, sequential 19.42, combinational 6.23, SRAMs
0.77, pads 2.32, leakage 0.0139 mW); IR drop 0.31%; utilization 72.94% routed; wire length
2,885,706 um; 48,334 logic cells; 17 exceptions over 35,996 endpoints; coverage 99.16% of lines
and 98.50% of branches; mutants 29 of 30 and 19 of 20; frozen against release 1.4's final DEF 11
of 11 with cells added, removed, resized and moved 0 and 25 nets rerouted; scan_en at the scan
flops setup +1.314 / +2.875 and hold +0.657 / +0.327 ns (slow / fast).

Own checks
----------

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 67.78%, specification's ceiling 71%
   current_density      pass  worst ratio 0.419 (Metal1 on VSS), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad list in position too
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN OUT QUIET PASS: 4 scan_out pins held at 0 over 9799 vout_data changes
   equivalence check in build/equiv/routed: exit 0, wall 11.3 s of budget 540 s (2.1%), the hints decided every point
   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, tie 0, fill 0); moved 0, re-oriented 0, resized 0, status changed 0

Every bad input failed as required (38 ``failed as expected`` lines, among them the functional
scan_out check on release 1.4's routed netlist and the base check on the ECO's DEF). The locked
bench of release 1.4 passed its twelve runs. The generated tables of ``doc/handoff`` and
runs/signoff.csv are committed from this run.

Not run here: the release run (release-6, on this build), CI (ci-9).
