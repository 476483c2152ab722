layout-1: the first complete layout of release 1.4, with sign-off trials
========================================================================

``make gds`` at commit 5290fd8 (8 threads) laid out the 1.3 RTL, synthesized afresh, in the
outline of outline-3: core 1,416 um, die 2,200 um, spare groups placed at the clock tree stage.
The flow from the netlist to the GDS took 6.5 minutes. Three runs of the sign-off command, each
with its own folder, judged it before the release run; none is a run of record.

try1 (``--only timing``) failed one item of the clocks check: in the shift mode at the slow corner
the ADC capture registers took scan_clk at 5.523 ns against a mean of 4.007 ns, 1.515 ns apart
where 1.5 ns is allowed. The hold ECO put three delay cells ahead of the video clock mux, a number
set on release 1.1's layout, whose core tree was later. With two cells (commit 1766d48) try2
passed every timing item: 8 of 8.

.. list-table:: Sign-off timing of the layout (try2), worst slack in ns
   :header-rows: 1

   * - Mode
     - Setup slow
     - Setup typical
     - Setup fast
     - Hold slow
     - Hold typical
     - Hold fast
   * - func
     - +0.284
     - +3.071
     - +4.625
     - +0.252
     - +0.136
     - +0.059
   * - shift (scan_en free)
     - +1.307
     - +2.318
     - +2.871
     - +0.252
     - +0.136
     - +0.059

whole1, a whole run on that layout, failed three checks besides the expected ones (the rebuilt
tables were not yet made, and the record held release 1.3's figures):

::

   FAIL  crossings    10 of 11 items passed
           fail unlisted/shift: 8925 crossings with no [[crossing]] entry: rst_n (asynchronous) to u_core.u_video_output.vout_vs (scan_clk).
   FAIL  drc          3 of 4 items passed
           fail rule/GFil.g: 1 of '5.9. GFil.g: Min. global GatPoly density [%]: 15.00.' at (1100.00, 1100.00) in dragonet_chip

The raw reset reaches registers in the shift mode now that scan_en is free there, and is listed
as a crossing of that mode with its reason (signoff/dragonet.toml). The GatPoly density was 14.3%:
the denser core leaves less room for device fill and fewer wide fill cells, whose poly counted
for much of release 1.3's 16.8%. The fill now puts GatPoly and Activ in alternate rows with the
larger squares of GatPoly, and smaller GatPoly squares in the gaps (commit cb9cec9): 15.8%
GatPoly and 35.8% Activ on this layout, with Activ between 33.0% and 43.7% in every 800 um window.
The DRC was not run again on the new fill before the release run.

Every other check of whole1 passed: equiv, rtl, LVS (24 of 24), IR (0.31%), power (39.98 mW),
antenna, frozen against release 1.3's pinout (2 of 2), faults (3 of 3), bench, coverage and
mutants.

.. image:: layout-1.png
   :width: 320

signoff-18, the first ``make signoff`` of release 1.4 in a clean clone (commit 45378a8), built a
final DEF and GDS equal to this build's byte for byte. Its whole sign-off run passed DRC with the
new fill (3 of 3) and LVS (24 of 24), and failed the rebuilt check (0 of 2), because the
committed pad list and I/O budget table were still release 1.3's. The run was stopped there, the
two tables it built were committed (a8159cf), and signoff-19 started from that commit.
