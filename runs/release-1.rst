release-1: the sign-off command's release run on the release candidate
======================================================================

``signoff run signoff/dragonet.toml --release -j 12 -D build=build --out build/signoff/release``
ran in the clean clone of commit b5c383e on the build that signoff-12 made (the same GDS, DEF,
netlists, reports and bench), after ``make signoff`` had ended, with 12 threads, into a folder
of its own. It took 28 minutes (1,693 s) and exited 1.

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 77 s
         note: the runs took 44 s in all; over 40 s makes gatesim and mutants slow
   PASS  slack        42 of 42 items passed, 182 s
   PASS  clocks       16 of 16 items passed, 312 s
   PASS  exceptions   3 of 3 items passed, 313 s
   FAIL  routing      5 of 6 items passed, 606 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um,
         adc_data[0] on TopMetal2 at 105.000 783.000 um, ... and 38 more [open: tool: 43 nets are
         counted above Metal5 at the bond pads, ...]
   PASS  power        5 of 5 items passed, 687 s
   PASS  ir           2 of 2 items passed, 821 s
   PASS  mutants      2 of 2 items passed, 1126 s
   PASS  drc          3 of 3 items passed, 1200 s
         note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          25 of 25 items passed, 1686 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL dragonet (not signed off): 29 passed; failed: routing; not applicable: lock,
   frozen, levels, faults

The verdict is SIGNOFF FAIL, and the one open item is dragonet:routing:top_layer, the row of
``signoff/pending`` whose reason starts with 'tool:'; under the release bars an open item fails
the run. Every other group passed, as in signoff-12: design, size, placement, structure, bench,
antenna, grid, crossings, macros, equiv, parasitics, electrical, corners, slack, coverage,
clocks, sdc, exceptions, constrained, power, gatesim, ir, mutants, rtl, drc, lvs, goals, record
and rebuilt. Lock is not applicable in a clone, which holds no lock to compare.

The top-layer item, tried again here with the installed command (1.6d), printed the same 43 nets
as in signoff-12; the five points that it names are the bond pad centres of those pads in the
pad list. The signal-layer check of signoff-12 on the same DEF found every signal segment on
Metal1 to Metal5.

The worst slack by mode and corner, and every recorded figure, equal signoff-12's: setup func
slow +0.834, typical +3.347, fast +4.700 ns; hold func +0.235, +0.127, +0.057 ns; setup shift
+3.683, +3.757, +3.748 ns; hold shift +0.251, +0.087, +0.031 ns; 65.66 mW, IR drop 0.53%.
