scan-en-delay-1: a scan_en delay from spare cells on release 1.2's layout
===========================================================================

Run scan-timing-1 found scan_en missing hold at most scan flops, by up to 3.295 ns at the slow
corner and 1.380 ns at the fast corner, because scan_clk reaches the flops through about 4 ns of
tree and scan_en reaches many of them sooner. The patch ``flow/scan_en_delay.tcl`` (commit
1570ea4) puts a chain of spare cells between the pad's net ``_000548_`` and the tree's root
``rebuffer2731``, and moves the SCE of the falling-edge MISO register onto the pad's net ahead of
the chain, where its half-period setup has room. Each group gives its buffer, its mux2 (S and A1
low) and two pairs of inverters (the two inv_1, and the nor2 and a21oi with their other inputs
low), six cells that keep the polarity. The number of groups was chosen on development layouts
that were not committed.

Each layout is release 1.2's routed database (``6_final.odb`` of the eco variant, a copy of
signoff-15's build) with the patch sourced between the router's incremental global route start
and end, the wires of the listed nets destroyed, and detailed routing of what changed. The
netlist was written from the database without fill and antenna cells, as the flow's final
netlist is. Parasitics came from the sign-off command's parasitics check on the DEF
(``signoff run signoff/dragonet.toml --only parasitics -j 4 -D build=FOLDER``), and scan_en was
timed by ``make scan-en-timing`` with ``SCAN_EN_NETLIST``, ``SCAN_EN_DEF`` and
``SCAN_EN_PARASITICS`` set to them. The chain delay is the early arrival at the worst flop's SCE
less that at the chain's first input, with the shift mode's 5% derates.

Patch
-----

At 7 groups the patch printed:

::

   scan_en delay: pad pad_scan_en drives _000548_
   scan_en delay: tree root rebuffer2731/A, 2 loads on the pad's net
   scan_en delay: 1 of 9028 scan flops clocked on the falling edge: {u_core.u_spi_port.miso_reg$_DFF_NN0_}
   scan_en delay: 7 groups, 1941.4 um from the pad through the groups to the root
   scan_en delay: 42 cells, 28 of them inverting
   scan_en delay: u_core.u_spi_port.miso_reg$_DFF_NN0_/SCE from net1389 to _000548_
   scan_en delay: rebuffer2731/A from _000548_ to scan_en_delay_42
   scan_en delay: 87 connections changed

The groups are spare_0_7, spare_1_7, spare_1_6, spare_2_6, spare_2_5, spare_1_5 and spare_1_4, in
the chain's order. The listed nets are the 42 new ones, ``_000548_``, ``net1389`` (the MISO
register's former SCE net) and the 14 tie nets that lost inputs, 58 in all. Detailed routing
ended with no violation, the antenna check found none, and the DEF holds the same 146,850
components as release 1.2's, none moved, turned or changed. The router also rerouted five
neighbouring nets whose pins did not change (``_037276_``, ``net10585``, ``net12346``, ``net2393``
and ``net5175``).

Results
-------

.. list-table:: scan_en at the 9,028 scan flops (ns)
   :header-rows: 1

   * - Groups
     - Cells
     - Chain delay slow, fast
     - Hold slow, fast
     - Setup slow, fast (MISO register)
     - Setup slow, other flops
   * - none (scan-timing-1)
     - 0
     - -
     - -3.295, -1.380
     - +3.782, +3.939
     - -
   * - 5
     - 30
     - 3.50, 1.34
     - +0.406, -0.003
     - +6.249, +4.856
     - +22.177
   * - 6
     - 36
     - 4.21, 1.60
     - +1.140, +0.267
     - +6.248, +4.856
     - +21.349
   * - 7
     - 42
     - 4.79, 1.82
     - +1.714, +0.483
     - +6.247, +4.855
     - +20.675
   * - 8
     - 48
     - 5.49, 2.09
     - +2.374, +0.738
     - +6.239, +4.852
     - +19.956

The worst hold pin stays the flop that took SCE from the pad's net
(``u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_``), now on the chain's output. The
fast corner decides the count: 6 groups leave 0.267 ns there, below the 0.3 ns wanted, and 7
give 0.483 ns, with 1.714 ns at the slow corner and no pin below zero at either corner. The
patch's default is therefore 7 groups. The MISO register's setup rose from 3.782 ns to 6.247 ns,
because it left the tree. The latest chain output (max, slow) is 5.47 ns after its input.

At 7 groups, the worst slew on the 43 nets of the chain and the pad is 0.508 ns at
``pad_scan_en/p2c`` (slow corner, limit 1.2 ns), whose net now runs to the MISO register at
(1519, 1346) um. Among the spare cells' pins the worst slew is 0.389 ns at ``rebuffer2731/A``
(limit 2.507 ns), and the largest load is 0.060 pF on ``spare_1_4_mux2_0/X`` (limit 0.3 pF).
``report_check_types -max_slew -max_capacitance`` over the whole design lists only the output
pads' own limits against the 10 pF board load, which the sign-off configuration takes from the
pads' tables. The capture cycle (``make capture-timing``) gave the figures of scan-timing-1 to
the picosecond: setup +2.736 ns (slow) and +3.402 ns (fast) at the MISO register's reset, hold
+0.242 ns (slow) and +0.069 ns (fast), every endpoint met.

Each layout took about 4 s to patch and route on 4 threads, 2 s for the netlist, 113 to 138 s
for the parasitics on 4 threads, 24 to 32 s for ``make scan-en-timing`` and 32 s for ``make
capture-timing``.

``make scan-en-delay-bad`` runs the patch on release 1.2's database four times with a fault and
once as it is. It refused a buffer input on the pad's net, a second falling-edge scan flop (the
worst hold flop clocked from the MISO register's clock net), the tree's root taken off the pad's
net, and 62 groups asked for where 61 serve.

Not covered
-----------

The clock gates still take SCE from test_mode in release 1.2, so ``make scan-en-timing`` failed
on that class as in scan-timing-1, and no gate was timed behind the chain. The ECO stage moves
them to leaf nets of the tree, which its own extraction must decide. On the stand-in of
scan-timing-1 the gates missed hold by 0.606 ns more than the flops at the slow corner and by
0.272 ns more at the fast corner. If that difference held behind the chain, 7 groups would leave
the gates about 0.21 ns at the fast corner, and 8 groups about 0.47 ns. The check of the chain's
polarity was not seen to fail, because each group gives its inverters in pairs and no layout
fault can make the chain invert. The typical corner was not timed. The development layouts had
no GDS, DRC deck, LVS or sign-off run beyond the parasitics, and only the router's own rule and
antenna checks.
