signoff-13: make signoff of the release 1.1 candidate
=====================================================

``make signoff SIGNOFF_THREADS=12 PNR_THREADS=8 REPORTS_RUN=signoff-13 SIGNOFF_RECORD=--record``
ran on a clean clone of commit 4c21e52, with build/ a new, empty folder. It synthesized the RTL
with the 173 clock gates, built the layout to the GDS (route-5's scripts with the ECO's scan_clk
delays and antenna repair), made the pad list, ran the slack check and the I/O budgets from it,
ran the sign-off command whole in both modes at the three corners with ``--record``, then the
own checks and their bad inputs, the exception listing and check, the signal layer check, the
hand-off views, the reports and their read-back. ``make signoff`` exited 0 after 39 minutes
(2,337 s). The synthesized netlist and the routed DEF are byte for byte those of the second
route-5 build made in the working tree at 8 threads.

The run's name is new: no committed table names a run any more (design review G-5), and the
rebuilt check found the pad list and the I/O budget table that the run built equal to the
committed ones.

Sign-off command
----------------

::

   PASS  rebuilt      2 of 2 items passed, 0 s
   PASS  antenna      1 of 1 items passed, 64 s
   PASS  bench        18 of 18 items passed, 81 s
         note: the runs took 76 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 106 s
   PASS  slack        42 of 42 items passed, 149 s
   PASS  clocks       16 of 16 items passed, 232 s
   OPEN  routing      5 of 6 items passed, 559 s
         fail top_layer: 43 nets above Metal5: adc_clamp on TopMetal2 at 105.000 1905.000 um, ...
   PASS  power        5 of 5 items passed, 595 s
   PASS  gatesim      24 of 24 items passed, 631 s
   PASS  rtl          7 of 7 items passed, 985 s
   PASS  drc          3 of 3 items passed, 1038 s
   PASS  mutants      2 of 2 items passed, 1139 s
         note: survivor 15 (all): rtl/spi_port.sv:91: u_core.u_spi_port.bit_count[0] stuck at 1
   PASS  lvs          25 of 25 items passed, 1400 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN dragonet (not signed off): 28 passed; open: routing; not applicable: lock,
   frozen, levels, faults, record

The lock check had nothing to compare in a clone outside the project's working folder, as in
signoff-12. The bench's twelve runs took 76 s in all, against under 40 s in signoff-12; the advice is 40
s. CI (ci-5), with no other run beside it, took 68 s, so most of the rise comes from the gated
clocks in the simulator, not from the load.

.. list-table:: Figures against release 1.0 (signoff-12)
   :header-rows: 1

   * - Figure
     - signoff-12 (1.0)
     - signoff-13 (1.1)
   * - power on the workload (typical corner)
     - 65.66 mW
     - 39.33 mW
   * - clock network, sequential, combinational power
     - 16.04, 37.94, 7.74 mW
     - 10.30, 19.44, 6.49 mW
   * - SRAM and pad power
     - 0.77, 3.18 mW
     - 0.77, 2.32 mW
   * - logic cells, registers
     - 57,056, 9,028
     - 48,253, 9,028
   * - clock gates, registers behind them
     - 2, 2,339
     - 173, 6,825
   * - func setup / hold, slow
     - +0.834 / +0.235 ns
     - +0.597 / +0.284 ns
   * - func setup / hold, typical
     - +3.347 / +0.127 ns
     - +3.236 / +0.156 ns
   * - func setup / hold, fast
     - +4.700 / +0.057 ns
     - +4.619 / +0.078 ns
   * - shift setup / hold, slow
     - +3.683 / +0.251 ns
     - +2.718 / +0.243 ns
   * - shift setup / hold, typical
     - +3.757 / +0.087 ns
     - +3.120 / +0.139 ns
   * - shift setup / hold, fast
     - +3.748 / +0.031 ns
     - +3.396 / +0.068 ns
   * - core_clk insertion at registers, slow (earliest, mean, latest)
     - 2.995, 3.073, 3.240 ns
     - 3.944, 4.064, 4.177 ns
   * - port skew of scan_clk (shift, slow)
     - 1.280 ns
     - 0.737 ns
   * - utilization
     - 58.5% routed, 54.38% netlist cells
     - 56.2% routed, 51.77% netlist cells
   * - IR drop, worst DC current density
     - 0.53%, 0.824 of the limit
     - 0.32%, 0.485 of the limit
   * - coverage, lines and branches
     - 98.55%, 97.90%
     - 98.58%, 97.84%
   * - mutants, all and control
     - 29 of 30, 19 of 20
     - 29 of 30, 20 of 20
   * - latency, cycles per sample
     - 43, 10.0
     - 43, 10.0

