equiv-routed-1: the routed equivalence check decided by its hints
==================================================================

``make equiv-routed-rtl`` proves release 1.3's routed netlist (``build/equiv/routed.v``, written
from the final database of the test enable ECO) equal to the 1.3 RTL, with the synthesis stages of
that RTL as hints, 8 threads and a wall budget of 540 s. In signoff-16 it passed in 73 s (292 s of
CPU), but its report showed that the hints had left the 173 clock gates undecided (the excerpt is
in Tools, Test enable ECO), so the verdict came from the checker's search with free registers. A
``make signoff`` of the same commit on a second machine of the same kind ended this check twice
with no answer (exit 2) after 537 s of wall time and 2,571 s of CPU, with 18,029 compare points
not decided. The release's verdict thus depended on the machine.

This run looked for the cause on a copy of signoff-16's build and fixed the job with the scripts
of commit 888ba35. Every check ran with 8 threads unless a row says otherwise, one at a time,
while other projects' sign-off runs shared the 15 cores of the machine for part of the time.

Cause
-----

The routed netlist is release 1.1's synthesis with the patches of 1.2 and 1.3, laid out. Its clock
gates take SCE from the scan_en tree behind the root delay of 42 spare cells. The pads are boxes
compared at their pins, so the job passes the scan_en pad by in the reference and in the netlist
(``pad_scan_en/pad/p2c``), and the constant scan_en=0 reaches every SCE on both sides. The hints
are the stages of the 1.3 RTL's synthesis, and there the pad is still in place. In all 21 stages
the SCE of every gate is the output net of ``pad_scan_en`` (``_8_[205]`` in the last one), which
the checker takes as a free input. No stage therefore agrees with the two ends at the 173 gates.
The hints left exactly those points open, and the checker fell back to its search with free
registers over every compare point. That search decided the job in signoff-16, but its time depends
on the machine and its load. Here a budget of 45 s gave the second machine's verdict word for word
(18,029 points not decided, after 41 s), two threads took 130 s, and with the machine loaded by
other runs (load average about 22) the job took 118 s.

The other suspects were ruled out. With only the pad passed by in the stages, the hints decided
every point, through the same spare cells and tie cells, the same scan pad handling and the same
patched 1.1 netlist. The routed netlist against the logical ECO's netlist, whose gates sit behind
the same chain, was decided in 5 s without hints. The checks of the synthesized netlist and of
the logical ECO, which keep the pad in both designs as the stages do, were decided by their hints
in 19 s each.

Fix
---

The job writer takes ``--hints-bypass`` and puts a copy of each stage, with the named pad passed
by, into the job's input folder. The placed and routed jobs against the RTL pass the scan_en pad by
in the hints as in the reference. The claim is unchanged: the same verdict line (mode replace,
registers free, scan_en=0 and test_mode=0, 50 boxes compared at their pins), the same 1,848 compare
points (16 outputs, 1,313 box pins and 519 sequential inputs), and the checker's certificate
accepted. The hints only guide the search.

Each job now prints its wall time beside its budget, read from the checker's report, with the
outcome of its hints. A report without the wall time or the budget, or with another exit than the
run's, counts as no answer (exit 2). The second line below came from a copy of the report with the
wall time taken out:

::

   equivalence check in build/equiv/routed: exit 0, wall 17.8 s of budget 540 s (3.3%), the hints decided every point
   equivalence check in build/equiv/trial/no_wall: exit 0, but no wall time in report.json

``make equiv-routed-bad`` changes the first gate of the routed netlist that drives a memory or pad
input, and ``make signoff`` now runs it:

::

   _040909_: sg13g2_and2_1 changed to sg13g2_or2_1 in build/equiv/routed_bad.v
   equivalence check in build/equiv/routed_bad: exit 1, wall 70.5 s of budget 540 s (13.0%), the hints left 37851 points undecided

The check reported the difference at the write enable ``A_WEN`` of the first history bank's SRAM
(``u_core.u_canceller.u_history.hist_bank0.macro``) and named ``_040909_`` as the cell that would
mend it.

Results
-------

.. list-table:: Equivalence jobs before and after the fix, 540 s budget
   :header-rows: 1

   * - Job
     - Setting
     - Before
     - After
   * - routed against the RTL
     - signoff-16
     - equivalent, 73.2 s (292.8 s CPU, 1.72 GB), hints open at 173 points
     - not run
   * - routed against the RTL
     - 8 threads
     - equivalent, 69.5 s (285.5 s CPU), hints open at 173 points
     - equivalent, 14.3 s (38.4 s CPU, 1.45 GB), hints served; 16.7 to 20.4 s in four more runs
       under load
   * - routed against the RTL
     - 8 threads, load average about 22
     - equivalent, 118.0 s
     - equivalent, 19.5 s
   * - routed against the RTL
     - 2 threads
     - equivalent, 130.0 s
     - equivalent, 18.9 s
   * - routed against the RTL
     - 1 thread
     - not run
     - equivalent, 29.0 s
   * - routed against the RTL
     - 8 threads, budget 45 s
     - no answer (exit 2) after 41.5 s, 18,029 points not decided
     - equivalent, 12.6 s
   * - routed against the RTL
     - no hints
     - equivalent, 31.3 s
     - not a setting of the job
   * - placed against the RTL (``make equiv``)
     - 8 threads
     - equivalent, 72.8 s, hints open at 173 points
     - equivalent, 12.2 s, hints served
   * - routed against the logical ECO
     - no hints, job unchanged
     - equivalent, 5.0 s (signoff-16)
     - equivalent, 5.1 s
   * - synthesized netlist, logical ECO, against the RTL
     - jobs unchanged
     - not run
     - equivalent, 19.2 s and 19.3 s, hints served
   * - routed with one box gate changed (``make equiv-routed-bad``)
     - new target
     - not run
     - not equivalent (exit 1), 66.8 s and 70.5 s
   * - placed with one box gate changed, 1.2's logical ECO
     - bad inputs
     - not run
     - not equivalent (exit 1), 70.8 s and 76.3 s

The deep bad input (the first NAND changed) of the routed netlist is a listed miss. With the same
inputs, one run found the difference in 148 s and another gave no answer after 475 s, so
``make equiv-routed-bad-deep`` stays out of ``make signoff``. The placed deep case found its
difference in 112 s, and in 146 s with the hints as they were before.

Not run
-------

The whole ``make signoff`` and CI were not run, nor ``make equiv-releases`` and its bad input,
whose result line now also comes from the report. The second machine was not available, so the
fix is not shown there. The slow path was reproduced here by a smaller budget, fewer threads and
a loaded machine only. No trial took the spare chain out of the netlist on its own. The result line
shows whether the hints served, but does not fail a pass that the search made without them, so a
later netlist on which the hints stop serving passes on the search alone, as before. Every job
folder now holds a copy of the 21 stages (56 MB).

The same fault can be expected in ``make equiv-releases``, whose jobs pass the reset, clock and
test_mode pads by in both designs but give release 1.1's stages as hints unchanged. It was not run
here, and its jobs were left as they were.
