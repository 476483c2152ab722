foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach liberty $::env(TIMING_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(TIMING_NETLIST)
link_design dragonet_chip
read_spef $::env(TIMING_SPEF)

# The shift constraints are read without their scan_en constant in this session only, and the
# sign-off modes keep it. A shift mode with scan_en free would bring these paths into sign-off, and
# every scan flop's clock-to-output arcs of both SCE values with them.
set output $::env(TIMING_OUT)
set input [open $::env(TIMING_SDC)]
set kept {}
set dropped 0
foreach line [split [read $input] "\n"] {
    if {[regexp {^\s*set_case_analysis\s+1\s+\[get_ports\s+scan_en\]\s*$} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
close $input
if {$dropped != 1} {
    puts "FAIL  $::env(TIMING_SDC) sets scan_en to 1 in $dropped lines, where one was expected"
    exit 1
}
set derived [file rootname $output].sdc
set file [open $derived w]
puts $file [join $kept "\n"]
close $file
source $derived
set_propagated_clock [all_clocks]

# pad budget
set_input_delay -clock scan_clk -max $::env(SCAN_EN_INPUT_MAX) [get_ports scan_en]
set_input_delay -clock scan_clk -min $::env(SCAN_EN_INPUT_MIN) [get_ports scan_en]

# test enable pins by class
set classes {scan_flop sg13g2_sdf* clock_gate sg13g2_slgcp*}
set class_of [dict create]
set pin_of [dict create]
foreach {class pattern} $classes {
    foreach cell [get_cells -quiet -filter "ref_name =~ $pattern" *] {
        set pin [get_pins -of_objects $cell -filter "name == SCE"]
        dict set class_of [get_full_name $pin] $class
        dict set pin_of [get_full_name $pin] $pin
    }
}

set out [open $output w]
puts $out [join {pin class check slack arrival insertion net} \t]
set figures [dict create]
set origin ""
foreach delay {max min} {
    set check [expr {$delay eq "max" ? "setup" : "hold"}]
    set ends [find_timing_paths -from [get_ports scan_en] -path_delay $delay \
        -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    foreach end $ends {
        set points [get_property $end points]
        set pad [get_full_name [get_property [lindex $points 1] pin]]
        if {$origin eq ""} {
            set origin $pad
        } elseif {$pad ne $origin} {
            puts "FAIL  a path from scan_en enters the chip at $pad, another at $origin"
            exit 1
        }
        set endpoint [get_property $end endpoint]
        set pin [get_full_name $endpoint]
        set arrival [get_property [lindex $points end] arrival]
        set insertion [expr {$arrival - [get_property [lindex $points 1] arrival]}]
        dict set figures $pin,$check [format "%.4f\t%.4f\t%.4f" [get_property $end slack] $arrival $insertion]
        if {![dict exists $class_of $pin]} {
            dict set class_of $pin other
            dict set pin_of $pin $endpoint
        }
    }
}

# one line for each pin and check, with none where no path from scan_en ends
dict for {pin object} $pin_of {
    set net [get_nets -quiet -of_objects $object]
    set net [expr {$net in {"" NULL} ? "unconnected" : [get_full_name $net]}]
    foreach check {setup hold} {
        set figure [expr {[dict exists $figures $pin,$check] ? [dict get $figures $pin,$check] : "none\t-\t-"}]
        puts $out [join [list $pin [dict get $class_of $pin] $check $figure $net] \t]
    }
}
puts $out "end\t[dict size $pin_of]\torigin $origin"
close $out
puts "scan_en timing written to $output"
