release-2: the release run of release 1.1
=========================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran on the build of signoff-13 (the clean clone of 4c21e52), after ``make signoff`` had ended.
It took 25 minutes and exited 1.

::

   PASS  rebuilt      2 of 2 items passed
   PASS  bench        18 of 18 items passed
         note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        5 of 5 items passed, 515 s
   FAIL  routing      5 of 6 items passed, 673 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um,
         adc_data[0] on TopMetal2 at 105.000 783.000 um, ... and 38 more [open: tool: ...]
   PASS  mutants      2 of 2 items passed, 1198 s
         note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1
   PASS  lvs          25 of 25 items passed, 1481 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 29 passed; failed: routing; not applicable: lock,
   frozen, levels, faults

The only open item is the routing top-layer item, the ``tool:`` row of ``signoff/pending``:
under the release bars a listed item still fails the run, as in release-1. The record check
compared the run's figures with those that signoff-13 wrote into ``runs/signoff.csv`` and found
all 18 equal within their tolerances. The bench's runs took 85 s, over the advice of 40 s (76 s in
signoff-13, 68 s in ci-5 alone, under 40 s in signoff-12).
