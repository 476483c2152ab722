ci-4: CI from a clean clone of the release declaration
======================================================

``.ci/run`` ran on a clean clone of commit f92b905 (the declaration of release 1.0, whose
layout, constraints and RTL are those of b5c383e) with an empty HOME and no other run beside
it, and passed in 8 minutes (495 s, exit 0). It ran the sign-off command's design, bench,
mutant and coverage checks (lock not applicable in a clone), the own checks on their bad inputs,
synthesis, the cell count, placement, the floorplan check and its two bad floorplans, the
equivalence check of the placed netlist (EQUIVALENT, exit 0) and the early run on the placed
design.

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 35 s
   PASS  coverage     3 of 3 items passed, 44 s
   PASS  mutants      2 of 2 items passed, 382 s
   FAIL  outline: die 0.000 0.000 2490.000 2490.000 and core 444.880 430.920 2064.400 2052.540, ...
   FAIL  utilization: 63.0% of 2370182 um2 (cells 1082506, macros 410504), ceiling 59%
   PASS  exceptions   3 of 3 items passed, 47 s
   PASS  sdc          23 of 23 items passed, 47 s
   PASS  constrained  19 of 19 items passed, 47 s

The two FAIL lines are the floorplan check's expected failures on its bad floorplans. Synthesis
gave 59,779 cells with 9,028 registers, as in signoff-12.
