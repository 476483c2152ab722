exceptions-1: endpoints of the timing exceptions
================================================

The listing ran on the routed netlist (``6_final.v``) that ``make signoff`` built from commit
f1bac78, with the RTL of the freeze and the constraints of both modes:
``make exception-table``, then ``make exceptions`` and ``make exceptions-bad``, each with
``CHECKS_ROUTED_NETLIST`` pointing at that netlist. The two listing sessions took about 2 s each
on 4 threads, and the session of the bad input 50 s and 6.5 GB.

::

   outside  func line 49: 1 endpoint  set_max_delay 15.0 -ignore_clock_latency -to [get_ports irq]
       irq  outside, from u_core.u_register_file.irq$_DFF_PP0_/Q (core_clk) to no clock
   outside  func line 51: 1 endpoint  set_false_path -hold -to [get_ports irq]
       irq  outside, from u_core.u_register_file.irq$_DFF_PP0_/Q (core_clk) to no clock
   FAIL  2 excepted endpoints are outside the listed crossings, the raw reset, the test pins and the scan-data inputs

.. list-table:: Excepted endpoints by mode
   :header-rows: 1

   * - Mode
     - Exceptions
     - Endpoints, summed over exceptions
     - Distinct endpoints
     - Outside the classes
   * - func
     - 16
     - 17,602
     - 8,801
     - 2 (irq, under two exceptions)
   * - shift
     - 4
     - 17,304
     - 8,652
     - 0

Every endpoint of the rst_n exceptions is reached from rst_n, every endpoint of the scan_out
exceptions is a scan_out pad, and the 142 endpoints of the crossing bounds are reached from
registers that ``[[crossing]]`` entries name (135), through scan-data inputs between domains (5),
or from scan_in (2). No exception covers a path inside one clock. The first listing classed the
five scan-data steps between domains as outside, since their start registers are functional
registers of another clock. They were then given their own class, because scan_en low deselects
them in this mode and the shift mode times them on scan_clk. The constraints were not changed.

The whole sign-off run on the same build reported the same figures as signoff-7 for the
exceptions, and ``make exceptions`` printed them beside its own:

::

   sign-off report: 20 exceptions, 34914 excepted endpoints of 53828 timed; listing: 20 exceptions, 34906 endpoints

The difference of 8 endpoints was not traced, because the sign-off report gives only the total.

The irq path stayed outside, and ``make exceptions`` failed on it. The interface document gives
irq no clock, since the host samples it asynchronously, so the check was given a class for such
asynchronous outputs, with irq as its only member, and no pending row was kept.

On the functional constraints with a false path over all of core_clk added, the check failed as
expected, with 17,420 endpoints inside core_clk under the added line and the two irq endpoints:

::

   outside  func line 79: 17420 endpoints  set_false_path -from [get_clocks core_clk] -to [get_clocks core_clk]
       u_core.u_canceller.acc_i[0]$_DFF_PP0_/D  inside one clock, from u_core.u_canceller.acc_i[0]$_DFF_PP0_/Q (core_clk) to core_clk
   FAIL  17422 excepted endpoints are outside the listed crossings, the raw reset, the test pins and the scan-data inputs
