foreach liberty $::env(PORT_LIBS) {
    read_liberty $liberty
}
foreach lef $::env(PORT_LEFS) {
    read_lef $lef
}

# the routed chip with its parasitics, or its timing model inside a top with the same ports
if {[info exists ::env(PORT_MODEL)]} {
    read_liberty $::env(PORT_MODEL)
    set width [dict create]
    set direction [dict create]
    foreach pin [get_lib_pins */dragonet_chip/*] {
        set way [get_property $pin direction]
        if {$way ni {input output}} {
            continue
        }
        set name [get_name $pin]
        set bit 0
        regexp {^(\w+)\[(\d+)\]$} $name -> name bit
        dict set direction $name $way
        dict set width $name [expr {max($bit + 1, [dict exists $width $name] ? [dict get $width $name] : 0)}]
    }
    set wrapper [file rootname $::env(PORT_OUT)]_top.v
    set file [open $wrapper w]
    puts $file "module dragonet_top ([join [dict keys $direction] {, }]);"
    dict for {name way} $direction {
        set bits [dict get $width $name]
        puts $file "  $way [expr {$bits > 1 ? "\[[expr {$bits - 1}]:0\] " : ""}]$name;"
    }
    set connections [lmap name [dict keys $direction] { format ".%s(%s)" $name $name }]
    puts $file "  dragonet_chip chip ([join $connections {, }]);"
    puts $file "endmodule"
    close $file
    read_verilog $wrapper
    link_design dragonet_top
} else {
    read_def $::env(PORT_DEF)
    read_spef $::env(PORT_SPEF)
}

set ::clock_tree_built 1
foreach sdc $::env(PORT_SDC) {
    source $sdc
}
# The model's clock pins carry the insertion delay as clock tree path arcs, which the timer adds
# only to a propagated clock. With ideal clocks the view is off by the whole insertion delay.
set_propagated_clock [all_clocks]

set out [open $::env(PORT_OUT) w]
puts $out [join {port direction delay slack kind startpoint endpoint clock} \t]

foreach port [concat [all_inputs] [all_outputs]] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction ni {input output}} {
        continue
    }
    set side [expr {$direction eq "input" ? "-from" : "-to"}]

    foreach delay {max min} {
        set worst ""
        foreach end [find_timing_paths $side $port -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
            set slack [get_property $end slack]
            if {$worst eq "" || $slack < [get_property $worst slack]} {
                set worst $end
            }
        }
        if {$worst eq ""} {
            puts $out [join [list $name $direction $delay none - - - -] \t]
            continue
        }
        set clock [get_property $worst endpoint_clock]
        puts $out [join [list $name $direction $delay [format %.4f [get_property $worst slack]] \
            [$worst check_role] [get_full_name [get_property $worst startpoint]] \
            [get_full_name [get_property $worst endpoint]] \
            [expr {$clock in {"" NULL} ? "-" : [get_full_name $clock]}]] \t]
    }
}
close $out
puts "port timing written to $::env(PORT_OUT)"
