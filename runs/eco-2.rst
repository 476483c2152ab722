eco-2: function ECO and spare cells on release 1.1's routed layout
===================================================================

Release 1.2 fixes the take in the cycle after an LMS enable falls (LMS section, Update bus) on
the routed layout of release 1.1. The layout is rebuilt from 1.1's synthesized netlist
(``flow/base``) through its hold ECO. Built in the working tree at 2002f8c with
``PNR_THREADS=8``, its DEF (``build/flow/base.def``) equals signoff-13's ``final.def`` byte for
byte; its GDS differs from signoff-13's only in the header's time stamp (first difference at
byte 18). The ECO stage (``make eco-function``) then applies the patch of the logical ECO to the
routed database and adds the spare cells.

.. image:: eco-2.png
   :width: 240
   :alt: the die with the seven SRAMs, the 64 spare groups in blue and the two patch cells in red

The first placement put the new cells at their places and legalized them with every other cell
locked. Fill cells had been taken out only in a window of 32 by 8 um around each place, and the
free sites there lay in runs too short for a mux2, so the legalizer moved 72 cells by up to
1,013 um. The stage now puts each cell into the nearest run of fill sites that is wide enough and
takes out only the fill under it: the patch's two cells landed 4.5 and 5.7 um from upd_valid and
no spare cell more than 87.8 um from its grid point. A first sign-off run on ``frozen`` stopped
on a tie cell and its net with the same name (``spare_0_0_tie_0``), which the netlist reader
refuses; the tie nets are now named ``spare_R_C_low_N``. The stage takes 7 s.

::

   eco patch: keeps _042581_/B (LMS clock enable)
   eco patch: moves _042453_/B (76 ends)
   eco patch: keeps the scan input u_core.u_lms_engine.burst_pending\[1\]$_DFFE_PP0P_/SCD
   spare cells: 64 groups of the 9 by 9 grid, 768 cells with their ties
   eco nets routed again: 198
   [INFO DRT-0199]   Number of violations = 0.
   eco cells: added 770 fill_added 465 removed 0 fill_removed 765 changed 0
   slow max through the patch: slack 2.488 to u_core.u_canceller.u_increment_gate.gate_cell/GATE
   fast min through the patch: slack 0.438 to u_core.u_lms_engine.upd_tap[2]$_DFFE_PP0P_/D

The sign-off command ran every check but lock, rebuilt and record on this build (``--only``,
``-j 12``, 27 minutes): 28 passed, only the routing top-layer item open under its listed row.

::

   PASS  frozen       6 of 6 items passed
   PASS  slack        42 of 42 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  mutants      2 of 2 items passed
   OPEN  routing      5 of 6 items passed
   SIGNOFF PARTIAL dragonet (not signed off): 28 passed; open: routing; not applicable: levels, faults; not run: lock, rebuilt, record

.. list-table:: signoff-13 (release 1.1) against eco-2
   :header-rows: 1

   * - Figure
     - signoff-13
     - eco-2
   * - functional setup, slow / typical / fast
     - +0.597 / +3.236 / +4.619 ns
     - +0.598 / +3.236 / +4.619 ns
   * - functional hold, slow / typical / fast
     - +0.284 / +0.156 / +0.078 ns
     - +0.284 / +0.156 / +0.078 ns
   * - shift setup, slow / typical / fast
     - +2.718 / +3.120 / +3.396 ns
     - +2.717 / +3.119 / +3.396 ns
   * - shift hold, slow / typical / fast
     - +0.243 / +0.139 / +0.068 ns
     - +0.242 / +0.140 / +0.069 ns
   * - power on the workload (leakage)
     - 39.33 mW
     - 39.33 mW (0.0143 mW)
   * - cell area, routed utilization
     - 1,064,300 um2, 56.2%
     - 1,070,601 um2, 56.4%
   * - frozen: cells added, moved, removed, resized; nets rerouted
     - 
     - 770, 0, 0, 0; 353
   * - mutants, all modules / control logic
     - 29 of 30 / 20 of 20
     - 29 of 30 / 19 of 20

The sign-off command counts 353 nets rerouted, the ECO report 353 as well (194 added, 4 with
changed pins and 155 whose pins did not change, which the detailed router rerouted to clear its
own violations around the new cells, on Metal1 to Metal5). The report finds 18 of 57 GDS layers
changed, from Activ and GatPoly up to Metal5 and its fill, all inside the core; TopMetal1 and
TopMetal2 are unchanged. The equivalence checks: the logical ECO's netlist and the placed base
netlist with the patch against the RTL, the routed netlist against the RTL and against the
logical ECO's netlist, each EQUIVALENT. The mutant draw changed with the RTL: survivor 15 (SPI
turnaround compare) as at 1.1, and in control logic the new survivor 107 (the history read wait,
``!(|hist_pipe)`` stuck at 1, test plan, Known gaps). No drawn mutant lies on the fix's lines.
