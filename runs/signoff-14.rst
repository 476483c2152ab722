signoff-14: make signoff of the first release 1.2 candidate
===========================================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-14 SIGNOFF_RECORD=--record``
ran on a clean clone of commit 70ed46f with an empty build folder. It built release 1.1's layout
from the base netlist, passed the base digests (``base_netlist.v: OK``, ``base.def: OK``), ran
the function ECO with 61 spare groups, the patch's bad inputs, the sign-off command, the own
checks, the routed netlist's equivalence against the RTL and against the logical ECO (both
EQUIVALENT), the hand-off and the reports. ``make signoff`` exited 2 after 37 minutes, on two
items:

::

   FAIL  rebuilt      1 of 2 items passed, 0 s
         fail doc/handoff/io_budgets.rst: differs from build/reports/io_budgets.rst
   SIGNOFF FAIL dragonet (not signed off): 28 passed; failed: rebuilt; open: routing; not applicable: lock, levels, faults, record
   FAIL  no file build/flow/base.gds

The last line named the clone's build folder by its absolute path. It is shown relative to the
project's root here, and nothing else in it is changed.

The I/O budget table of the ECO layout differs from 1.1's by 1 ps in eight figures (rst_n,
spi_cs_n, vout_data[5], scan_out[0] and [2], adc_clamp, adc_data[7] and [8]), since the router
rerouted neighbouring nets around the new cells; the committed table is now the one this run
generated. The ECO report found no base GDS: ``make gds`` named the base's DEF and GDS before
their variables were set, so they expanded to nothing. Both were fixed in fa358e3, and signoff-15
repeated the run. Every other check passed, with the figures that signoff-15 records; the ECO
stage's DEF equalled a working-tree build's byte for byte.
