release-5: the release run of release 1.4
=========================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran on the build of signoff-19 (commit a8159cf) in its clean clone, with its own output folder.
It exited 1 after 25 minutes.

::

   FAIL  routing      5 of 6 items passed, 420 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1677.000 um, ...
   PASS  faults       3 of 3 items passed, 246 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 31 passed; failed: routing; not applicable: lock, levels

Under the release bars nothing may be open, so the routing top-layer item, the listed ``tool:``
row, fails the run; it names the same 43 bond pad nets as every earlier run, now at the bond pad
centres of the 2,200 um die. Every other check passed, and the record check found all 18 recorded
figures of signoff-19 again. The lock check had nothing to compare in a clone outside the
project's working folder.
