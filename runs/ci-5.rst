ci-5: CI from a clean clone of the release 1.1 declaration
==========================================================

``.ci/run`` ran on a clean clone of commit 566203c (the declaration of release 1.1, whose
layout, constraints and RTL are those of 4c21e52) with an empty HOME and no other run beside
it, and passed in 12 minutes (744 s, exit 0). It ran the sign-off command's design, bench,
mutant and coverage checks (lock not applicable in a clone), the own checks on their bad inputs,
synthesis, the cell count, placement, the floorplan check and its two bad floorplans, the
equivalence check of the placed netlist against the RTL with the synthesis hints (EQUIVALENT,
exit 0) and the early run on the placed design.

::

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        18 of 18 items passed, 59 s
         note: the runs took 68 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 74 s
   PASS  mutants      2 of 2 items passed, 629 s
   FAIL  outline: die 0.000 0.000 2490.000 2490.000 and core 444.880 430.920 2064.400 2052.540, ...
   FAIL  utilization: 59.6% of 2370182 um2 (cells 1003245, macros 410504), ceiling 59%
   PASS  sdc          23 of 23 items passed, 48 s
   PASS  exceptions   3 of 3 items passed, 48 s
   PASS  constrained  19 of 19 items passed, 48 s

The two FAIL lines are the floorplan check's expected failures on its bad floorplans. The core
cut to 95% of its side now reads 59.6% against the ceiling of 59%, since the gated netlist is
smaller (63.0% at 1.0), so that bad input fails with a margin of only 0.6 points.
