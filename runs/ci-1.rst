ci-1: CI from a clean clone
===========================

``.ci/run`` was run on a clean clone of commit da06f5a with an empty HOME and a bare PATH, as
CI runs it. It took 17 minutes 45 seconds on a machine that was running a layout job beside it.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - lock, design, bench
     - pass; all nine bench runs, 52 s of simulation in all
   * - mutants
     - open: 25 of 30 caught over all modules (bar 26), control-logic draw passes
   * - synthesis and cell count
     - 78,483 logic cells, 11,024 registers
   * - placement and its checks
     - no unconstrained endpoint, no unmatched constraint, legal macros, every supply pin joined
   * - floorplan check
     - 103 checks, 0 failed
   * - equivalence of the placed netlist with the RTL
     - equivalent (exit 0), scan held off
   * - early sign-off run on the placed DEF
     - exceptions, constrained and sdc pass; verdict PARTIAL

Placed timing at the slow corner with ideal clocks: core_clk +0.570 ns, vid_clk +6.286 ns,
spi_clk +18.897 ns, TNS 0; hold +0.847 ns at slow and +0.313 ns at fast. The lock check read N/A
in the clone, which has no copy of the locked limits beside it; in the project's own checkout it
passes.
