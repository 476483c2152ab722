# spare groups at their grid points, legalized with the placed cells
# Each group's cells start at its grid point and the legalizer spreads them over the nearest free
# sites, moving placed cells as little as it can. The hold repair after routing leaves them alone,
# since they are dont_touch.
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(DRAGONET_FLOW)/spare_cells.tcl

foreach group $spare_groups {
    lassign $group x y cells
    foreach inst $cells {
        $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
        $inst setPlacementStatus PLACED
    }
}
global_connect
detailed_placement
check_placement -verbose

set spare_distance 0
foreach group $spare_groups {
    lassign $group x y cells
    foreach inst $cells {
        set box [$inst getBBox]
        set distance [expr {abs([$box xCenter] - $x) + abs([$box yCenter] - $y)}]
        set spare_distance [expr {max($spare_distance, $distance)}]
    }
}
puts [format "spare cells at most %.1f um from their grid points" [expr {$spare_distance / double([$block getDbUnitsPerMicron])}]]
