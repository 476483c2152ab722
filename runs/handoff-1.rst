handoff-1: hand-off views and reports on the layout of signoff-9
================================================================

``make signoff`` on a clean checkout of f1bac78 rebuilt route-3 (RTL of 7340a3d, flow scripts
unchanged since e156851) and ran the sign-off command whole on it (signoff-9). The hand-off
targets of this record then ran on copies of that build's routed database, DEF, GDS, chain
report and sign-off folder: ``make pad-list``, ``make reports REPORTS_RUN=signoff-9``,
``make handoff`` and ``make handoff-check``. The tables in ``doc/handoff`` are their output.

::

   PASS  slack        42 of 42 items passed, 390 s
   PASS  ir           2 of 2 items passed, 2150 s
   OPEN  routing      5 of 6 items passed, 1799 s
   FAIL  record       16 of 17 items passed, 0 s
         fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_square
   SIGNOFF FAIL dragonet (not signed off): 27 passed; failed: record; open: routing

signoff-9 failed only its record check, because ``runs/signoff.csv`` has no row for the
die_square figure of the outline's goal. That file is not changed here.

Port timing
-----------

The I/O budget table needs the slack of every pad, and the run's own timing keeps only the
worst path of each endpoint: spi_mosi's hold and spi_cs_n's data checks, for example, are hidden
behind other startpoints. The pads are therefore timed in sessions of their own on the run's
parasitics, libraries and DEF, and every figure that the run names for a port is compared with
them. In the router's timer 186 of those figures differed, by up to 19 ps, all optimistic:

::

   FAIL  shift slow_1p08V_125C rst_n max: 42.5767 in the port session, 42.5955 in the run
   FAIL  func slow_1p08V_125C spi_miso max: 17.5327 in the port session, 17.5241 in the run
   FAIL  186 port figures disagree with the sign-off run

The same script in the sign-off command's own timer (openroad) matched all 35,354 of them within
0.5 ps, so the port tables are timed there (tools README).

Hand-off parasitics
-------------------

The old views extracted the typical corner in the router and scaled its capacitance unit by 1.12
and 0.88 for the slow and fast files. Compared net by net with the run's parasitics, the router's
extraction read 6% more capacitance (median over 67,217 nets) and put 1.62 pF on each bond pad
net, which the sign-off extraction leaves without parasitics. Each corner is now its own
extraction in openroad from the routed DEF, with the kit's rules scaled in capacitance for the
slow and fast corner.

.. list-table:: Hand-off SPEF against the sign-off parasitics, net capacitance
   :header-rows: 1

   * - Corner
     - Before, router extraction and scaled unit
     - After, extraction with the corner's rules
   * - slow_1p08V_125C
     - not compared
     - ratio 1.0000 on all 67,217 nets, total 522.69 pF
   * - typ_1p20V_25C
     - median ratio 1.063, 43 bond pad nets of 1.62 pF
     - ratio 1.0000 on all 67,217 nets, total 466.68 pF
   * - fast_1p32V_m40C
     - not compared
     - ratio 1.0000 on all 67,217 nets, total 410.68 pF

Liberty views
-------------

Both modes now have a view at each corner. Timed with ideal clocks in a top of their own, the
first views looked wrong by about the clock insertion delay (outputs 1.9 ns optimistic for setup
and inputs 1.9 ns optimistic for hold at the video port, slow corner). The delay is in clock tree
path arcs on the clock pins, which the timer adds only to a propagated clock. With propagated
clocks every video, SPI and shift-mode group agrees with flat timing within 20 ps, and the groups
that differ are the exceptions that the views leave out (irq, scan_out and rst_n bounds, scan_in
in functional mode); ``doc/handoff/liberty_check.rst`` lists them.

.. list-table:: View minus flat, worst port slack of the group, functional mode, slow corner
   :header-rows: 1

   * - Pins, check
     - Ideal clocks
     - Propagated clocks
   * - adc_data, hold
     - +1.921 ns
     - within 0.02 ns
   * - vout_data, setup
     - +1.916 ns
     - within 0.02 ns
   * - spi_miso, setup
     - +2.452 ns
     - within 0.02 ns
   * - rst_n, setup
     - +2.083 ns
     - +2.093 ns

Read-back: the abstract reads as 2,490 x 2,490 um with 43 signal pins, 4 supply pins and 64
TopMetal2 pin shapes, and both netlists link with 64 pad cells, 7 SRAMs and 43 ports (66,993
instances without physical cells, 151,825 with them).

Tables
------

The pad list holds 64 pads, and the pad ring check passes with it on the GDS. On the copy with
two nets exchanged, a centre moved and a cell changed it fails with ``FAIL  4 mismatches``. The
I/O budget table has 86 rows, 74 of them with a budget, all met. The smallest margins are in
shift mode: setup +2.241 ns at spi_cs_n (slow) and hold +0.183 ns at scan_in[1] (fast). The table
built from the timing run ahead of the whole run equals the one built from the whole run. With
spi_mosi's hold taken out of the port table the generator fails
(``FAIL  spi_mosi func slow corner: no hold slack``). The IR report gives 0.556% on VDD and
0.549% on VSS, 67.235 mW, and a current density of 0.539 of the limit at worst (Metal1, VSS).

Not run or not checked
----------------------

* The new ``make signoff`` sequence was not run end to end. Its parts ran on their own, the
  sign-off command only with ``--only slack`` and ``--only rebuilt``.
* The rebuilt check passed for both tables in ``--only rebuilt``. A whole run has not yet judged
  them.
* The Liberty views at the typical corner are not compared, because no flat port table is made
  at that corner.
* Whether the platform's RC script changed the via resistances of the old hand-off extraction was
  not traced. The new extraction reads the technology LEF in a session without that script.
