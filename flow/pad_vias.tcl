# The pad cells and bond pads join their own TopMetal1 and TopMetal2 through TopVia2 arrays of
# their own. Where a strap or a pad's pin gives the grid generator both layers of one supply over
# a pad, it adds an array there too, offset from the cell's, and the two break TV2.a and TV2.b of
# the kit's rules. Those added arrays join nothing that the cell does not join, so they are removed.
# Returns the number of vias removed.
proc remove_pad_vias {block} {
    set pads {}
    foreach inst [$block getInsts] {
        set class [[$inst getMaster] getType]
        if {[string match PAD* $class] || $class eq "COVER"} {
            set box [$inst getBBox]
            lappend pads [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set doomed {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    continue
                }
                foreach pad $pads {
                    lassign $pad x0 y0 x1 y1
                    if {[$box xMin] >= $x0 && [$box xMax] <= $x1 && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                        lappend doomed $box
                        break
                    }
                }
            }
        }
    }
    foreach box $doomed {
        odb::dbSBox_destroy $box
    }
    return [llength $doomed]
}
