ci-11: the CI target on a clean clone of release 1.7
====================================================

``.ci/run`` ran on a clean clone of f054d26 with an empty HOME and
``SIGNOFF_THREADS=4 PNR_THREADS=4``, which installs its packages with apt and calls ``make ci``.
It ran beside signoff-23 and exited 0 after 25.9 minutes.

::

   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        18 of 18 items passed, 306 s
           note: the runs took 110 s in all; over 40 s makes gatesim and mutants slow
   PASS  coverage     3 of 3 items passed, 312 s
   PASS  mutants      2 of 2 items passed, 1339 s
           note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1 in 'bit_count == LAST_TURNAROUND_BIT', in the logic of u_core.u_spi_port.data_shift (Yosys's $eq, pin A, bit 0 of 6)
   104 checks, 0 failed
   pad straps: 18 via arrays over pads removed
   scan chain 0: 2257 registers, scan_out gated by test_mode
   equivalence check in build/equiv/placed: exit 0, wall 9.2 s of budget 540 s (1.7%), the hints decided every point
   eco-patch-bad: twice stopped: eco patch: the patch is applied already (eco_upd_offer_select or eco_upd_offer exists)
   pass  173 of 173 clock gates take their test enable from scan_en
   SCAN CAPTURE PASS: 344 of 346 gate enable faults observed, 2 listed as redundant, 131072 patterns, seed 1

The lock check is not applicable in a clone outside the working tree. The function checks of
the sign-off command, the locked bench's twelve runs, the own checks' self-tests, synthesis, the
cell count, the placement from synthesis of the present RTL, the floorplan check and its three
bad inputs, the placed equivalence, the patches of releases 1.2 and 1.6 on release 1.4's
synthesized netlist with the bad inputs of the 1.2 patch, the early run, and the routed layout
with the test enable count and the scan capture check all passed. CI's floorplan is the first
layout from synthesis whose pad straps leave out the via arrays over the pads: the grid
generator's log of the pad straps shows 18 removed, as the rule ECO removed from release 1.6's
layout, and both supply nets in one piece. CI makes no GDS, so no DRC runs on its layout.