The core_clk figures are the sign-off timing's arrivals at the 8,751 register clock pins in the
functional mode (its ``sta.tsv``). The insertion rose by about 1 ns, the gate and the subtree
below it, and the spread stayed at 0.23 ns. DRC is clean on the kit's main rules and density,
with the extra rules left out as in every release run of this size, and LVS matched 25 of 25.

Enable checks at the clock gates
--------------------------------

The sign-off timing holds each gate's enable to setup and hold against the gate's own clock
pin. Read from the run's timing tables (``sta.tsv``, the 173 GATE pins, paths from rst_n left
out since their bound is the raw reset's):

.. list-table:: Worst enable slack at the gates (ns)
   :header-rows: 1

   * - Mode
     - Setup, slow
     - Hold, slow
     - Hold, fast
   * - func
     - +1.343 (canceller increment gate, from stage[0])
     - +0.808 (video input sample gate)
     - +0.278 (sync separator gap count gate, from in_valid)
   * - shift
     - +43.174
     - +0.741
     - +0.234

Each gate sits at its registers. ``make gate-distance`` on the run's routed DEF follows each
gate's clock through the tree's buffers and inverters to its registers, and puts the 173 gates,
with 6,825 registers behind them, at a median of 9.8 um (mean 29.8 um) from the centroid of
their registers, measured between cell centres. The farthest register lies a median of 69.3 um
from that centroid. The largest distances are those of release 1.0's two domain gates, 370 um
for the averager's 325 registers and 136 um for the LMS engine's 2,014, and 146 um for one
coefficient bank gate of 24 registers.

An earlier count from a router session that was not kept gave a median of 11.6 um and a mean of
31.1 um (366, 140 and 143 um for those gates). It measured between cell origins, and the script
gives exactly those figures with ``--origins``. A register (16.8 um wide) has its origin about
4.3 um further from its centre than a gate (8.16 um), so the origins move each distance by up to
4.5 um, and 119 of the 173 gates come out farther.

Power by unit
-------------

``make unit-power`` splits the run's per-instance power by unit (``doc/power/unit_power_1.1.rst``),
and ``make unit-power-compare`` sets it beside signoff-12's (``doc/power/unit_power_compare.rst``).

.. list-table:: Power by unit on the workload (mW, total of clock, sequential and combinational)
   :header-rows: 1

   * - Unit
     - 1.0
     - 1.1
   * - canceller
     - 16.745
     - 9.690
   * - remixer
     - 8.671
     - 5.712
   * - decimator
     - 7.536
     - 4.617
   * - interpolator
     - 3.912
     - 2.525
   * - carrier NCO
     - 3.768
     - 1.946
   * - register file
     - 2.107
     - 0.439
   * - video output
     - 1.287
     - 0.368
   * - sync separator
     - 0.752
     - 0.262
   * - video input
     - 0.382
     - 0.274
   * - reference averager, LMS engine, clock and reset, SPI port
     - 1.290
     - 1.293
   * - clock tree
     - 16.026
     - 9.877
   * - total
     - 65.665
     - 39.328

Own checks
----------

Every own check passed, and each failed as expected on its bad input: four-state reset (1,500
core_clk cycles, no unknown output pad, RTL and netlist), utilization 51.77% against the ceiling
of 57%, current density 0.485 of the limit, pad ring 64 of 64, scan shift (chains of 2,257,
2,257, 2,258 and 2,256 registers, 16,385 bits with no miss; broken chain and unknown length
caught), timing exceptions (20 over 35,998 endpoints; blanket false path caught), the signal
layers (every segment on Metal1 to Metal5), the pad list and I/O budget bad inputs. The views
read back: abstract 2,490 um square with 43 signal pins, netlists of 60,329 and 146,401
instances, every corner's SPEF within 0.5% of the run's, and 96 pin groups of the Liberty views
compared with flat timing.
