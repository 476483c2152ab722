set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/cts_clocks.rpt w]

# A falling-edge register has an inverted clock pin, whose rising edge comes half a period
# after the clock's own, so it is judged by the falling arrival there.
proc edge_arrival {pin} {
    return [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
}

proc arrival_spread {pins} {
    set values {}
    foreach pin $pins {
        lappend values [edge_arrival $pin]
    }
    set values [lsort -real $values]
    set sum 0.0
    foreach value $values {
        set sum [expr {$sum + $value}]
    }
    return [list [llength $values] [lindex $values 0] [expr {$sum / [llength $values]}] [lindex $values end]]
}

# port registers of each clock, as the port budgets name them
set port_sets {
    core_clk {}
    vid_clk {adc_data[*] adc_clamp vout_data[*] vout_hs vout_vs vout_field}
    spi_clk {spi_mosi spi_cs_n spi_miso}
}

# arrival at register clock pins, late edge at the slow corner
puts $report "clock      sinks    min     mean    max     (ns)"
foreach {clock ports} $port_sets {
    set pins [all_registers -clock $clock -clock_pins]
    set period [get_property [get_clocks $clock] period]
    lassign [arrival_spread $pins] count low mean high
    puts $report [format "%-9s %6d %7.3f %7.3f %7.3f" $clock $count $low $mean $high]

    # registers on port paths against the mean
    set limit [expr {max(0.02 * $period, 0.3)}]
    foreach port [get_ports $ports] {
        if {[get_property $port direction] eq "input"} {
            set cells [get_fanout -from $port -endpoints_only -only_cells]
        } else {
            set cells [get_fanin -to $port -startpoints_only -only_cells]
        }
        foreach cell $cells {
            foreach pin [get_pins -quiet -of_objects $cell -filter "is_clock==1"] {
                set offset [expr {[edge_arrival $pin] - $mean}]
                set flag [expr {abs($offset) > $limit ? "over" : "within"}]
                puts $report [format "  port %-14s %-60s %+7.3f %s %.3f" [get_full_name $port] \
                    [get_full_name $pin] $offset $flag $limit]
            }
        }
    }

    # SRAM clock pins against the registers
    foreach inst [$block getInsts] {
        if {![$inst isBlock]} {
            continue
        }
        set pin [get_pins -quiet [$inst getName]/A_CLK]
        if {[llength $pin] == 0 || [lsearch -exact [get_property $pin clocks] [get_clocks $clock]] < 0} {
            continue
        }
        puts $report [format "  sram %-60s %+7.3f" [get_full_name $pin] \
            [expr {[get_property $pin arrival_max_rise] - $mean}]]
    }
}

# fanout of every clock net
set over 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    if {$loads > 8} {
        puts $report "clock net [$net getName] drives $loads pins"
        incr over
    }
}
puts $report "clock nets over a fanout of 8: $over"
close $report

report_clock_skew
