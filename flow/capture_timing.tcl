foreach lef $::env(TIMING_LEFS) {
    read_lef $lef
}
foreach liberty $::env(TIMING_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(TIMING_NETLIST)
link_design dragonet_chip
read_spef $::env(TIMING_SPEF)

foreach sdc $::env(TIMING_SDC) {
    source $sdc
}
set_propagated_clock [all_clocks]

# Each register, SRAM and clock gate is named by the clock multiplexer that its clock passes, found
# from the scan_clk pad through the tree cells and the clock gates.
set branch_of [dict create]
set visited [dict create]

proc follow {net branch} {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
        set name [get_full_name $load]
        if {[dict exists $::visited $name]} {
            continue
        }
        dict set ::visited $name 1
        set cell [get_cells -of_objects $load]
        set master [get_property $cell ref_name]
        set pin [get_property $load name]
        set through $branch
        if {[regexp {^sg13g2_mux2} $master] && $pin in {A0 A1}} {
            if {![regexp {(core_clk|vid_clk|spi_clk)_mux} [get_full_name $cell] -> through]} {
                set through [get_full_name $cell]
            }
        } elseif {[regexp {^sg13g2_slgcp} $master] && $pin eq "CLK"} {
            dict set ::branch_of [get_full_name $cell] $branch
        } elseif {![regexp {^sg13g2_(buf|inv|dlygate|IOPadIn)} $master]} {
            dict set ::branch_of [get_full_name $cell] $branch
            continue
        }
        foreach driver [get_pins -of_objects $cell -filter "direction == output"] {
            set next [get_nets -quiet -of_objects $driver]
            if {$next ne ""} {
                follow $next $through
            }
        }
    }
}
follow [get_nets scan_clk] pad

proc branch {pin} {
    set name [get_full_name $pin]
    if {[string first / $name] < 0} {
        return pad
    }
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $::branch_of $cell]} {
        return -
    }
    return [dict get $::branch_of $cell]
}

proc master {pin} {
    if {[string first / [get_full_name $pin]] < 0} {
        return port
    }
    return [get_property [get_cells -of_objects $pin] ref_name]
}

set output $::env(TIMING_OUT)
set out [open $output w]
puts $out [join {endpoint master check slack startpoint start_master launch capture} \t]
set count 0
foreach delay {max min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
        -unique_paths_to_endpoint]
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set startpoint [get_property $end startpoint]
        puts $out [join [list [get_full_name $endpoint] [master $endpoint] [$end check_role] \
            [format %.4f [get_property $end slack]] [get_full_name $startpoint] [master $startpoint] \
            [branch $startpoint] [branch $endpoint]] \t]
        incr count
    }
}
puts $out "end\t$count\tclock sinks [dict size $branch_of]"
close $out
puts "capture timing written to $output"
