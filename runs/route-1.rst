route-1: clock trees, routing and GDS
=====================================

The netlist synthesized from the RTL and constraints of commit 6cfe880 (16 taps) was taken
through the floorplan and placement, the clock trees with timing repair after the constraints
were read again, global and detailed routing, fill cells, the GDS merge, the seal ring and the
fill (``make cts grt route gds``). Each stage ran from the saved database of the one before on
8 threads.

An earlier pass on the netlist of the day's older RTL settled the settings. It was run on a die
held at 2,680 um, because the floorplan of that netlist stopped on the pad strap fault of place-2
(FLW-0733), and its numbers are not used here. It showed two faults of the GDS step that were
fixed before this run. The first fill kept Activ and GatPoly fill out of every instance outline,
the grid's vias included, and reached 8.4% GatPoly against the rule's 15% minimum. The vias are
now left out of the keep-out, the rows take the wide fill cells, whose Activ and GatPoly count,
and Activ and GatPoly fill alternate as a checkerboard. Metal2 reached 22.9% against 35%, so a
second pass of 1 um squares now fills between the wires of the core.

Clock trees
-----------

.. list-table:: Trees built at the clock tree stage (slow corner, placement parasitics)
   :header-rows: 1

   * - Clock
     - Sinks
     - Latency
     - Skew
     - Largest register slew
   * - core_clk
     - 10,766
     - 3.02 to 3.75 ns
     - 730 ps
     - 86 ps
   * - vid_clk
     - 158
     - 2.04 to 2.05 ns
     - 6.5 ps
     - 58 ps
   * - spi_clk
     - 110
     - 1.79 to 2.35 ns
     - 560 ps
     - 53 ps

No clock net drives more than 8 pins. The tree builder left the buffer distance at up to 301 um
(CTS-0945), because the rows beside the SRAM halos lie further apart than the 160 um asked.
Every register on a port path lies within 3 ps of its clock's mean arrival, far inside the 2% of
the period (0.74 ns for vid_clk, 2 ns for spi_clk). The falling-edge MISO register is judged by
its falling arrival and lies 92 ps early. The SRAM clock pins are on the register tree and
arrive 0.00 to 0.73 ns before the mean of the core_clk registers, so they were left where the
builder put them. Setup repair after the tree removed 1,024 buffers, inserted 934 and resized
6,106 cells. Hold repair at the fast corner with a margin of 0.1 ns inserted 214 buffers for 167
endpoints.

Routing
-------

Global routing used Metal2 to Metal5 with adjustments of 0.65, 0.5, 0.15 and 0.15. Its first
routes overflowed on 3,813 edges and its repair iterations brought that to one gcell edge, one
track over the adjusted capacity of Metal2, with free tracks left under it (GRT-9010). The
tightest area, at (2160, 1944) um, is at 102% of what detailed routing can fill, and the layers
are 17% used on average. Timing was met at that stage, so detailed routing went ahead. It ended
with no violations after five optimization iterations, and no antenna violation was found after
global or detailed routing.

::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   [INFO GRT-0018] Total wirelength: 6007003 um
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

.. list-table:: Timing by stage, setup at the slow corner and hold at the fast one (ns)
   :header-rows: 1

   * - Stage
     - core_clk setup
     - vid_clk setup
     - spi_clk setup
     - Hold, worst clock
     - Utilization
   * - placement (ideal clocks)
     - +0.570
     - +6.286
     - +18.897
     - +0.313
     - 56%
   * - clock tree, repaired
     - +0.995
     - +4.207
     - +16.502
     - +0.100
     - 57%
   * - global route
     - +0.948
     - +4.460
     - +17.323
     - +0.101
     - 57%
   * - routed, extracted (stock final report)
     - +0.92 (all clocks)
     -
     -
     - no violation
     - 57%

TNS was zero at every stage. The stage runtimes were 29 s for the clock trees, 13 s for global
routing and 9 s for detailed routing. The final report of the stock flow still lists 66 slew and
41 capacitance violations: the 20 output pads drive the 10 pF board load beyond their Liberty
limits, which the sign-off configuration lists as board loads, and the ADC data inputs see a
board slew of 2.90 ns against the input pad's 2.51 ns limit.

GDS and fill
------------

The stock merge added the pad cells, bond pads and SRAM views. The kit's seal ring script drew
the ring for the 2,690 um die, and the ring and the fill were then written flat into the top
cell. Activ and GatPoly fill stays 1.1 um clear of every cell outline. Metal fill stays clear of
the pads, bond pads and SRAMs and 0.42 um (3 um on the top metals) from drawn metal, in squares of
4.5 um in open areas and 1 um between the wires of the core. The fill took 10 minutes.

.. list-table:: Global density over the die after fill, from the fill log of this run
   :header-rows: 1

   * - Layer
     - Density
     - Rule
   * - Activ
     - 36.9%
     - 35% to 55%
   * - GatPoly
     - 17.4%
     - at least 15%
   * - Metal1
     - 44.1%
     - at least 35%
   * - Metal2
     - 32.6%
     - at least 35%, missed
   * - Metal3, Metal4, Metal5
     - 49.1%, 50.7%, 52.7%
     - at least 35%
   * - TopMetal1, TopMetal2
     - 48.4%, 42.6%
     - at least 25%

Metal2 misses its minimum because the routed core leaves few gaps of 1.84 um between its wires.
A third pass of 0.6 um squares on the same database only reached 33.3%, so narrow bars between
free tracks were added for the next run (route-2).

Not checked here
----------------

The density and DRC decks were not run on their own, the sign-off run reads them. The stricter
antenna deck for nets into the SRAMs was not run. No IR drop figure of the flow is quoted,
because the stock report feeds the grid over all its straps.

.. image:: routed.png
   :width: 320
