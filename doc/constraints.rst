dragonet-gc timing constraints
==============================

The chip is timed in two modes, each from its own constraints file. The functional mode
(``constraints/func.sdc``) times the three functional clocks with the port budgets of the
specification. The shift mode (``constraints/shift.sdc``) times every register on scan_clk, as
the clock multiplexers select it in test mode, and leaves scan_en free, so that it times the
shift and the capture cycle of a scan test and scan_en itself. Both are timed with 5% early and
late derates and the board's driver and 10 pF load at every pad.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks and periods
     - Case analysis
     - Paths timed
   * - func
     - core_clk 7.407 ns, vid_clk 37.035 ns, spi_clk 100 ns
     - test_mode 0, scan_en 0
     - functional paths, port budgets on the video and SPI pins, crossings by bound
   * - shift
     - scan_clk 50 ns
     - test_mode 1
     - scan chains, the capture cycle, scan_en at every test enable, scan pads, and every other
       pin against scan_clk as the tester drives it

Shift and capture
-----------------

A scan test shifts with scan_en high and captures with scan_en low, both with test_mode high on
scan_clk at 50 ns (dragonet-gc specification, Test mode and scan). The shift mode holds only
test_mode, and gives scan_en the scan pads' input delay of 0 to 20 ns on scan_clk, so one mode
times both cycles:

- the scan chains (SCD) and the functional data inputs (D) of every scan flop, whose setup and
  hold checks carry no condition on the flop's test enable (SCE) in the kit's Liberty;
- the enables (GATE) of the 173 clock gates, checked in the same way;
- the SRAM pins, and the paths between registers of the three functional clocks, which are
  paths inside scan_clk in test mode and are timed in full, without the bounds of the functional
  crossings;
- scan_en from its pad to the SCE pin of every scan flop and clock gate (9,201 pins), for setup
  and hold against its budget.

Only the scan flop's clock-to-output arcs depend on SCE. With scan_en free the timer takes the
later arc for setup and the earlier for hold, which moved no slack of the shift mode by more than
0.4 ps (run shift-mode-1). No exception was added for the capture cycle, so no path inside one
clock is false or multicycle in this mode.

Exceptions
----------

An exception is allowed for three kinds of path only: a clock-domain crossing that the sign-off
configuration lists (its ``[[crossing]]`` entries), the raw reset rst_n, and the test pins
(test_mode, scan_en, scan_clk, scan_in and scan_out). Every exception carries a comment in the
constraints file.

The crossings are bounded with ``set_max_delay 7.0 -ignore_clock_latency`` for each ordered pair
of functional clocks that exchange data, with ``set_false_path -hold`` on the same pair. The
bound is below one core_clk period (7.407 ns), so the bits of a Gray pointer reach their
synchronizer within one cycle of the fastest receiving clock. Note that a bound between two
clocks covers every path between them, not only the listed registers, which is why each of its
startpoints is checked below.

rst_n is bounded at 50 ns, a quarter of its 200 ns minimum length (dragonet-gc specification,
Clocks, resets and modes), and has no hold check. Its release reaches the core_clk and vid_clk
registers through their reset synchronizers. The SPI port takes rst_n directly. spi_clk does not run
outside a frame, so an spi_clk edge near the release falls in a frame that is under way, and the
armed flag drops that frame (dragonet-gc specification, Control, SPI port). In the functional mode
each scan_out pad is held low by its test_mode gate, so it has no path and no exception. Release
1.4, whose chains end on the pads, bounded scan_out at 20 ns in that mode, the scan pad budget of
the shift mode, with no hold check. Its layout is still built with those constraints as the base of
the scan_out ECO. irq is bounded at 15 ns with no hold check. It is none of the three kinds and is
listed under Findings.

Endpoints of each exception
---------------------------

``make exception-table`` lists the paths of every exception in a timer session on the routed
netlist, one session a mode, and writes the table below. For each exception the session reads
the paths that its ``-from``, ``-through`` and ``-to`` objects name, with up to 64 paths into
each endpoint. False paths are read with every path exception of the mode removed, because the
timer drops the paths that they name. Bounds are read with every exception in place. A bound
without ``-to`` also ends at pins that no check reaches, so the rst_n bound of the functional
mode holds four more endpoints than its hold exception: the inputs of the four reset
multiplexers that test_mode low deselects (``_051296_/A1`` and three more in this netlist).
Case analysis excepts no path and has no endpoints in the table. In the functional mode scan_en
low deselects the scan-data inputs of the scan registers, and the shift mode holds test_mode
alone. The timer still checks both inputs of every scan register in both modes, because the kit's
scan flop carries their setup and hold checks without a condition on SCE, and only its
clock-to-output arcs follow the case (run scan-timing-1).

