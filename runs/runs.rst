Runs
====

One row for each run that decided something. Timing is at the slow corner with 5% derates and
the constraints' uncertainty; hold is the worst of the slow and fast corners. Clocks are ideal
before the clock tree. Area is the core's side and its utilization.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - core_clk WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - synth-1
     - 55d0f8e
     - synthesis, 24 taps
     - -0.54 ns (estimate)
     -
     -
     -
     -
     - 90,636 cells
     - synth-1.rst
   * - synth-2
     - 18f5ef3
     - synthesis, 16 taps
     - +0.21 ns (estimate)
     -
     -
     -
     -
     - 83,122 cells
     - synth-1.rst
   * - place-1
     - 81e532c
     - global placement, 24 taps
     - +0.899 ns
     - 0
     - +0.422 ns
     - not routed
     - not routed
     - 1,896 um, 55.2%
     - place-2.rst
   * - place-2
     - 18f5ef3
     - global placement, 16 taps
     - +0.691 ns
     - 0
     - +0.338 ns
     - not routed
     - not routed
     - 1,819 um, 55.5%
     - place-2.rst
   * - route-1
     - 1d14972
     - routed, GDS
     - +0.92 ns (extracted)
     - 0
     - +0.100 ns (shift -0.765 ns)
     - 1 edge, 1 track
     - 0
     - 1,819 um, 57%
     - route-1.rst, signoff-1.rst
   * - route-2
     - 1d14972
     - routed, GDS, sign-off run
     - +0.88 ns (extracted)
     - 0
     - +0.100 ns (shift -0.045 ns)
     - none
     - 0 (router)
     - 1,819 um, 57%
     - route-2.rst, signoff-2.rst
   * - ci-1
     - da06f5a
     - CI from a clean clone, through placement
     - +0.570 ns
     - 0
     - +0.313 ns
     - not routed
     - not routed
     - 1,819 um, 55%
     - ci-1.rst
   * - signoff-3
     - 1d14972
     - whole sign-off on route-2
     - met in every mode and corner
     - 0
     - shift -0.045 ns at fast, 1 endpoint
     - none
     - 0 (kit deck, main rules)
     - 2,690 um die
     - signoff-3.rst
   * - eco-1
     - 0394c42
     - hold ECO on route-2, GDS
     - +0.761 ns (sign-off)
     - 0
     - +0.056 ns (shift, fast)
     - none
     - 0 (router)
     - 2,690 um die
     - eco-1.rst
   * - synth-3
     - 7340a3d
     - synthesis, units on shared arithmetic, RTL freeze
     - +0.28 ns (estimate)
     - -
     - -
     - -
     - -
     - 56,286 logic cells
     - synth-3.rst
   * - synth-4
     - 3ba2b9d
     - synthesis, block solve of the reference round
     - +0.14 ns (estimate)
     - -
     - -
     - -
     - -
     - 56,909 logic cells
     - synth-4.rst

   * - route-3
     - e156851
     - routed, hold ECO, GDS (RTL of 7340a3d)
     - +1.222 ns (global route)
     - 0
     - +0.101 ns (global route)
     - 2 tracks, rerouted
     - 0 (router)
     - 1,619.5 um, 53.9% placed, 58% routed
     - route-3.rst

   * - signoff-4
     - 4e530e8
     - whole sign-off on the first build of route-3, stopped after slack, electrical and power
     - met in every mode and corner
     - 0
     - met
     - -
     - not run
     - 2,490 um die
     - route-3.rst

   * - signoff-5
     - e156851
     - whole sign-off on route-3
     - +1.018 ns
     - 0
     - +0.058 ns (func, fast)
     - none
     - 0 (kit deck, main rules)
     - 2,490 um die, 6,200,100 um2
     - signoff-5.rst

   * - signoff-6
     - 6d8492d
     - whole sign-off on route-3, SIGNOFF OPEN (routing top layer only)
     - +1.018 ns
     - 0
     - +0.058 ns (func, fast)
     - none
     - 0 (kit deck, main rules)
     - 2,490 um die, 6,200,100 um2
     - signoff-6.rst

   * - ci-2
     - cb6a817
     - CI from a clean clone, through placement and equivalence
     - +1.275 ns (placed, ideal clocks)
     - 0
     - +0.278 ns (fast)
     - not routed
     - not routed
     - 1,619.5 um, 53.9%
     - ci-2.rst

   * - signoff-7
     - cb6a817
     - make signoff from a clean checkout, SIGNOFF OPEN (routing top layer only)
     - +1.018 ns
     - 0
     - +0.058 ns (func, fast)
     - none
     - 0 (kit deck, main rules)
     - 2,490 um die, 6,200,100 um2
     - signoff-7.rst

   * - signoff-8
     - 337fb2a
     - function checks with the extended bench on route-3's netlists
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff-8.rst

   * - exceptions-1
     - 9a81003
     - endpoints of every timing exception on the routed netlist of make signoff at f1bac78
     - -
     - -
     - -
     - -
     - -
     - -
     - exceptions-1.rst

   * - signoff-9
     - f1bac78
     - make signoff from a clean checkout, SIGNOFF FAIL (record: die_square missing from
       runs/signoff.csv), routing top layer open
     - +1.018 ns
     - 0
     - +0.058 ns (func, fast)
     - none
     - 0 (kit deck, main rules)
     - 2,490 um die, 6,200,100 um2
     - handoff-1.rst

   * - handoff-1
     - 06d7c0d
     - hand-off views, read-back and reports on the layout of signoff-9
     - +1.018 ns (port timing on the run's parasitics)
     - 0
     - +0.058 ns (func, fast)
     - none
     - not run
     - 2,490 um die
     - handoff-1.rst

   * - route-4
     - 17adb4f
     - the final RTL (block solve, Hilbert refit, timed output start, R-1) to the GDS in the
       frozen outline
     - +0.769 ns (router's extraction)
     - 0
     - +0.053 ns after the ECO
     - 5 tracks on 5 edges, rerouted
     - 0
     - 56.8% placed, 58% routed
     - route-4.rst

   * - signoff-10
     - 40426b7
     - whole run with --record on route-4, SIGNOFF FAIL: port skew of scan_clk in the shift
       mode (1.669 ns against 1.5); fixed by delay cells ahead of the SPI clock mux in the ECO
     - +0.821 ns
     - 0
     - +0.037 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 58.5% routed
     - signoff-10.rst

   * - signoff-11
     - 1577a7d
     - make signoff from a clean checkout with --record, SIGNOFF OPEN (routing top layer, a
       fault of the check); the own exception check crashed and was fixed after
     - +0.834 ns
     - 0
     - +0.031 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 58.5% routed
     - signoff-11.rst

   * - ci-3
     - 8372356
     - CI from a clean clone, pass in 20 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-3.rst

   * - signoff-12
     - b5c383e
     - make signoff from a clean clone of the release candidate, compared with signoff-11's record:
       SIGNOFF OPEN (routing top layer, a fault of the check), make signoff exit 0, every figure
       equal to signoff-11's
     - +0.834 ns
     - 0
     - +0.031 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 58.5% routed
     - signoff-12.rst

   * - release-1
     - b5c383e
     - the sign-off command's release run on the build of signoff-12: SIGNOFF FAIL, exit 1, with
       only the listed routing top-layer item open
     - +0.834 ns
     - 0
     - +0.031 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 58.5% routed
     - release-1.rst

   * - ci-4
     - f92b905
     - CI from a clean clone of the release declaration, pass in 8 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-4.rst

   * - route-5
     - 29d48d9, 2197a22
     - the RTL with clock gates (174, then 173) to the GDS in the frozen outline, and a whole
       sign-off run on the first build: SIGNOFF FAIL on the port skew of scan_clk in the shift
       mode (3.612 ns) and one antenna ratio (202.58); both fixed in the ECO stage
     - +0.671 ns (first build, sign-off)
     - 0
     - +0.066 ns (sign-off)
     - none
     - 0 (kit deck, main rules)
     - 55.7% routed
     - route-5.rst

   * - signoff-13
     - 4c21e52
     - make signoff with --record from a clean clone of the release 1.1 candidate: exit 0,
       SIGNOFF OPEN with only the listed routing top-layer item open, 39 minutes
     - +0.597 ns
     - 0
     - +0.068 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.2% routed
     - signoff-13.rst

   * - release-2
     - 4c21e52
     - the sign-off command's release run on the build of signoff-13: SIGNOFF FAIL, exit 1, with
       only the listed routing top-layer item open
     - +0.597 ns
     - 0
     - +0.068 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.2% routed
     - release-2.rst

   * - ci-5
     - 566203c
     - CI from a clean clone of the release 1.1 declaration, pass in 12 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-5.rst

   * - eco-2
     - 2002f8c
     - function ECO and 64 spare groups on release 1.1's routed layout, rebuilt from its netlist;
       sign-off command without lock, rebuilt and record: 28 passed, only the listed routing
       top-layer item open; frozen placement 6 of 6
     - +0.598 ns
     - 0
     - +0.069 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.4% routed
     - eco-2.rst

   * - signoff-14
     - 70ed46f
     - make signoff from a clean clone of the first 1.2 candidate: exit 2, the rebuilt check
       (I/O budget table 1 ps off in eight figures) and the ECO report (no base GDS) failed
     - +0.598 ns
     - 0
     - +0.069 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.39% routed
     - signoff-14.rst

   * - signoff-15
     - fa358e3
     - make signoff from a clean clone of the release 1.2 commit: exit 0, SIGNOFF OPEN, 29
       passed, only the listed routing top-layer item open; frozen 6 of 6, no base cell moved
     - +0.598 ns
     - 0
     - +0.069 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.39% routed
     - signoff-15.rst

   * - release-3
     - fa358e3
     - the sign-off command's release run on the build of signoff-15: SIGNOFF FAIL, exit 1, with
       only the listed routing top-layer item open; record 18 of 18
     - +0.598 ns
     - 0
     - +0.069 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.39% routed
     - release-3.rst

   * - signoff-16
     - 837e40b
     - make signoff from a clean clone of the release 1.3 commit: exit 0, SIGNOFF OPEN, 30
       passed, only the listed routing top-layer item open; frozen 11 of 11 with no cell changed
       and 246 nets rerouted; faults 3 of 3; scan capture 344 of 346 with 2 listed redundant
     - +0.596 ns
     - 0
     - +0.068 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.39% routed
     - signoff-16.rst

   * - release-4
     - 837e40b
     - the sign-off command's release run on the build of signoff-16: SIGNOFF FAIL, exit 1, with
       only the listed routing top-layer item open; record 18 of 18
     - +0.596 ns
     - 0
     - +0.068 ns (shift, fast)
     - none
     - 0 (kit deck, main rules)
     - 56.39% routed
     - release-4.rst

   * - ci-6
     - e52e2d2
     - CI from a clean clone of the release 1.2 declaration, pass in 14.5 minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-6.rst

   * - ci-7
     - 6ebd121
     - CI from a clean clone of the release 1.3 declaration, pass in 16 minutes, with the routed
       1.3 layout, the test enable count and the scan capture check (344 of 346)
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-7.rst

   * - scan-timing-1
     - 266eb78
     - scan_en from its pad to every SCE, and the capture cycle, on release 1.2's routed netlist
       with signoff-15's parasitics: scan_en misses hold at 8,284 of 9,028 scan flops, the
       capture cycle is met
     - -
     - -
     - -3.295 ns (scan_en, slow); capture +0.069 ns (fast)
     - -
     - -
     - -
     - scan-timing-1.rst
   * - eco-3
     - 131f357
     - test enable ECO of release 1.3 in metal on release 1.2's routed layout: frozen 11 of 11
       with no cell changed and 166 nets rerouted, antenna, structure, electrical and slack
       passed, routing open only on the listed top-layer item
     - +0.596 ns
     - 0
     - +0.068 ns (shift, fast)
     - none
     - 0 (router)
     - 56.39% routed
     - eco-3.rst

   * - scan-en-delay-1
     - e5aa89a
     - a scan_en delay of 5 to 8 spare groups on development layouts of release 1.2, routed and
       extracted but not committed: 7 groups meet scan_en hold at every scan flop, the capture
       cycle is unchanged, the clock gates are not timed
     - -
     - -
     - +0.483 ns (scan_en, fast); +1.714 ns (slow)
     - -
     - 0 (router)
     - -
     - scan-en-delay-1.rst

   * - equiv-routed-1
     - cf7ba93
     - equivalence of release 1.3's routed netlist (signoff-16's build) with the RTL: the hints
       pass the scan enable pad by as the reference does and decide every point, 14.3 s of the
       540 s budget (73.2 s in signoff-16, no answer on a second machine)
     - -
     - -
     - -
     - -
     - -
     - -
     - equiv-routed-1.rst
   * - shift-mode-1
     - 091294d
     - sign-off timing group on release 1.3's layout with scan_en free in the shift mode: 8 of 8
       passed, scan_en met at all 9,201 test enables at three corners, the capture cycle met, the
       functional figures unchanged
     - +0.596 ns
     - 0
     - +0.068 ns (shift, fast); scan_en +0.544 ns (fast)
     - -
     - -
     - -
     - shift-mode-1.rst
   * - outline-1
     - 4d39c07
     - trial outline of 2,280 um: placement, clock trees and global route of the 1.3 RTL
       synthesized afresh
     - +0.859 ns (global route)
     - 0
     - +0.101 ns (fast)
     - 3 edges
     - -
     - 1,496 um, 60.7%
     - outline-1.rst
   * - outline-2
     - 4d39c07
     - trial outline of 2,240 um, through detailed route
     - +0.692 ns (global route)
     - 0
     - +0.100 ns (fast)
     - 6 edges
     - 0 (router)
     - 1,456 um, 64.0%
     - outline-2.rst
   * - outline-3
     - 4d39c07
     - trial outline of 2,200 um, through detailed route; the outline chosen
     - +0.973 ns (global route)
     - 0
     - +0.100 ns (fast)
     - 2 edges
     - 0 (router)
     - 1,416 um, 67.8%
     - outline-3.rst
   * - layout-1
     - 1766d48
     - the first complete 1.4 layout in the chosen outline, with sign-off trials: timing (try1,
       try2) and a whole run (whole1)
     - +0.284 ns
     - 0
     - +0.059 ns (fast)
     - -
     - GatPoly density 14.3% (whole1)
     - 1,416 um, 72.9%
     - layout-1.rst
   * - eco-rehearsal-1
     - b2ceba6
     - metal-only ECO rehearsed on release 1.4's routed layout: release 1.2's function patch in
       the and2 and mux2 of spare group spare_6_3, 0 cells added or moved, 13 nets rerouted,
       ECO report without violation, routed netlist equal to the RTL; no timing or sign-off run
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - eco-rehearsal-1.rst
   * - signoff-17
     - e6b05a5
     - release 1.3's ``make signoff`` with the equivalence fix: exit 0, SIGNOFF OPEN, 31 passed,
       record 18 of 18 against signoff-16, routed equivalence 13.9 s of 540 s
     - +0.596 ns
     - 0
     - +0.068 ns (shift, fast)
     - -
     - clean
     - 1,619 um, 56.4%
     - signoff-17.rst
   * - signoff-18
     - 45378a8
     - ``make signoff`` of release 1.4 in a clean clone, stopped after the whole sign-off run's
       LVS: the rebuilt check failed 0 of 2, since the committed pad list and I/O budget table
       were still release 1.3's; its final DEF and GDS equal the working build's, and its tables
       were committed (a8159cf) for signoff-19
     - +0.284 ns
     - 0
     - +0.059 ns (fast)
     - -
     - clean
     - 1,416 um, 72.9%
     - layout-1.rst
   * - signoff-19
     - a8159cf
     - ``make signoff`` of release 1.4 in a clean clone: exit 0 in 54 minutes, SIGNOFF OPEN, 30
       passed, open: routing (the tool row); rebuilt 2 of 2, frozen 2 of 2, faults 3 of 3
     - +0.284 ns
     - 0
     - +0.059 ns (fast)
     - -
     - clean
     - 1,416 um, 72.9%
     - signoff-19.rst
   * - ci-8
     - 5146275
     - ``make ci`` on a clean clone with an empty HOME, 4 threads, the code of a8159cf (documents after it only): exit 0 in
       23 minutes, the routed layout with the test enable count and the scan capture check
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-8.rst
   * - release-5
     - a8159cf
     - the sign-off command's release run on signoff-19's build: exit 1, SIGNOFF FAIL, 31 passed,
       failed: routing (top_layer, the tool row) only; record 18 of 18; 25 minutes
     - +0.284 ns
     - 0
     - +0.059 ns (fast)
     - -
     - clean
     - 1,416 um, 72.9%
     - release-5.rst
   * - eco-scanout-1
     - 4f6158b
     - scan_out ECO on release 1.4's layout, metal only: four spare and2 cells and a spare buffer,
       0 cells added or moved, 25 nets rerouted, ECO report without violation, frozen 11 of 11;
       pads 2.32 mW and chip 37.19 mW on the workload (1.4: 5.11 and 39.98); timing groups 8 of
       8; no whole sign-off run
     - +0.285 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0 (router)
     - 1,416 um, 72.9%
     - eco-scanout-1.rst
   * - drift-1
     - fa3d059
     - testbench on independent clocks, lossless to -18,000 ppm slow and +500,000 ppm fast with
       the specified holds and stops. New runs starts and drift and drift passes in spi and
       reset_sweep. At ac2a904 drift runs the specified 2,000 ppm with holds of 15 and 16
       cycles and passes at seed 1, with a restart after a flush at 43 or 44
     - -
     - -
     - -
     - -
     - -
     - -
     - drift-1.rst
   * - gaps-1
     - 8819cdb
     - bench with ``output_fifo``, ``solve_pal`` and ``start_clock_stops``: twelve runs pass, sign-off
       mutant check 29 of 30 and 19 of 20, survivors 15 and 107, undecided by the equivalence
       checker and proved by the open model checker
     - -
     - -
     - -
     - -
     - -
     - -
     - gaps-1.rst
   * - clock-power-1
     - 4ddd814
     - reading of the clock tree reports of release 1.3 and 1.4: the clock network fell from
       10.31 to 8.46 mW with 13% less clock wire, 6% fewer tree cells and half the buf_8 cells
       in the smaller core
     - -
     - -
     - -
     - -
     - -
     - -
     - clock-power-1.rst
   * - bench-15
     - 99d4e8b
     - the twelve bench runs of release 1.5 in signoff-21's bench check: all pass, 132 s of runs
       against 84 s at 1.4; drift at seed 1 restarts at 46 and 44 beyond the limit
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-15.rst
   * - signoff-20
     - 1e7b33a
     - make signoff, bench in release 1.4's locked files: exit 0, SIGNOFF OPEN with only the
       routing tool row open; the lock check fails in the working tree on those files
     - +0.285 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - signoff-20.rst
   * - signoff-21
     - 99d4e8b
     - make signoff of release 1.5 (the scan_out ECO on release 1.4's rebuilt layout): exit 0,
       SIGNOFF OPEN, 30 passed, only the routing tool row open; frozen 11 of 11, 25 nets
       rerouted; 37.19 mW
     - +0.285 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - signoff-21.rst
   * - ci-9
     - 540f6c2
     - CI target on a clean clone of release 1.5's code with an empty HOME: exit 0 in 28 minutes
       at 4 threads, with the drift runs in the bench check and the locked bench's runs
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-9.rst
   * - release-6
     - 99d4e8b
     - release run on signoff-21's build: exit 1, SIGNOFF FAIL, 31 passed, failed: routing
       (top_layer, the tool row) only; record 18 of 18
     - +0.285 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - release-6.rst
   * - docs-16
     - 962ad31
     - model runs for the documents: a flat input with zero taps leaves -1 to +2 codes off in
       NTSC and -3 to +1 in PAL at blank level 240; a source stays locked with lines up to three
       samples longer or four shorter; the coefficient window's read waited at most 11 cycles in
       a scratch canceller testbench
     - -
     - -
     - -
     - -
     - -
     - -
     - docs-16.rst
   * - bench-16
     - 74945cd
     - bench passes for the average window during a probe (``average_ntsc``) and coefficient
       reads across core_clk holds (``spi``): both fail on release 1.5's RTL (8 and 18 misses),
       each only with its own file of 1.5, and pass on 962ad31's; 93 s of runs against 87 s
     - -
     - -
     - -
     - -
     - -
     - -
     - bench-16.rst
   * - eco-function-1
     - 903c6b1
     - function ECO of release 1.6 on release 1.5's layout, metal only: a spare mux2 and a spare
       inverter, 0 cells added or moved, 15 nets rerouted, ECO report without violation, frozen
       11 of 11 against release 1.5; routed netlist equal to the RTL (10.5 s); timing and frozen
       groups passed; no whole sign-off run
     - +0.282 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0 (router)
     - 1,416 um, 72.9%
     - eco-function-1.rst
   * - signoff-22
     - 2b715ec
     - make signoff of release 1.6 (the function ECO on release 1.5's rebuilt layout): exit 0,
       SIGNOFF OPEN, 30 passed, only the routing tool row open; frozen 11 of 11, 15 nets
       rerouted; 37.20 mW
     - +0.282 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - signoff-22.rst
   * - ci-10
     - 2b715ec
     - CI target on a clean clone of release 1.6 with an empty HOME: exit 0 in 20.5 minutes at 4
       threads, with the two new bench passes and the patches on release 1.4's netlist
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-10.rst
   * - release-7
     - 2b715ec
     - release run on signoff-22's build: exit 1, SIGNOFF FAIL, 31 passed, failed: routing
       (top_layer, the tool row) only; record 18 of 18
     - +0.282 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - release-7.rst
   * - kit-drc-1
     - 5c0776a
     - the kit's main and maximal decks on the whole die of the rule ECO's trial build, eight
       windows: only Seal.n, which every cut breaks, counted (28 at the ring); no other marker
     - -
     - -
     - -
     - -
     - 0 but Seal.n
     - -
     - kit-drc-1.rst
   * - kit-drc-2
     - f054d26
     - the same on the release's Metal2 alone over the whole die: no marker
     - -
     - -
     - -
     - -
     - 0
     - -
     - kit-drc-2.rst
   * - ci-11
     - f054d26
     - CI target on a clean clone of release 1.7 with an empty HOME: exit 0 in 25.9 minutes at 4
       threads, the pad straps of the layout from synthesis without the via arrays over the pads
     - -
     - -
     - -
     - -
     - -
     - -
     - ci-11.rst
   * - signoff-23
     - f054d26, d26ffea
     - make signoff of release 1.7 (the rule ECO on release 1.6's rebuilt layout): SIGNOFF OPEN,
       30 passed, only the routing tool row open; drc 3 of 3; frozen 17 of 17, VDD and VSS
       rerouted; kit DRC on windows no marker; stopped in the ECO report and finished target by
       target with d26ffea's report script
     - +0.282 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - signoff-23.rst
   * - release-8
     - f054d26
     - release run on signoff-23's build: exit 1, SIGNOFF FAIL, 31 passed, failed: routing
       (top_layer, the tool row) only; record 18 of 18
     - +0.282 ns
     - 0
     - +0.058 ns (fast)
     - -
     - 0
     - 1,416 um, 72.9%
     - release-8.rst
