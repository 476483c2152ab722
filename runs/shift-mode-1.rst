shift-mode-1: scan_en and the capture cycle in the shift mode of sign-off
=========================================================================

Up to release 1.3 both sign-off modes held scan_en constant, so the shift mode met scan_en's pad
budget (0 to 20 ns on scan_clk, against the pin) with no path to judge, and the capture cycle was
timed only by the project's own analyses (``make scan-en-timing``, ``make capture-timing``). From
commit 091294d the shift constraints leave scan_en free with the scan pads' input delay, and hold
test_mode alone (dragonet-gc specification, Test mode and scan). This run timed release 1.3's
layout with them, on the build of signoff-16 (commit 837e40b's layout, its final DEF and routed
netlist):

::

   signoff run signoff/dragonet.toml --only timing -j 4 -D build=build --out build/signoff/shift-try

The timing group took 231 s on four threads and gave SIGNOFF PARTIAL, with every item of its eight
checks passed:

::

   PASS  parasitics   3 of 3 items passed, 133 s
   PASS  electrical   19 of 19 items passed, 134 s
   PASS  corners      12 of 12 items passed, 134 s
   PASS  slack        42 of 42 items passed, 134 s
   PASS  clocks       16 of 16 items passed, 229 s
   PASS  exceptions   3 of 3 items passed, 230 s
   PASS  sdc          23 of 23 items passed, 230 s
   PASS  constrained  19 of 19 items passed, 230 s
   figures: period_ns=7.407 setup_slack_ns=0.59577 hold_slack_ns=0.067556 timed_endpoints=63997 exceptions=19 excepted_endpoints=36006 max_delays_ns=92

The timed endpoints rose from 54,796 to 63,997, the 9,201 test enables (SCE) of the 9,028 scan
flops and 173 clock gates, and the exceptions fell from 20 to 19 with the constant. The clocks
check now counts all 9,028 scan flops as port registers of the shift mode (91 before), and every
one lies within its 1.5 ns of the mean: 0.730 ns at the slow corner, 0.481 ns typical and
0.335 ns fast.

scan_en
-------

The figures below are the worst slack over each class, read from the run's endpoint tables
(``timing/shift/CORNER/sta.tsv``), against signoff-16's own table (scan_en timing, made by
``make scan-en-timing`` with signoff-16's parasitics). The typical corner had no own figure.

.. list-table:: scan_en at the test enables, input delay 0 to 20 ns on scan_clk (ns)
   :header-rows: 1

   * - Pins
     - Check
     - Slow, signoff-16 own
     - Slow, shift-mode-1
     - Typical, shift-mode-1
     - Fast, signoff-16 own
     - Fast, shift-mode-1
   * - 9,028 scan flops
     - setup
     - +6.226
     - +6.226
     - +5.313
     - +4.848
     - +4.848
   * - 9,028 scan flops
     - hold
     - +1.906
     - +1.906
     - +1.043
     - +0.544
     - +0.544
   * - 173 clock gates
     - setup
     - +20.877
     - +20.877
     - +24.150
     - +26.003
     - +26.003
   * - 173 clock gates
     - hold
     - +2.570
     - +2.570
     - +1.413
     - +0.747
     - +0.747

The worst pins are those of the own table: setup at the MISO register
(``u_core.u_spi_port.miso_reg$_DFF_NN0_/SCE``, falling edge, its SCE on the pad's net ahead of
the root delay), hold at ``u_core.u_canceller.u_history.hist_bank3.rdata[21]$_DFF_P_/SCE`` and,
among the gates, setup at ``u_core.u_remixer.u_hilbert.u_im_older_gate.gate_cell/SCE`` and hold
at ``u_core.u_video_output.u_start_count_gate.gate_cell/SCE``. No pin is below zero at any
corner. The worst setup path of the slow corner, from the run's report:

