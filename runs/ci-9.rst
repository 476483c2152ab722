ci-9: the CI target on a clean clone of release 1.5's code
==========================================================

``.ci/run`` ran on a clean clone of 540f6c2 (the release code of 99d4e8b with documents and run
records after it; ``git diff 540f6c2 99d4e8b`` of the code folders is empty) with an empty HOME and
``SIGNOFF_THREADS=4 PNR_THREADS=4``, which installs its packages with apt and calls ``make ci``.
It ran beside signoff-21 and release-6 and exited 0 after 28 minutes.

::

   PASS  bench        18 of 18 items passed, 276 s
   PASS  coverage     3 of 3 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 1445 s
   104 checks, 0 failed
   scan chain 0: 2257 registers, scan_out gated by test_mode
   equivalence check in build/equiv/placed: exit 0, wall 11.8 s of budget 540 s (2.2%), the hints decided every point
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1

The function checks of the sign-off command (lock N/A in a clone outside the working folder,
design, the twelve bench runs with the drift runs, mutants, coverage), the locked bench's twelve
runs, the own checks' self-tests, synthesis, the cell count, the placement from synthesis with
the scan_out gates in the stitch (SCAN_OUT_GATE on), the floorplan check and its bad inputs
(among them a gate setting that does not match the placement), the placed equivalence, the
patch's bad inputs, the early run, and the routed layout with the test enable count and the scan
capture check all passed. CI's layout is the one from synthesis with the gates, not the release
layout, which is release 1.4's with the ECO.
