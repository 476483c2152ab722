signoff-20: make signoff of 1e7b33a, before the bench moved into files of its own
==================================================================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=6 REPORTS_RUN=signoff-20 SIGNOFF_RECORD=--record``
ran on a clean clone of 1e7b33a, where the testbench of release 1.5 still stood in the files of
release 1.4's bench. It exited 0 after 58 minutes with SIGNOFF OPEN, 30 passed, only the routing
top-layer item open, rebuilt 2 of 2 and frozen 11 of 11, and its final DEF and GDS are those of
signoff-21 (5416efa4..., 0850167a...)::

   PASS  frozen       11 of 11 items passed, 271 s
   PASS  power        5 of 5 items passed, 801 s
   PASS  mutants      2 of 2 items passed, 1497 s
   SIGNOFF OPEN dragonet (not signed off): 30 passed; open: routing; not applicable: lock, levels, record

The lock check is not applicable in that clone. In the working tree the same commit failed it::

   FAIL  lock         2 of 3 items passed, 0 s
           fail files: 3 of 32 locked files are missing or changed: tb/dragonet_tb.sv, tb/output_checker.sv, tb/spi_host.sv

A pending row for it is refused (``the lock can't be left open``), so the bench moved into files
of its own (``dragonet_chip_tb``, ``video_output_checker``, ``spi_frame_host``) and the locked files
went back to their locked content (bdf9fa0). signoff-21 is the run of the release.

.. image:: signoff-21.png
   :width: 200
   :alt: the die with the seven SRAMs and the 47 spare groups
