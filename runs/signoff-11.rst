signoff-11: make signoff from a clean checkout of the final design
==================================================================

``make signoff SIGNOFF_RECORD=--record REPORTS_RUN=signoff-11`` ran on a clean clone of commit
1577a7d, with 8 threads for the layout and 12 for the sign-off command. It synthesized the final
RTL, built route-4 again with the hold ECO of signoff-10's fix, built the pad list and the I/O
budgets after a slack check, ran the sign-off command whole in both modes at the three corners
and wrote its figures into runs/signoff.csv (the first whole run on this layout, so the record
is written, not compared), then the own checks, the scan shift check on its broken chains, the
exception listing and check, the signal-layer check, the hand-off views and the reports. The
sign-off command took 35 minutes.

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 151 s
   PASS  slack        42 of 42 items passed, 263 s
   PASS  clocks       16 of 16 items passed, 476 s
   PASS  exceptions   3 of 3 items passed, 476 s
   PASS  power        5 of 5 items passed, 1240 s
   OPEN  routing      5 of 6 items passed, 1349 s
         fail top_layer 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  ir           2 of 2 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1741 s
         note: survivor 14 (all): rtl/async_fifo.sv:75: bit 0 of 'wr_gray ^ rd_gray_in_wr' inverted ...
         note: survivor 103 (control): rtl/history_sequencer.sv:296: '!(|hist_pipe)' stuck at 1 ...
   PASS  lvs          25 of 25 items passed, 2042 s
   PASS  drc          3 of 3 items passed, 2091 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF OPEN dragonet (not signed off): 28 passed; open: routing; not applicable: lock,
   frozen, levels, faults, record

.. list-table:: Worst slack by mode and corner (ns, extracted parasitics)
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.834
     - +3.347
     - +4.700
     - +0.235
     - +0.127
     - +0.057
   * - shift
     - +3.683
     - +3.757
     - +3.748
     - +0.251
     - +0.087
     - +0.031

The port skew of scan_clk in the shift mode, which failed signoff-10 at 1.669 ns, is 1.280 ns
against 1.5 after the ECO's delay ahead of the SPI clock tree. Other figures: 57,056 logic cells,
58.5% routed utilization, 65.7 mW on the workload, IR drop 0.53% on both rails, DRC clean on the
kit's 591 rules and density (extra rules off, as the limits set them for this size), LVS 25 of 25,
mutants 29 of 30 and 19 of 20, coverage 98.55% of lines and 97.90% of branches, latency 43 and
10.0 core cycles per sample in the bench. The rebuilt check found the committed pad list and I/O
budgets equal to the ones built in the run. The routing top-layer item was tried again with the
installed command (1.6d) and fails as before on the bond pads' own TopMetal2 pins.

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 54.38%, specification's ceiling 57%
   current_density      pass  worst ratio 0.824 (Via4 on VDD), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad list in position too
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses

The scan shift check failed as expected on its broken chains. The project's exception check
stopped with a Python error in this run: the class of asynchronous outputs, added for irq, was
passed to the classifier in the place of the crossing list. The fix is the next commit. Run
again by hand on this run's listing, the check passed and the blanket false path was caught:

::

   sign-off report: 20 exceptions, 35328 excepted endpoints of 54454 timed; listing: 20 exceptions, 35320 endpoints
   pass  20 exceptions in 2 modes cover 35320 endpoints, each a listed crossing, the raw reset or a test pin
   outside  func line 79: 17607 endpoints  set_false_path -from [get_clocks core_clk] -to [get_clocks core_clk]

So ``make signoff`` at 1577a7d ended with a failure from that own check, while the sign-off
command's verdict is SIGNOFF OPEN with only the listed tool item open. The release run of the
sign-off command (``--release``) was not made on this layout.
