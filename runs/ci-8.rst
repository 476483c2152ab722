ci-8: the CI target on a clean clone of release 1.4's code
==========================================================

``make ci PYTHON=/usr/bin/python3 SIGNOFF_THREADS=4 PNR_THREADS=4`` ran on a clean clone of
5146275 with an empty HOME, the same variables as ``.ci/run`` and its packages already installed
(``.ci/run`` itself installs them with apt first). The commit follows the release commit a8159cf
with documents and run records only. It ran at 4 threads
beside signoff-19 and exited 0 after 23 minutes.

::

   104 checks, 0 failed
   equivalence check in build/equiv/placed: exit 0, wall 13.4 s of budget 540 s (2.5%), the hints decided every point
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1

The function checks of the sign-off command (lock N/A in a clone outside the working folder,
design, bench, mutants, coverage), the own checks' self-tests, synthesis, the cell count, the
placement with the floorplan check and its bad inputs, the patch's bad inputs, the early run on
the placed design, and the routed layout with the test enable count and the scan capture check
all passed. The layout at 4 threads is not the release's (8 threads); the checks do not depend
on it.
