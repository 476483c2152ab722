kit-drc-1: the kit's main and maximal decks on the whole die of release 1.7
===========================================================================

The kit's runner ran the main deck and the maximal deck, without the density rules, on eight
windows that cover the die of release 1.7's layout: the four pad ring bands (south and north
0 to 2,200 um by 400 um, west and east 400 um by 1,400 um) and the core in four quarters of
700 um. The layout was the working build of the rule ECO (flow variant eco17) with the files of
5c0776a: final DEF e90dd967..., which signoff-23 built again from the release commit, and final
GDS 9e2b1253..., whose Metal2 fill still stood at the pitches of the other layers. The release
fills Metal2 more densely (f054d26, after the sign-off's density check of the trial build failed
in two windows), and kit-drc-2 checked that layer over the whole die. The command was the window
check of that commit, with the windows that ``make kit-drc-die`` now names::

   make kit-drc RELEASE_LAYOUT=1 REPORTS_RUN=trial    (KIT_DRC_WINDOWS as KIT_DRC_DIE_WINDOWS is now, 4 jobs)

It took 80 minutes with four windows side by side (566 minutes of processor time); each core
quarter took 47 to 52 minutes, window and blocks alone together, and the maximal deck was the
larger part of the long windows (16 and 18 minutes of the south and north bands' 22 and 20).

Result
------

No marker of either deck is left in any window but those of Seal.n, which wants the
passivation round the seal ring unbroken and which every window's cut breaks: 13 at the ring's
corners in each of the south and north bands and 1 in each of the west and east bands. This run
counted them and ended ``KIT DRC FAIL: 28 markers``; the check lists them since b8feaab as a rule
of the whole die, which the sign-off's DRC runs on the whole die. No TV2, fill, metal, via,
device or latch-up marker touched a window.

.. list-table:: Windows (um), from the run's report
   :header-rows: 1

   * - Window
     - Markers counted (all Seal.n)
     - In the margin of a cut
     - The kit's blocks' own, not counted
     - Run time (s)
   * - south, 0 to 2,200 by 0 to 400
     - 13
     - 10,280
     - Pad.aR 2, Pad.d1R 22, Pad.fR 202, Pad.kR 2,304
     - 2,274
   * - north, 0 to 2,200 by 1,800 to 2,200
     - 13
     - 13,753
     - Pad.d1R 18, Pad.fR 271, Pad.kR 2,304
     - 2,508
   * - west, 0 to 400 by 400 to 1,800
     - 1
     - 5,110
     - Pad.d1R 16, Pad.fR 180, Pad.kR 2,304, metal1_pin_Offgrid 12
     - 944
   * - east, 1,800 to 2,200 by 400 to 1,800
     - 1
     - 7,580
     - Pad.d1R 16, Pad.fR 192, Pad.kR 2,304
     - 717
   * - core_sw, 400 to 1,100 by 400 to 1,100
     - 0
     - 5,861
     - metal1_pin_Offgrid 1,024
     - 2,819
   * - core_se, 1,100 to 1,800 by 400 to 1,100
     - 0
     - 4,125
     - metal1_pin_Offgrid 1,024
     - 2,815
   * - core_nw, 400 to 1,100 by 1,100 to 1,800
     - 0
     - 5,707
     - metal1_pin_Offgrid 1,184
     - 3,134
   * - core_ne, 1,100 to 1,800 by 1,100 to 1,800
     - 0
     - 2,592
     - metal1_pin_Offgrid 1,108
     - 3,032

The markers that the kit's blocks give alone, in the same window and at the same place, are
the SRAMs' Metal1 pins 1 nm off the 5 nm grid (``RM_IHPSG13_1P_BLDRV`` at (0.001, 3.9) in the
cell) and recommended pad rules of the pads and bond pads: TopVia2 under the passivation
opening (Pad.kR), and the Pad.aR, Pad.d1R and Pad.fR markers where the bond pads abut their pads,
which the sign-off notes for the kit's pads as well. The markers in the margin are those of the
cut: fill squares, wires, wells and contacts cut short at a window's edge inside the die.

Before and after
----------------

The merged TopVia2 cuts where the grid generator's array lay over the cell's own array at the
pin of pad_vdd_s, in release 1.6 (left), and the cell's own array alone in release 1.7
(right); (842, 270) to (912, 300) um, TopMetal1 blue, TopMetal2 red, TopVia2 black::

   $PYTHON_EXE scripts/gds_crop_picture.py --gds build/flow/release16.gds --box 842 270 912 300 \
       --layer 126/0:90caf9 --layer 134/0:ef9a9a --layer 133/0:212121:solid --png kit-drc-1-release16.png --size 240

.. image:: kit-drc-1-release16.png
   :width: 240
   :alt: merged TopVia2 bars over the pin of pad_vdd_s in release 1.6

.. image:: kit-drc-1-release17.png
   :width: 240
   :alt: the pad's own TopVia2 array at the same place in release 1.7

On release 1.6's GDS the same decks found TV2.a and TV2.b at those arrays and M1Fil.a1 to
M5Fil.a1 on the narrow fill (``make kit-drc-bad`` in signoff-23).
