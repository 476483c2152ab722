kit-drc-2: the release's Metal2 over the whole die
==================================================

kit-drc-1 checked the whole die with a trial fill whose Metal2 squares stood at the other
layers' pitches. The release fills Metal2 at the kit's smallest fill spacing (f054d26), so this
run checked Metal2 of the release's fill over the whole die once more, with that layer alone: the
GDS that the fill of f054d26 wrote on the working build (``flow/fill.py`` with the arguments of
the final GDS's rule in ``flow/flow.mk``; sha256 2b76010d..., equal to signoff-23's final GDS),
with every layer but Metal2's drawing, pin and fill purposes (10/0, 10/2, 10/22) deleted and the
hierarchy kept::

   # strip.py, run as $PYTHON_EXE strip.py final.gds final_metal2.gds
   import klayout.db as db, sys
   ly = db.Layout(); ly.read(sys.argv[1])
   keep = {(10, 0), (10, 2), (10, 22)}
   for index in list(ly.layer_indexes()):
       info = ly.get_info(index)
       if (info.layer, info.datatype) not in keep:
           ly.delete_layer(index)
   opts = db.SaveLayoutOptions(); opts.write_context_info = False
   ly.write(sys.argv[2], opts)

   $PYTHON_EXE scripts/kit_drc.py --gds final_metal2.gds --top dragonet_chip \
       --runner $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --margin 25 --whole-die Seal.n \
       --jobs 2 (the windows of make kit-drc-die) --run kit-drc-2

The rules that Metal2 fill meets are all in such a GDS: its width, space and largest width
(M2Fil.a1, M2Fil.b, M2Fil.a2), its space to drawn Metal2 (M2Fil.c) and its space to TRANS,
which the chip does not draw (M2Fil.d). The local and global density was judged by the kit's
density deck on the whole GDS before the commit, and by the sign-off's density check in
signoff-23.

Result
------

``KIT DRC PASS: no marker in 8 windows``, in 12.6 minutes (44 minutes of processor time). Every
window left 81 to 494 markers in the margin of its cuts, and each pad ring band 16 markers of
Slt.c.M2 that the pad cells give alone, with their own Metal2 and no other layer.

.. list-table:: Windows (um), from the run's report
   :header-rows: 1

   * - Window
     - Markers counted
     - In the margin of a cut
     - The kit's blocks' own
     - Run time (s)
   * - south
     - 0
     - 418
     - Slt.c.M2 16
     - 149
   * - north
     - 0
     - 81
     - Slt.c.M2 16
     - 165
   * - west
     - 0
     - 194
     - Slt.c.M2 16
     - 106
   * - east
     - 0
     - 320
     - Slt.c.M2 16
     - 101
   * - core_sw
     - 0
     - 494
     - none
     - 244
   * - core_se
     - 0
     - 346
     - none
     - 238
   * - core_nw
     - 0
     - 386
     - none
     - 249
   * - core_ne
     - 0
     - 399
     - none
     - 241

With Metal2 alone the GDS's extent, and so each band's checked part, ends at the outermost Metal2
shape, 32.2 um inside the die's edge.
