signoff-6: whole sign-off run on route-3 with the current pending list
======================================================================

signoff-6 repeats signoff-5 on the same layout (route-3, RTL of 7340a3d) from a checkout of
commit 6d8492d, in which the mutant row has left the pending list and runs/signoff.csv holds
the figures that signoff-5 recorded. It ran with ``-j 12`` in 42 minutes.

::

   PASS  slack        42 of 42 items passed
   OPEN  routing      5 of 6 items passed
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  record       17 of 17 items passed
   SIGNOFF OPEN dragonet (not signed off): 28 passed; open: routing; not applicable: lock, frozen,
   rebuilt, levels, faults

Every check passed but routing, whose top-layer item counts the bond pads' own TopMetal2 pins
as routing and stands in signoff/pending as a fault of the check; scripts/check_signal_layers.py
shows every signal segment of the routed DEF on Metal1 to Metal5. The figures agree with
signoff-5 within the record check's 2%. The lock check was not applicable in that checkout,
which lies outside the project's own folder; it passes in the project's checkout (signoff-5).
The design is therefore not signed off, and the verdict is the best that this check allows.
