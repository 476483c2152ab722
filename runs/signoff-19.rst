signoff-19: make signoff of release 1.4
=======================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-19 SIGNOFF_RECORD=--record``
ran on a clean clone of commit a8159cf, with build/ a new, empty folder. It synthesized the 1.3
RTL, laid it out anew in the die of 2,200 um (floorplan, scan, placement, clock trees with the
spare groups, routing, hold ECO, seal ring and fill), made the patched synthesized netlist and the
patch's bad inputs, the pad list, the slack run and the I/O budgets, ran the sign-off command
whole with ``--record``, the own checks and their bad inputs, the ECO rehearsal with its spare
list and ECO report and their bad inputs, and the hand-off views, reports and their read-back.
``make signoff`` exited 0 after 54 minutes. Its final DEF and GDS equal those of signoff-18 and
of the working build (layout-1) byte for byte (DEF sha256 5223b793...), from which the pad list
and the I/O budget table of the commit were made.

.. image:: signoff-19.png
   :width: 240
   :alt: the die with the seven SRAMs and the 47 spare groups

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 128 s
   PASS  crossings    12 of 12 items passed, 137 s
   PASS  equiv        6 of 6 items passed, 143 s
   PASS  frozen       2 of 2 items passed, 217 s
   PASS  clocks       16 of 16 items passed, 223 s
   OPEN  routing      5 of 6 items passed, 475 s
   PASS  power        5 of 5 items passed, 504 s
   PASS  ir           2 of 2 items passed, 735 s
   PASS  rtl          7 of 7 items passed, 977 s
   PASS  drc          3 of 3 items passed, 1157 s
   PASS  lvs          24 of 24 items passed, 1271 s
   PASS  faults       3 of 3 items passed, 226 s
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The timing figures, worst slack in ns:

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.284
     - +3.071
     - +4.625
     - +0.252
     - +0.136
     - +0.059
   * - shift, scan_en free
     - +1.307
     - +2.318
     - +2.871
     - +0.252
     - +0.136
     - +0.059

scan_en's own port slack in the shift mode (I/O budget table): setup +1.306 ns slow and +2.871 ns
fast, hold +0.662 and +0.330 ns, met against its 0 to 20 ns budget. Power 39.98 mW on the
workload, IR drop 0.31%, utilization 72.94%, 48,334 logic cells, wire length 2,884,400 um.
frozen started at release 1.3's pinout extract and kept ports and pin order: 2 of 2, 0 changes.
The faults check caught its three planted faults in 226 s. The lock check had nothing to compare
in a clone outside the project's working folder. runs/signoff.csv is the one this run wrote.

Own checks
----------

::

   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1
   components: 90,391 in the base, 90,391 in the ECO; added 0 (logic 0, tie 0, fill 0), removed 0 (logic 0, ti
   current_density      pass  worst ratio 0.419 (Metal1 on VSS), every layer of every rail within the technolo
   eco-patch-bad: complement stopped: eco patch: the Q net of u_core.u_lms_engine.upd_valid$_DFF_PP0_ is u_cor
   eco-patch-bad: renamed stopped: eco patch: 0 registers named u_core.u_lms_engine.offered_ref, one expected
   eco-patch-bad: twice stopped: eco patch: the patch is applied already (eco_upd_offer_select or eco_upd_offe
   eco-rehearsal-bad: delay stopped: eco patch: rebuffer10124/A reaches the LMS clock enable and 77 other ends
   eco-rehearsal-bad: reach stopped: eco spare: no spare group within 1.0 um of the patch, the nearest is spar
   eco-rehearsal-bad: used stopped: eco spare: spare_6_3_and2_0/A is already used, it is on _032654_
   equivalence check in build/equiv/logical: exit 0, wall 14.6 s of budget 540 s (2.7%), the hints decided eve
   equivalence check in build/equiv/routed: exit 0, wall 13.1 s of budget 540 s (2.4%), the hints decided ever
   equivalence check in build/equiv/routed_bad: exit 1, wall 66.1 s of budget 540 s (12.2%), the hints left 37
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad
   pass  173 of 173 clock gates take their test enable from scan_en
   pass  19 exceptions in 2 modes cover 35996 endpoints, each a listed crossing, the raw reset or a test pin
   pinout_extract: failed as expected (exit 1)
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   spare cells: 47 groups of the 9 by 9 grid, 564 cells with their ties
   spare cells: 47 groups, 423 logic cells and 141 tie cells; 0 used, leaving 423 logic cells and 141 tie cell
   spare cells: 47 groups, 423 logic cells and 141 tie cells; 2 used (spare_6_3_and2_0, spare_6_3_mux2_0), lea
   spare-list-rehearsal: used cells as taken: spare_6_3_and2_0 spare_6_3_mux2_0
   utilization          pass  utilization 67.78%, specification's ceiling 71%

Each bad input failed as expected (the lines above are cut at 110 characters). Nothing was
skipped. The equivalence checks decided within 3% of their budget, the bad input within 13%.
