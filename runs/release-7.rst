release-7: the sign-off command's release run on release 1.6
=============================================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran in signoff-22's clean clone of 2b715ec on its build, with its own output folder. It exited 1
after 20 minutes with SIGNOFF FAIL: 31 checks passed and only the routing check failed, on the
top-layer item that the pending list holds as a ``tool:`` row and that the release bars do not
accept as open::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  bench        18 of 18 items passed, 125 s
   PASS  frozen       11 of 11 items passed, 156 s
   PASS  power        5 of 5 items passed, 420 s
   FAIL  routing      5 of 6 items passed, 592 s
           fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1677.000 um, adc_data[0] on TopMetal2 at 105.000 698.000 um, ...
   PASS  lvs          24 of 24 items passed, 721 s
   PASS  rtl          7 of 7 items passed, 724 s
   PASS  drc          3 of 3 items passed, 763 s
   PASS  gatesim      24 of 24 items passed, 791 s
   PASS  mutants      2 of 2 items passed, 1048 s
   PASS  faults       3 of 3 items passed, 131 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 31 passed; failed: routing; not applicable: lock, levels

The record check compared the main figures with the record that signoff-22 wrote, 18 of 18
within their bounds. The 43 nets are the same bond pad centres as in every release run since
release-1; the routed DEF holds no signal segment above Metal5 (``scripts/check_signal_layers.py``
in signoff-22's own checks).
