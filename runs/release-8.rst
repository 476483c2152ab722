release-8: the sign-off command's release run on release 1.7
============================================================

``signoff run signoff/dragonet.toml --release -j 8 -D build=build --out build/signoff/release``
ran in signoff-23's clean clone of f054d26 on its build, with its own output folder, after the
whole sign-off run of signoff-23 had ended and beside its last own checks; the clone moved to
d26ffea four minutes in, which changes only the ECO report's script. It exited 1 after 38 minutes
with SIGNOFF FAIL: 31 checks passed and only the routing check failed, on the top-layer item that
the pending list holds as a ``tool:`` row and that the release bars do not accept as open::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 110 s
   PASS  frozen       17 of 17 items passed, 213 s
   PASS  bench        18 of 18 items passed, 270 s
   PASS  slack        42 of 42 items passed, 335 s
   FAIL  routing      5 of 6 items passed, 459 s
           fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1677.000 um, adc_data[0] on TopMetal2 at 105.000 698.000 um, ...
   PASS  power        5 of 5 items passed, 745 s
   PASS  lvs          24 of 24 items passed, 906 s
   PASS  drc          3 of 3 items passed, 988 s
   PASS  ir           2 of 2 items passed, 1040 s
   PASS  rtl          7 of 7 items passed, 1299 s
   PASS  gatesim      24 of 24 items passed, 1523 s
   PASS  mutants      2 of 2 items passed, 2112 s
   PASS  faults       3 of 3 items passed, 157 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 31 passed; failed: routing; not applicable: lock, levels

The record check compared the main figures with the record that signoff-23 wrote, 18 of 18
within their bounds. The 43 nets are the same bond pad centres as in every release run since
release-1. Under the release bars the drc check, too, leaves the kit's extra rules out on a
design of over 10,000 cells; the kit DRC on windows of signoff-23 ran them.
