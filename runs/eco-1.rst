eco-1: hold ECO on the routed database of route-2
=================================================

signoff-3 left one hold miss in shift mode at the fast corner, -0.045 ns on the scan chain step
from ``u_core.u_spi_port.req_wdata[26]`` (spi_clk tree) into
``u_core.u_remixer.phase_buffer[32][3]/SCD`` (core_clk tree). Hold in shift mode was repaired only
at the clock tree stage, from placement estimates, and the routed path came out 0.145 ns below
that stage's figure.

The new stage ``make eco`` (``flow/eco_hold.tcl``) reads the routed database with the parasitics
of signoff-3, times both modes at the slow and the fast corner, pads only the endpoints under
0.05 ns with every placed cell locked, and routes only the touched nets again. The final report,
DEF and GDS are then made from its database. The run took about a minute, and the GDS with fill
14 minutes.

::

   [INFO RSZ-0032] Inserted 2 hold buffers.
   PASS  electrical   19 of 19 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/hold/shift/fast_1p32V_m40C: nothing fails under the pending row
         dragonet:slack:hold/shift/fast_1p32V_m40C: remove the row

.. list-table:: signoff-3 against eco-1 (sign-off slack and electrical checks only)
   :header-rows: 1

   * - Figure
     - signoff-3
     - eco-1
   * - functional setup, slow
     - +0.761 ns
     - +0.761 ns
   * - functional hold, fast
     - +0.041 ns
     - +0.056 ns
   * - shift setup, slow
     - +1.141 ns
     - +1.141 ns
   * - shift hold, fast
     - -0.045 ns
     - +0.056 ns
   * - cells added, nets routed again
     - 
     - 2, 4

The only failure left was the pending row of the repaired miss, which is removed. DRC, LVS,
routing, antenna, gatesim and equivalence were not run on this layout; the next layout comes from
the reduced netlist and gets a whole sign-off run.
