signoff-7: make signoff from a clean checkout
=============================================

``make signoff`` ran on a clean clone of commit cb6a817 on a newly installed machine, with 8
threads for the layout and the sign-off command. It synthesized the RTL of the freeze (7340a3d),
took it through every stage and the hold ECO to the GDS with seal ring and fill, ran the sign-off
command whole in both modes at the three corners, then the own checks on that layout and on the
run's current files, the scan shift check on its broken chain, the signal-layer check of the
routed DEF, and the hand-off views. It took 59 minutes, of which the sign-off command took 44.

::

   PASS  slack        42 of 42 items passed, 437 s
   PASS  power        5 of 5 items passed, 1071 s
   OPEN  routing      5 of 6 items passed, 1612 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  lvs          25 of 25 items passed, 2281 s
   PASS  drc          3 of 3 items passed, 2303 s
   PASS  mutants      2 of 2 items passed, 2619 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF OPEN dragonet (not signed off): 28 passed; open: routing; not applicable: lock,
   frozen, rebuilt, levels, faults

The rebuild reproduced route-3 and signoff-5. Every figure of the report that runs/signoff.csv
holds agrees to the file's rounding, among them worst setup +1.018 ns (func, slow), worst hold
+0.058 ns (func, fast), 56,286 logic cells, a core of 1,619.5 x 1,621.6 um in a die of 2,490 um
(6,200,100 um2), 58% routed utilization, 67.2 mW and coverage of 97.98% and 97.31%.

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 53.91%, specification 54% +- 1 point
   current_density      pass  worst ratio 0.539 (Metal1 on VSS), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses

The scan shift check failed as expected on a chain with two positions exchanged and on a chain
list with one chain left out, the routed DEF holds every signal segment on Metal1 to Metal5, and the hand-off views were
written. The routing top-layer item was tried again with the installed sign-off command (1.6d)
and fails as before on the bond pads' own TopMetal2 pins, so it stays listed as a fault of the
check, and the design is not signed off. The lock check was not applicable in the clone, which
has no copy of the locked limits beside it. DRC ran the kit's main rules and density, with the
extra rules off as the limits set them for a design of this size.
