source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]

proc is_fill {inst} {
    return [string match sg13g2_fill_* [[$inst getMaster] getName]]
}

proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] \
            [$inst getOrient] [$inst getPlacementStatus]]
    }
    return $places
}

proc net_pins {block} {
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        foreach bterm [$net getBTerms] {
            lappend pins [$bterm getName]
        }
        dict set nets [$net getName] [lsort $pins]
    }
    return $nets
}

set places_before [cell_places $block]
set pins_before [net_pins $block]

# patch and spares
source $::env(DRAGONET_FLOW)/route_layers.tcl
global_route -start_incremental
source $::env(DRAGONET_FLOW)/eco_patch.tcl
source $::env(DRAGONET_FLOW)/spare_cells.tcl

# The patch's cells go beside the register whose loads they take over, each spare group at its
# grid point. A cell takes the nearest run of fill cells in the rows around its place that is
# wide enough, the fill cells under it are taken out, and no other cell moves. The gaps are
# filled again after routing.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_orient {}
foreach row [$block getRows] {
    dict set row_orient [[$row getBBox] yMin] [$row getOrient]
}
set row_ys [lsort -integer [dict keys $row_orient]]
set fills {}
foreach inst [$block getInsts] {
    if {[is_fill $inst]} {
        set box [$inst getBBox]
        dict lappend fills [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
}
set free {}
dict for {y items} $fills {
    set items [lsort -integer -index 0 $items]
    dict set fills $y $items
    set runs {}
    foreach item $items {
        lassign $item x0 x1
        if {[llength $runs] > 0 && [lindex $runs end 1] == $x0} {
            lset runs end 1 $x1
        } else {
            lappend runs [list $x0 $x1]
        }
    }
    dict set free $y $runs
}

set removed_fill 0
proc place_in_fill {inst x y} {
    global free fills row_orient row_ys removed_fill site_width
    set width [[$inst getMaster] getWidth]
    set nearest 0
    while {$nearest < [llength $row_ys] - 1 && [lindex $row_ys [expr {$nearest + 1}]] <= $y} {
        incr nearest
    }
    set best {}
    for {set step 0} {$step < [llength $row_ys]} {incr step} {
        set candidates {}
        foreach index [list [expr {$nearest - $step}] [expr {$nearest + $step + 1}]] {
            if {$index >= 0 && $index < [llength $row_ys]} {
                lappend candidates [lindex $row_ys $index]
            }
        }
        if {[llength $candidates] == 0} {
            break
        }
        set closest [tcl::mathfunc::min {*}[lmap row $candidates {expr {abs($row - $y)}}]]
        if {$best ne {} && $closest >= [lindex $best 0]} {
            break
        }
        foreach row $candidates {
            if {![dict exists $free $row]} {
                continue
            }
            foreach run [dict get $free $row] {
                lassign $run start end
                if {$end - $start < $width} {
                    continue
                }
                set left [expr {max($start, min($end - $width, $x - $width / 2))}]
                set left [expr {$start + ($left - $start) / $site_width * $site_width}]
                set cost [expr {abs($left + $width / 2 - $x) + abs($row - $y)}]
                if {$best eq {} || $cost < [lindex $best 0]} {
                    set best [list $cost $row $left $run]
                }
            }
        }
    }
    if {$best eq {}} {
        error "no run of fill sites for [$inst getName]"
    }
    lassign $best cost row left run
    set right [expr {$left + $width}]
    set kept {}
    foreach item [dict get $fills $row] {
        lassign $item x0 x1 fill
        if {$x1 > $left && $x0 < $right} {
            odb::dbInst_destroy $fill
            incr removed_fill
        } else {
            lappend kept $item
        }
    }
    dict set fills $row $kept
    set runs {}
    foreach other [dict get $free $row] {
        if {$other ne $run} {
            lappend runs $other
            continue
        }
        lassign $run start end
        if {$left > $start} {
            lappend runs [list $start $left]
        }
        if {$end > $right} {
            lappend runs [list $right $end]
        }
    }
    dict set free $row $runs
    $inst setOrient [dict get $row_orient $row]
    $inst setLocation $left $row
    $inst setPlacementStatus PLACED
    return $cost
}

set held_box [$held getBBox]
foreach inst $eco_cells {
    set distance [place_in_fill $inst [$held_box xCenter] [$held_box yCenter]]
    puts [format "eco %s placed %.1f um from %s" [$inst getName] [expr {$distance / double($dbu)}] [$held getName]]
}
set spare_distance 0
foreach group $spare_groups {
    lassign $group x y cells
    foreach inst $cells {
        set spare_distance [expr {max($spare_distance, [place_in_fill $inst $x $y])}]
    }
}
puts [format "eco fill cells taken out: %d, spare cells at most %.1f um from their grid points" \
    $removed_fill [expr {$spare_distance / double($dbu)}]]
check_placement -verbose
global_connect

# nets whose pins changed lose their wires and are routed again
set pins_after [net_pins $block]
set rerouted {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend rerouted $name
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
puts "eco nets routed again: [llength $rerouted]"
global_route -end_incremental
detailed_route -output_drc $reports/5_5_eco_function_drc.rpt -verbose 1
if {[repair_antennas -ratio_margin 10]} {
    detailed_route -output_drc $reports/5_5_eco_function_drc.rpt -verbose 1
}
if {![design_is_routed]} {
    error "nets left unrouted after the function ECO"
}
check_antennas -report_file $reports/5_5_eco_function_antennas.log
filler_placement -prefix ECO_FILL_ $::env(FILL_CELLS)
global_connect
check_placement -verbose

# every cell of the base keeps its master, place, orientation and status
set places_after [cell_places $block]
set changes [open $reports/5_5_eco_function_changes.rpt w]
set counts {added 0 fill_added 0 removed 0 fill_removed 0 changed 0}
dict for {name place} $places_after {
    if {![dict exists $places_before $name]} {
        set kind [expr {[string match sg13g2_fill_* [lindex $place 0]] ? "fill_added" : "added"}]
        dict incr counts $kind
        if {$kind eq "added"} {
            puts $changes "added $name [lindex $place 0] [lindex $place 1] [lindex $place 2]"
        }
    }
}
dict for {name place} $places_before {
    if {![dict exists $places_after $name]} {
        if {[string match sg13g2_fill_* [lindex $place 0]]} {
            dict incr counts fill_removed
        } else {
            dict incr counts removed
            puts $changes "removed $name $place"
        }
    } elseif {[dict get $places_after $name] ne $place} {
        dict incr counts changed
        puts $changes "changed $name $place to [dict get $places_after $name]"
    }
}
foreach name $rerouted {
    puts $changes "net $name"
}
puts $changes "summary $counts nets_rerouted [llength $rerouted]"
close $changes
puts "eco cells: $counts"
if {[dict get $counts removed] > 0 || [dict get $counts changed] > 0} {
    error "the function ECO removed or changed cells of the base: $reports/5_5_eco_function_changes.rpt"
}

# timing through the patch in the functional mode, from the router's extraction at nominal RC,
# which reads setup about 0.2 ns better than sign-off; sign-off times both modes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/5_5_eco_function.spef
read_spef $results/5_5_eco_function.spef
set_propagated_clock [all_clocks]
set timing [open $reports/5_5_eco_function_timing.rpt w]
foreach {corner kind} {slow max fast min} {
    foreach path [find_timing_paths -path_delay $kind -corner $corner -through [get_pins eco_upd_offer_gate/X] \
            -group_path_count 5 -endpoint_path_count 1] {
        set line [format "%s %s through the patch: slack %.3f from %s to %s" $corner $kind [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts $line
        puts $timing $line
    }
    set line [format "%s worst %s slack %.3f" $corner $kind [worst_slack -$kind -corner $corner]]
    puts $line
    puts $timing $line
}
close $timing

write_db $results/6_1_fill.odb
write_sdc -no_timestamp $results/6_1_fill.sdc
write_def $results/5_5_eco_function.def
