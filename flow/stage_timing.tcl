# setup at the slow corner and hold at the fast one, by clock, for the stage in ::timing_stage
set reports $::env(REPORTS_DIR)
set timing [open $reports/${::timing_stage}_timing.rpt w]
foreach clock [all_clocks] {
    set group [get_name $clock]
    foreach {check corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $check -corner $corner -path_group $group \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set worst [find_timing_paths -path_delay $check -corner $corner -path_group $group -group_path_count 1]
        if {[llength $worst] == 0} {
            puts $timing [format "%-5s %-4s %-10s no path" [expr {$check eq "max" ? "setup" : "hold"}] $corner $group]
            continue
        }
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [$path slack]}]
        }
        puts $timing [format "%-5s %-4s %-10s wns %8.3f tns %10.3f failing %6d" \
            [expr {$check eq "max" ? "setup" : "hold"}] $corner $group \
            [sta::time_sta_ui [[lindex $worst 0] slack]] [sta::time_sta_ui $tns] [llength $paths]]
    }
}

# enable checks at the clock gates
set gate_pins [get_pins -quiet -of_objects [get_cells -quiet -filter "ref_name == sg13g2_slgcp_1" *] -filter "name == GATE"]
foreach {check corner} {max slow min fast} {
    set label [expr {$check eq "max" ? "setup" : "hold"}]
    set worst {}
    if {[llength $gate_pins] > 0} {
        set worst [find_timing_paths -to $gate_pins -path_delay $check -corner $corner -group_path_count 1]
    }
    if {[llength $worst] == 0} {
        puts $timing [format "%-5s %-4s %-10s no path" $label $corner "gates"]
        continue
    }
    set failing [find_timing_paths -to $gate_pins -path_delay $check -corner $corner \
        -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
    set slack [[lindex $worst 0] slack]
    foreach path $worst {
        set slack [expr {min($slack, [$path slack])}]
    }
    puts $timing [format "%-5s %-4s %-10s wns %8.3f failing %6d of %d" $label $corner "gates" \
        [sta::time_sta_ui $slack] [llength $failing] [llength $gate_pins]]
}
close $timing
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded \
    -fields {slew capacitance fanout} > $reports/${::timing_stage}_setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 3 -format full_clock_expanded \
    > $reports/${::timing_stage}_hold_paths.rpt
report_design_area