The table below was generated in run eco-scanout-1 from the listing of release 1.5's routed
netlist (the scan_out ECO on release 1.4's layout), and endpoint names are those of that
netlist.
The findings in the text were first made in run exceptions-1 on the build of f1bac78, whose RTL
is that of the freeze, and the counts of both runs are given where they differ.

.. include:: exception_table.rst

Check
-----

``make exceptions`` repeats the listing and sorts every excepted path into one class, in this
order:

.. list-table:: Classes of an excepted path
   :header-rows: 1

   * - Class
     - Rule
   * - raw reset
     - starts at rst_n
   * - test pin
     - starts or ends at test_mode, scan_en, scan_clk, scan_in or scan_out
   * - scan data
     - ends at the scan-data input (SCD) of a scan register
   * - inside one clock
     - starts and ends on the same clock
   * - crossing
     - starts and ends on different clocks, and its start register is named in a
       ``[[crossing]]`` entry that applies to the mode
   * - outside
     - any other path

The check fails on a path inside one clock or outside, on an exception that covers no path, on a
case analysis of a pin that is not a test pin, on an endpoint with 64 or more paths (whose
startpoints are then not all read), and on a listing that is missing or incomplete. A
constraints line that the listing session does not know as a plain or an exception command
stops the session.

``make exceptions-bad`` runs the check on the functional constraints with
``set_false_path -from [get_clocks core_clk] -to [get_clocks core_clk]`` added
(``tests/cases/blanket_false_path.sdc``). In exceptions-1 it failed as expected, with 17,420
endpoints inside core_clk under the added line.

Findings
--------

These results are from exceptions-1.

No exception covers a path inside one clock, so no multicycle or false path of the design needs a
proof or a testbench assertion. The paths nearest to that, to irq and to scan_out, start on a
clock and end at a pad that has none.

The bound and the hold exception on irq cover one path, from the register
``u_core.u_register_file.irq`` on core_clk to the pad irq. This is a registered level for the
host's interrupt controller, which samples it asynchronously (dragonet-gc interface, pins, where
irq has no clock). It is a crossing out of the chip, and the check holds it as its own class,
an asynchronous output, named once in the check's arguments. No other output pad is of that
class.

In the functional mode the crossing bounds also cover seven scan-data paths. Five are steps of
the scan chains between clock domains: three from core_clk registers into vid_clk registers
(``u_clamp_sync.sync_stage1``, ``u_input_fifo.wr_binary[2]`` and ``u_video_output.vid_active``)
and two from spi_clk registers into the SRAM capture registers ``hist_bank2.rdata[0]`` and
``hist_bank3.rdata[4]``. The other two run from scan_in[1] and scan_in[2], which are timed from
core_clk in this mode, into the first SPI registers of their chains. scan_en low deselects all
seven, and in the shift mode, where every register is on scan_clk, they are timed for setup and
hold like the rest of the chains.

The crossing bounds cover 142 endpoints in the functional mode. Of these, 135 are reached only from
registers that a ``[[crossing]]`` entry names, and the other seven are the scan-data paths above.
The 64-path limit was not reached at any endpoint.

The sign-off command counts 20 exceptions and 34,914 excepted endpoints of 53,828 timed ones, in
signoff-7 and again in the whole sign-off run on the build of f1bac78. The listing finds the same
20 exceptions and 34,906 endpoints summed over them. On route-4 (signoff-11) the command counts
35,328 of 54,454 and the listing 35,320, with every endpoint in one of the classes above. With
the clock gates of release 1.1 (signoff-13) the command counts 36,006 of 54,796 and the listing
35,998, since the gates' enable pins under the raw reset's bound are new endpoints. With scan_en
free in the shift mode (shift-mode-1, release 1.3's layout) the command counts 19 exceptions and
36,006 excepted endpoints of 63,997 timed ones, and the listing 35,998. The 9,201 new endpoints
are the test enables, which no exception covers. On release 1.5 (eco-scanout-1), whose
functional constraints drop the two scan_out exceptions, the command counts 17 exceptions and
35,996 excepted endpoints of 63,993 timed ones, and the listing 35,988. The sign-off
command reports only the total, so the difference of 8 endpoints was not traced. The four reset-multiplexer inputs under the
functional rst_n bound show that two ways of counting can differ at pins where a path ends
without a check.

Not covered
-----------

The listing reads the netlist with the Liberty of the slow corner and no parasitics, since which
paths an exception names does not depend on delays. The check matches the start registers of a
crossing by name only. That each crossing has its scheme's structure is the sign-off command's
crossings check. Options that name one edge (``-rise_from`` and the like) are not read, and the
session stops on them. The listing is not part of CI, because it needs a routed netlist. It runs
in ``make signoff``.
