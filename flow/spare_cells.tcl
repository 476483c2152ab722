# spare cells for later fixes in metal
# Groups on a regular grid over the core, each with the gates that a metal-only fix of this
# design most often takes, the two of the update bus fix among them. Every input is tied low
# through tie cells of at most eight loads, for the kit's fanout limit, and every output is
# left open. A grid point over a memory or its halo takes no group. No spare flip-flop is
# placed, because the scan chains and the reset check would have to take it in.

set spare_kinds {
    nand2 sg13g2_nand2_1 nand2 sg13g2_nand2_1 nor2 sg13g2_nor2_1 and2 sg13g2_and2_1
    aoi21 sg13g2_a21oi_1 inv sg13g2_inv_1 inv sg13g2_inv_1 buf sg13g2_buf_1 mux2 sg13g2_mux2_1
}
set spare_grid 9
set spare_tie_loads 8

# grid points clear of the memories and their placement halo of 40 um
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {int(40 * $dbu)}]
set blocked {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend blocked [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set spare_points {}
for {set row 0} {$row < $spare_grid} {incr row} {
    for {set column 0} {$column < $spare_grid} {incr column} {
        set x [expr {[$core xMin] + int(($column + 0.5) * [$core dx] / $spare_grid)}]
        set y [expr {[$core yMin] + int(($row + 0.5) * [$core dy] / $spare_grid)}]
        set clear 1
        foreach box $blocked {
            lassign $box x0 y0 x1 y1
            if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
                set clear 0
            }
        }
        if {$clear} {
            lappend spare_points [list $row $column $x $y]
        }
    }
}

# groups
set spare_groups {}
set tie_master [$db findMaster sg13g2_tielo]
foreach point $spare_points {
    lassign $point row column x y
    set prefix spare_${row}_${column}
    set cells {}
    set inputs {}
    foreach {kind master_name} $spare_kinds {
        set index 0
        while {[$block findInst ${prefix}_${kind}_$index] ne "NULL"} {
            incr index
        }
        set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
        lappend cells $inst
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                lappend inputs $iterm
            }
        }
    }
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_loads} {
        set tie_index [expr {$first / $spare_tie_loads}]
        set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$tie_index]
        set net [odb::dbNet_create $block ${prefix}_low_$tie_index]
        [$tie findITerm L_LO] connect $net
        foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_loads - 1}]] {
            $iterm connect $net
        }
        lappend cells $tie
    }
    foreach inst $cells {
        $inst setDoNotTouch 1
    }
    lappend spare_groups [list $x $y $cells]
}
set spare_count 0
foreach group $spare_groups {
    incr spare_count [llength [lindex $group 2]]
}
puts "spare cells: [llength $spare_groups] groups of the $spare_grid by $spare_grid grid, $spare_count cells with their ties"
