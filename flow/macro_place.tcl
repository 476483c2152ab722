set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y
set core_box [$block getCoreArea]

set placed {}
foreach {bank master orient x y} $::env(MACRO_SITES) {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match "*${bank}*" [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        utl::error FLW 710 "$bank: [llength $found] instances of $master"
    }
    set inst [lindex $found 0]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
    lappend placed [$inst getName]
    puts [format "macro %-40s %s %s at %.3f %.3f" [$inst getName] $master $orient $x $y]

    # keep-out around the macro, clipped to the core
    set box [$inst getBBox]
    set keep_x0 [expr {max([$box xMin] - round($halo_x * $dbu), [$core_box xMin])}]
    set keep_y0 [expr {max([$box yMin] - round($halo_y * $dbu), [$core_box yMin])}]
    set keep_x1 [expr {min([$box xMax] + round($halo_x * $dbu), [$core_box xMax])}]
    set keep_y1 [expr {min([$box yMax] + round($halo_y * $dbu), [$core_box yMax])}]
    odb::dbBlockage_create $block $keep_x0 $keep_y0 $keep_x1 $keep_y1
}

foreach inst [$block getInsts] {
    if {[$inst isBlock] && [lsearch -exact $placed [$inst getName]] < 0} {
        utl::error FLW 711 "macro [$inst getName] has no site in the floorplan"
    }
}

# Tie cells that the tie fanout repair placed may sit under a macro. They are unplaced here,
# and global placement gives them a place.
foreach inst [$block getInsts] {
    if {![$inst isBlock] && ![$inst isPad] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus NONE
    }
}
