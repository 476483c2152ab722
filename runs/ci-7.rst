ci-7: CI on the release 1.3 declaration
=======================================

``.ci/run`` ran on a clean clone of 6ebd121, the declaration of release 1.3, whose layout, flow,
constraints and RTL are those of 837e40b, with an empty HOME and no other run beside it. It
exited 0 after 16 minutes (958 s). From this release CI also builds the routed layout of 1.3,
without its GDS, and runs the test enable count and the scan capture check on it.

::

   PASS  design       14 of 14 items passed
   PASS  bench        18 of 18 items passed
         note: the runs took 88 s in all; over 40 s makes gatesim and mutants slow
   scan_capture_tiny_test_mode_gate: failed as expected (exit 1)
   base_netlist.v: OK
   Verdict: EQUIVALENT (exit 0)   (placed base netlist with both patches, against the RTL)
   Verdict: EQUIVALENT (exit 0)   (logical ECO's netlist of 1.3, against the RTL)
   eco-scan-patch-bad: twice stopped: eco scan patch: the patch is applied already (173 clock gates take SCE from scan_en)
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1

The bench's twelve runs took 88 s in all, against 96 s in ci-6 and the advice of 40 s.
