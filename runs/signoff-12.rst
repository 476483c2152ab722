signoff-12: make signoff from a clean clone of the release candidate
====================================================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-12`` ran on a clean clone of
commit b5c383e, with build/ a new, empty folder, 8 threads for the layout and 12 for the sign-off
command, and without ``--record``, so that the command's record check compared the run with
runs/signoff.csv as signoff-11 wrote it. It synthesized the RTL, built the layout to the GDS
(route-4 with the hold ECO), made the pad list, ran the slack check and the I/O budgets from it,
ran the sign-off command whole in both modes at the three corners, then the own checks, the scan
shift check on its broken chains, the exception listing and check with its bad input, the signal
layer check, the hand-off views, the reports, the read-back of the views and the bad inputs of
the pad list and the budget generator. ``make signoff`` exited 0 after 45 minutes
(2,692 s); the whole sign-off run took 27.5 minutes.

What changed since signoff-11
-----------------------------

Nothing that builds the layout changed between 1577a7d (signoff-11) and b5c383e:

::

   $ git diff --stat 1577a7d b5c383e -- rtl constraints flow tools signoff design.json Makefile scripts model tb tests .ci
    scripts/exception_table.py | 2 +-
    signoff/pending            | 2 +-
    2 files changed, 2 insertions(+), 2 deletions(-)

The first is the exception check's fix (da4ccf4: the arguments of the classifier in the order of
its definition), which reads the routed netlist's exception listing and builds nothing. The
second is the reason text of the pending row, which names the runs it was tried in. Every other
changed file is a document, a run record or a committed report table; the I/O budget table's
two label lines were changed to name this run (b5c383e), since the rebuilt check compares the
table built in the run with the committed one.

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  bench        18 of 18 items passed, 54 s
   PASS  slack        42 of 42 items passed, 141 s
   PASS  clocks       16 of 16 items passed, 297 s
   PASS  exceptions   3 of 3 items passed, 298 s
   PASS  power        5 of 5 items passed, 574 s
   OPEN  routing      5 of 6 items passed, 661 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  ir           2 of 2 items passed, 708 s
   PASS  mutants      2 of 2 items passed, 1058 s
         note: survivor 14 (all): rtl/async_fifo.sv:75: bit 0 of 'wr_gray ^ rd_gray_in_wr' inverted ...
         note: survivor 103 (control): rtl/history_sequencer.sv:296: '!(|hist_pipe)' stuck at 1 ...
   PASS  drc          3 of 3 items passed, 1164 s
   PASS  lvs          25 of 25 items passed, 1644 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF OPEN dragonet (not signed off): 29 passed; open: routing; not applicable: lock,
   frozen, levels, faults

The other groups (design, size, structure, placement, crossings, grid, antenna, equiv,
parasitics, electrical, corners, coverage, sdc, constrained, macros, gatesim, rtl) passed as
well. Lock is not applicable in a clone, which holds no lock to compare. The record check, which
signoff-11 could not run since it wrote the record, passed 18 of 18: each of the 16 recorded
figures equals signoff-11's to the precision of runs/signoff.csv (the check allows 2%), and no
figure is missing from either side.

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

Every figure that signoff-11 recorded or stated is the same here: 57,056 logic cells with 9,028
registers (59,751 cells in the synthesized netlist), 58.5% routed utilization, 65.66 mW on the
workload, IR drop 0.53% (6.4 mV), port skew of scan_clk in the shift mode 1.280 ns against 1.5,
DRC clean on the kit's main rules and density (extra rules off, as the limits set them for this
size), LVS 25 of 25, mutants 29 of 30 and 19 of 20, coverage 98.55% of lines and 97.90% of
branches, latency 43 and 10.0 core cycles per sample. The run measured 3,421,073 um of wire
(3.42107e+06 in the record) and 520,525 vias. The bench gave no note on its time, so its runs
took under the advised 40 s in all. The routed picture drawn from this run's DEF by
flow/picture.py at 640 pixels is byte for byte the one of route-4:

.. image:: routed.png
   :width: 320
   :alt: routed chip of signoff-12, 2,490 um square

The routing top-layer item was tried again with the installed command (1.6d) and printed, as in
signoff-11, "43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, adc_data[0] on
TopMetal2 at 105.000 783.000 um, ... and 38 more". The five points that it names are the bond pad
centres of those pads in the pad list, and 43 is the number of signal pads. The signal-layer check
found every signal segment of the routed DEF on Metal1 to Metal5.

Own checks
----------

::

   reset_state_rtl      pass  1500 core_clk cycles checked, 0 with an unknown output pad
   reset_state_netlist  pass  1500 core_clk cycles checked, 0 with an unknown output pad
   utilization          pass  utilization 54.38%, specification's ceiling 57%
   current_density      pass  worst ratio 0.824 (Via4 on VDD), every layer of every rail within the technology LEF's limit
   pad_ring             pass  64 pads match the pad list in cell, side, order and label, and the generated pad list in position too
   scan_shift           pass  4 chains shifted, 16385 bits checked, 0 misses
   scan_shift: failed as expected (exit 1)
   scan_shift_unknown: failed as expected (exit 1)
   pass  20 exceptions in 2 modes cover 35320 endpoints, each a listed crossing, the raw reset or a test pin
   exceptions: failed as expected (exit 1)
   every signal segment lies on Metal1 to Metal5
   pass  every corner's SPEF equals the sign-off run's within 0.5%
   pad_list: failed as expected (exit 1)
   io_budgets: failed as expected (exit 1)

The exception check passed on this run's listing and failed on its blanket false path, so the
fault that stopped it in signoff-11 is gone from a clean build. The I/O budget generator
compared 35,776 figures of the run and found no budget missed.

Hand-off views and reports
--------------------------

The views were written and read back: the abstract as 2,490 x 2,490 um with 43 signal pins,
4 supply pins and 64 TopMetal2 pin shapes, the netlist with 69,546 instances and the physical
netlist with 153,932, each with the 64 pad cells, the seven SRAMs and the 43 ports. The reports
built in the run (pad list, I/O budgets, timing excerpts, IR and EM report with its drop map,
Liberty comparison) equal the committed tables of signoff-11 but for the run's name and commit,
and the drop map is byte for byte the committed one, so the tables in doc/handoff stand as
signoff-11 made them; only the I/O budget table names signoff-12, for the rebuilt check.
