release-4: the release run of release 1.3
=========================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran on the build of signoff-16 (the clean clone of 837e40b), after ``make signoff`` had ended.
It took 28 minutes and exited 1.

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 95 s
         note: the runs took 78 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 147 s
   PASS  frozen       11 of 11 items passed, 235 s
   PASS  power        5 of 5 items passed, 706 s
   FAIL  routing      5 of 6 items passed, 707 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um,
         adc_data[0] on TopMetal2 at 105.000 783.000 um, ... and 38 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  mutants      2 of 2 items passed, 1210 s
         note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1
         note: survivor 107 (control): rtl/history_sequencer.sv:306: '!(|hist_pipe)' stuck at 1
   PASS  lvs          25 of 25 items passed, 1459 s
   PASS  faults       3 of 3 items passed, 198 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 31 passed; failed: routing; not applicable: lock, levels

The only open item is the routing top-layer item, the ``tool:`` row of ``signoff/pending``,
which fails the run under the release bars as in release-1 to release-3. The frozen check passed
under the release bars with the base layers kept (no cell of release 1.2 added, moved, removed or
resized, TopMetal1 and TopMetal2 held). The faults check caught all three planted faults again.
The record check compared the run's figures with those that signoff-16 wrote into
``runs/signoff.csv`` and found all 18 equal within their tolerances. The bench's runs took 78 s,
over the advice of 40 s.
