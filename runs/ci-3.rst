ci-3: CI from a clean clone of the final design
===============================================

``.ci/run`` ran on a clean clone of commit 8372356 with an empty HOME and 6 threads for the
sign-off command, partly beside the end of signoff-11, and passed in 20 minutes. It ran the
sign-off command's design, bench, mutant and coverage checks (lock not applicable in a clone),
the own checks on their bad inputs, synthesis, the cell count, placement, the floorplan check
and its two bad floorplans, the equivalence check of the placed netlist (EQUIVALENT, exit 0) and
the early run on the placed design.

::

   PASS  bench        18 of 18 items passed, 67 s
         note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 814 s
   FAIL  outline: die 0.000 0.000 2490.000 2490.000 and core 444.880 430.920 2064.400 2052.540, ...
   FAIL  utilization: 63.0% of 2370182 um2 (cells 1082506, macros 410504), ceiling 59%
   SIGNOFF PARTIAL dragonet (not signed off): 3 passed; not applicable: lock, placement

The two FAIL lines are the floorplan check's expected failures on its bad floorplans.
