set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(REPORTS_DIR)
set failures {}

# layout for the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def

# The constraints are read again with the queries counting empty matches, because the
# canonical SDC of the flow has already dropped whatever matched nothing. Hooks run inside
# a proc, so the wrappers share their state through globals.
set ::unmatched {}
set ::value_options {-of_objects -filter -hsc}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command counted_$command
    proc $command {args} [string map [list COMMAND $command] {
        set options {}
        set patterns {}
        set take_value 0
        foreach word $args {
            if {$take_value} {
                lappend options $word
                set take_value 0
            } elseif {[string index $word 0] eq "-"} {
                lappend options $word
                set take_value [expr {[lsearch -exact $::value_options $word] >= 0}]
            } else {
                lappend patterns {*}$word
            }
        }
        if {[lsearch -exact $options -quiet] < 0 && [lsearch -exact $options -of_objects] < 0} {
            foreach pattern $patterns {
                if {[llength [counted_COMMAND -quiet {*}$options $pattern]] == 0} {
                    lappend ::unmatched "COMMAND $pattern"
                }
            }
        }
        return [counted_COMMAND {*}$args]
    }]
}
source $::env(DRAGONET_SDC)
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command {}
    rename counted_$command $command
}
foreach miss $::unmatched {
    puts "constraint matches nothing: $miss"
}
if {[llength $::unmatched] > 0} {
    lappend failures "[llength $::unmatched] constraint queries match nothing"
}

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
estimate_parasitics -placement

# unconstrained endpoints and other setup faults
set setup_report $reports/place_check_setup.rpt
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops > $setup_report
set handle [open $setup_report]
set setup_text [string trim [read $handle]]
close $handle
if {$setup_text ne ""} {
    lappend failures "check_setup: [lindex [split $setup_text "\n"] 0]"
}

# timing at the slow corner for setup, both corners for hold
set timing [open $reports/place_timing.rpt w]
foreach clock [all_clocks] {
    set group [get_name $clock]
    set worst [find_timing_paths -path_delay max -corner slow -path_group $group -group_path_count 1]
    if {[llength $worst] == 0} {
        puts $timing [format "setup slow %-12s no path" $group]
        continue
    }
    set tns 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -path_group $group \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
        set tns [expr {$tns + [$path slack]}]
    }
    puts $timing [format "setup slow %-12s wns %8.3f tns %10.3f" $group \
        [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $tns]]
}
set worst [find_timing_paths -path_delay max -corner slow -group_path_count 1 -sort_by_slack]
puts $timing [format "setup slow %-12s wns %8.3f" all [sta::time_sta_ui [[lindex $worst 0] slack]]]
foreach corner {slow fast} {
    set worst [find_timing_paths -path_delay min -corner $corner -group_path_count 1]
    if {[llength $worst] > 0} {
        puts $timing [format "hold %-5s worst %8.3f" $corner [sta::time_sta_ui [[lindex $worst 0] slack]]]
    }
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/place_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 > $reports/place_hold_paths.rpt

# SRAM read and address paths
set sram_report $reports/place_sram_paths.rpt
close [open $sram_report w]
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set name [$inst getName]
    report_checks -path_delay max -corner slow -from [get_pins $name/A_CLK] \
        -format full_clock_expanded >> $sram_report
    report_checks -path_delay max -corner slow -to [get_pins "$name/A_ADDR*"] \
        -format full_clock_expanded >> $sram_report
}

# legal placement
set violation_report $reports/place_violations.rpt
file delete $violation_report
if {[catch {check_placement -verbose -report_file_name $violation_report} message]} {
    lappend failures "check_placement: $message"
} elseif {[file exists $violation_report] && [file size $violation_report] > 0} {
    lappend failures "placement violations in $violation_report"
}

# macros inside the core, unrotated, fixed and apart
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![$inst isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach {other other_box} $macro_boxes {
        if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax]
                && [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
            lappend failures "[$inst getName] overlaps $other"
        }
    }
    lappend macro_boxes [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[lsearch -exact {R0 MX} [$inst getOrient]] < 0} {
        lappend failures "[$inst getName] is placed [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] \
            || [$box yMax] > [$core yMax]} {
        lappend failures "[$inst getName] lies outside the core"
    }
    if {[lsearch -exact {FIRM LOCKED COVER} [$inst getPlacementStatus]] < 0} {
        lappend failures "[$inst getName] is not fixed"
    }
}

# supplies of every placed cell
if {[catch {source $::env(DRAGONET_FLOW)/supply_check.tcl} message]} {
    lappend failures $message
}

# density map in 100 um bins, cell area over row area
set bin [expr {100 * $dbu}]
set columns [expr {int(ceil(([$core xMax] - [$core xMin]) / double($bin)))}]
set rows [expr {int(ceil(([$core yMax] - [$core yMin]) / double($bin)))}]
array set cell_area {}
array set row_area {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y [expr {([$box yMin] - [$core yMin]) / $bin}]
    set x [$box xMin]
    while {$x < [$box xMax]} {
        set column [expr {($x - [$core xMin]) / $bin}]
        set piece_end [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
        set key $column,$row_y
        if {![info exists row_area($key)]} {
            set row_area($key) 0.0
        }
        set row_area($key) [expr {$row_area($key) + double($piece_end - $x) * [$box dy]}]
        set x $piece_end
    }
}
foreach inst [$block getInsts] {
    if {[$inst isBlock] || [$inst isPad] || [$inst getPlacementStatus] eq "NONE"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]} {
        continue
    }
    set key [expr {([$box xMin] - [$core xMin]) / $bin}],[expr {([$box yMin] - [$core yMin]) / $bin}]
    set cell_area($key) [expr {([info exists cell_area($key)] ? $cell_area($key) : 0) \
        + double([$box dx]) * [$box dy]}]
}
set density [open $reports/place_density.rpt w]
set peak 0.0
for {set y [expr {$rows - 1}]} {$y >= 0} {incr y -1} {
    set line {}
    for {set x 0} {$x < $columns} {incr x} {
        set key $x,$y
        if {![info exists row_area($key)] || $row_area($key) < 0.2 * $bin * $bin} {
            lappend line "  ."
            continue
        }
        set share [expr {([info exists cell_area($key)] ? $cell_area($key) : 0) / $row_area($key)}]
        set peak [expr {max($peak, $share)}]
        lappend line [format "%3d" [expr {round(100 * $share)}]]
    }
    puts $density [join $line " "]
}
puts $density [format "peak bin %.0f%%" [expr {100 * $peak}]]
close $density

report_design_area
foreach failure $failures {
    puts "place check: $failure"
}
if {[llength $failures] > 0} {
    utl::error FLW 750 "[llength $failures] placement checks failed, see above"
}
