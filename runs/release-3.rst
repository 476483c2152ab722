release-3: the release run of release 1.2
=========================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran on the build of signoff-15 (the clean clone of fa358e3), after ``make signoff`` had ended.
It took 21 minutes and exited 1.

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 101 s
         note: the runs took 85 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 122 s
   PASS  frozen       6 of 6 items passed, 209 s
   PASS  power        5 of 5 items passed, 462 s
   FAIL  routing      5 of 6 items passed, 571 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um,
         adc_data[0] on TopMetal2 at 105.000 783.000 um, ... and 38 more [open: tool: ...]
   PASS  drc          3 of 3 items passed, 988 s
   PASS  mutants      2 of 2 items passed, 1122 s
         note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1
         note: survivor 107 (control): rtl/history_sequencer.sv:306: '!(|hist_pipe)' stuck at 1
   PASS  lvs          25 of 25 items passed, 1258 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 30 passed; failed: routing; not applicable: lock,
   levels, faults

The only open item is the routing top-layer item, the ``tool:`` row of ``signoff/pending``,
which fails the run under the release bars as in release-1 and release-2. The frozen check
passed under the release bars too (no cell of the base moved, removed or resized). The record
check compared the run's figures with those that signoff-15 wrote into ``runs/signoff.csv`` and
found all 18 equal within their tolerances. The bench's runs took 85 s, over the advice of 40 s.
