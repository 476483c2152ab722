ci-2: CI from a clean clone of the frozen design
================================================

``.ci/run`` was run on a clean clone of commit cb6a817 (RTL of the freeze, 7340a3d) with an
empty HOME and a bare PATH, as CI runs it, on a newly installed machine. It took 16 minutes, with
a whole ``make signoff`` running beside it on 8 threads.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - design, bench, coverage
     - pass; nine bench runs, 41 s of simulation, 97.98% of lines and 97.31% of branches
   * - mutants
     - pass; 26 of 30 over all modules (bar 85%), 14 of 20 in control logic (bar 70%)
   * - own checks on their bad inputs
     - each failed as expected
   * - synthesis and cell count
     - 56,396 logic cells in the build with each unit kept apart, 8,924 registers
   * - placement and its checks
     - no unconstrained endpoint, no unmatched constraint, legal macros, every supply pin joined
   * - floorplan check
     - 103 checks, 0 failed
   * - equivalence of the placed netlist with the RTL
     - equivalent (exit 0) in 24 s, scan held off
   * - early sign-off run on the placed DEF
     - exceptions, constrained and sdc pass; verdict PARTIAL

Placed timing at the slow corner with ideal clocks: core_clk +1.275 ns, vid_clk +6.417 ns,
spi_clk +19.428 ns, TNS 0; hold +0.746 ns at slow and +0.278 ns at fast. The lock check read N/A
in the clone, which has no copy of the locked limits beside it.

The two changed netlists of the equivalence check's bad-input test (``make equiv-bad``) ran on the
same placed netlist after CI. The gate at a memory pin was found (exit 1), and the deep gate got
no answer within the budget (exit 2), a listed miss in the test's own record.
