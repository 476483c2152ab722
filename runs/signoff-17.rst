signoff-17: make signoff of release 1.3 with the equivalence fix
================================================================

A ``make signoff`` of 1b516e8 (release 1.3 with its records) from a clean clone on a second
machine of the same kind exited 2: ``equiv-routed-rtl`` ended with no answer after its 540 s
budget (README, Release 1.3; run equiv-routed-1 gives the cause). This run repeats the release's
sign-off with the fix, on commit e6b05a5, whose design files are those of the release commit:
``git diff 837e40b e6b05a5 -- rtl constraints tb design.json flow/*.tcl flow/*.py flow/config.mk
signoff/dragonet.toml`` is empty, flow/flow.mk differs only in the list of checks that ``make
signoff`` runs (``equiv-routed-bad`` added), and tools/ holds the fix.

``make signoff SIGNOFF_THREADS=10 PNR_THREADS=8 REPORTS_RUN=signoff-17`` ran on a clean clone of
e6b05a5 with an empty build folder, without ``--record``, so the record check compared every
figure with signoff-16's. It exited 0 after 74 minutes. The final DEF has the digest of
signoff-16's (869dc98f...), from which release 1.4's pinout extract was made, and ``make
pinout-extract`` on it gave the committed extract again.

::

   base_netlist.v: OK
   base.def: OK
   release12.def: OK
   release12.gds: OK
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  frozen       11 of 11 items passed, 285 s
   OPEN  routing      5 of 6 items passed, 792 s
   PASS  lvs          25 of 25 items passed, 1746 s
   PASS  faults       3 of 3 items passed, 208 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dragonet (not signed off): 31 passed; open: routing; not applicable: lock, levels
   equivalence check in build/equiv/routed: exit 0, wall 13.9 s of budget 540 s (2.6%), the hints decided every point
   equivalence check in build/equiv/routed_logical: exit 0, wall 4.8 s of budget 540 s (0.9%), no hints
   equivalence check in build/equiv/routed_bad: exit 1, wall 72.9 s of budget 540 s (13.5%), the hints left 37851 points undecided
   equivalence check in build/equiv/logical_bad: exit 1, wall 72.0 s of budget 540 s (13.3%), the hints left 37851 points undecided
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1

Every own check passed and failed on its bad input, as in signoff-16. The lock check had nothing
to compare in a clone outside the project's working folder. The run was made on this machine,
not on the second one. If that machine is slower by the factor seen for the search (537 s there,
73 s here), the hints' 14 s would take about 100 s, still inside the budget; that is an estimate,
not a run.