::

   Startpoint: scan_en (input port clocked by scan_clk)
   Endpoint: u_core.u_spi_port.miso_reg$_DFF_NN0_
             (rising edge-triggered flip-flop clocked by scan_clk')
                                20.0000   20.0000 v input external delay
        2  232.7840    0.3319    0.3007   20.3007 v scan_en (in)
        2  184.8845    0.5320    1.0077   21.3085 v pad_scan_en/p2c (sg13g2_IOPadIn)
                       0.4422    0.0966   21.4051 v u_core.u_spi_port.miso_reg$_DFF_NN0_/SCE (sg13g2_sdfrbpq_2)
                                          27.6312   data required time
                                           6.2261   slack (MET)

Capture cycle
-------------

The own table (capture timing) sorted the capture cycle's endpoints by cause and by clock tree.
The sign-off tables give no tree, so each cause is compared by its worst figure over the trees.

.. list-table:: Capture cycle by cause, worst slack (ns)
   :header-rows: 1

   * - Cause
     - Setup slow, own / sign-off
     - Setup fast, own / sign-off
     - Hold slow, own / sign-off
     - Hold fast, own / sign-off
   * - functional data inputs (D), within and between trees
     - +22.046 / +22.046
     - +23.276 / +23.276
     - +0.244 / +0.244
     - +0.105 / +0.105
   * - SRAM inputs
     - +42.667 / +42.667
     - +46.572 / +46.572
     - +0.284 / +0.284
     - +0.068 / +0.068
   * - clock gate enables (GATE)
     - +41.355 / +41.355
     - +46.539 / +46.539
     - +0.739 / +0.739
     - +0.233 / +0.233
   * - reset release (recovery, removal)
     - +2.735 / +2.716
     - +3.402 / +3.396
     - +0.601 / +0.601
     - +0.195 / +0.195
   * - input pads to registers
     - +28.387 / +28.384
     - +28.647 / +28.647
     - +0.481 / +0.483
     - +1.352 / +1.353
   * - registers to output pads
     - +3.244 / +3.244
     - +9.638 / +9.638
     - +8.590 / +8.590
     - +3.341 / +3.341
   * - scan data inputs (SCD)
     - +6.145 / +6.145
     - +4.807 / +4.807
     - +0.305 / +0.305
     - +0.085 / +0.085

The worst capture paths are those of the own table: recovery at the MISO register's reset from
spi_cs_n, and hold into ``u_core.u_spi_port.data_shift[13]$_DFFE_PN0P_/D`` (slow, +0.244 ns) and
``u_core.u_reference_averager.wave_bank.macro/A_DIN[44]`` (fast, +0.068 ns). At the typical corner
the shift mode gives +3.119 ns of recovery and +0.138 ns of hold. Between trees the own table's
least hold was +0.129 ns (core_clk to vid_clk, fast), and the sign-off figure of +0.105 ns over
all data inputs bounds those paths too.

The own session read the recovery of the MISO register 19 ps (slow) and 6 ps (fast) above the
sign-off run, and three pad figures by up to 3 ps. signoff-16's sign-off run already gave +2.716 ns
there with scan_en constant, so the difference lies between the two timer sessions and not in the
constraints.

Shift and functional figures
----------------------------

Each corner's endpoint table was compared line by line with signoff-16's. In the functional mode
all 54,698 endpoint checks of each corner are equal, slack and path. In the shift mode all 54,738
checks of signoff-16 are present, and 26,806 of them (slow), 17,428 (typical) and 22,008 (fast)
moved by at most 0.35 ps, since the scan flops' clock-to-output arcs of both SCE values are now
timed.

.. list-table:: Slack figures of the run against signoff-16 (ns)
   :header-rows: 1

   * - Figure
     - signoff-16
     - shift-mode-1
   * - setup func slow / typ / fast
     - +0.596 / +3.233 / +4.617
     - +0.596 / +3.233 / +4.617
   * - hold func slow / typ / fast
     - +0.284 / +0.156 / +0.078
     - +0.284 / +0.156 / +0.078
   * - setup shift slow / typ / fast
     - +2.716 / +3.119 / +3.396
     - +2.716 / +3.119 / +3.396
   * - hold shift slow / typ / fast
     - +0.244 / +0.138 / +0.068
     - +0.244 / +0.138 / +0.068
   * - endpoints timed, exceptions
     - 54,796, 20
     - 63,997, 19

Flow
----

The layout stages read the same shift constraints. Two of them relied on the scan_en constant:
the clock tree stage's shift hold repair (``flow/cts_repair.tcl``) and the hold ECO on the routed
base (``flow/eco_hold.tcl``). Release 1.1's layout is rebuilt from its netlist and checked by
digest, and its scan_en tree misses hold by up to 3.295 ns (scan-timing-1), so with scan_en free
these repairs changed it. In a scratch build from the base netlist on four threads with the new
constraints, the clock tree stage's repair found 9,193 endpoints with hold violations in the shift
mode (607 with the constant) and the base DEF failed its digest (146,256 components against 146,401).
Both scripts now hold scan_en high in the repair session (commit 5a9f13d). With that, a second
scratch build gave ``base.def: OK`` and ``release12.def: OK``, and its final DEF equals
signoff-16's byte for byte. Both scratch builds ran the layout tools on four threads
(``PNR_THREADS=4``), where the release was built on eight.

The hand-off scripts read the same file and relied on nothing: ``flow/handoff_layout.tcl`` writes
the shift constraints with scan_en's input delays in place of the constant, and
``flow/handoff_liberty.tcl`` then gives the shift views setup and hold arcs on scan_en, which the
views of signoff-16 lack. A scratch set of the shift views (with signoff-16's hand-off
parasitics) was timed against the flat port tables: scan_en setup within 9 ps, hold +1.942 ns in
the view against +1.906 ns flat at the slow corner (36 ps, beyond the comparison's 20 ps note)
and +0.552 against +0.544 ns at the fast corner. ``flow/port_timing.tcl``, which times the pads
for the I/O budget table, relied on nothing either (below). ``flow/scan_en_timing.tcl`` removes
the constant from the file that it reads and stops when it finds none, so it no longer runs on
these constraints (read, not run), and ``make capture-timing`` holds its constraints to differ from
these in scan_en alone. Both are retired after this run. No other flow script reads the shift
constraints.

Own checks on the new constraints
---------------------------------

``make io-budgets REPORTS_SIGNOFF=build/signoff/shift-try`` (into a scratch folder) compared
73,254 run figures and met every budget. The table's scan_en row changes from a constant to its
figures, and irq's setup at the slow corner by 1 ps:

::

   scan_en, shift, input scan_clk, "0.0, 20.0", -, 2.0 ns, +6.226, +4.848, +1.906, +0.544, yes
   irq, shift, output scan_clk, "0.0, 20.0", 10 pF, -, +18.508, +24.760, +8.834, +3.341, yes

``make exceptions`` on the routed netlist passed with 19 exceptions and 35,998 endpoints (the
command's 36,006), and ``make exception-table`` wrote the committed table again. The sign-off
command's early run on the placed base (``--early``, as CI runs it) passed lock, sdc, constrained
and exceptions.

Not covered
-----------

Only the timing group and the early run of the sign-off command ran, and the committed I/O budget
table was not written again. A whole run will fail its rebuilt check on that table until it is
made from the new constraints, since its scan_en row changes. The hand-off views were not made in
``build/handoff``, and the scratch shift views used signoff-16's hand-off parasitics. The scratch
layout builds stopped at the DEFs, so no GDS was compared. The own tables gave the insertion
delay of the scan_en tree, which the sign-off run does not report. The capture cycle's figures by
clock tree were not made again.
