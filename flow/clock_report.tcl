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

# clock gates: each gate's clock pin, and the register clock pins below the gates against the free ones
proc tree_sinks {net} {
    set sinks {}
    set nets [list $net]
    while {[llength $nets] > 0} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend nets [$output getNet]
                    }
                }
            } else {
                lappend sinks [$inst getName]/[[$iterm getMTerm] getName]
            }
        }
    }
    return $sinks
}

set gated_pins {}
foreach clock {core_clk vid_clk spi_clk} {
    set gate_pins {}
    set below {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
            continue
        }
        set clock_pin [get_pins [$inst getName]/CLK]
        if {[lsearch -exact [get_property $clock_pin clocks] [get_clocks $clock]] < 0} {
            continue
        }
        lappend gate_pins $clock_pin
        foreach sink [tree_sinks [[$inst findITerm GCLK] getNet]] {
            lappend below $sink
        }
    }
    if {[llength $gate_pins] == 0} {
        puts $report [format "%-9s gates 0" $clock]
        continue
    }
    set below_registers [get_pins -quiet $below -filter "is_clock==1"]
    set below_names {}
    foreach pin $below_registers {
        lappend below_names [get_full_name $pin]
    }
    set below_names [lsort $below_names]
    set free_pins {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        if {[lsearch -sorted -exact $below_names [get_full_name $pin]] < 0} {
            lappend free_pins $pin
        }
    }
    lappend gated_pins {*}$below_registers
    puts $report [format "%-9s gates %d, %d pins below them, %d registers" $clock [llength $gate_pins] \
        [llength $below] [llength $below_registers]]
    foreach {label pins} [list "gate CLK" $gate_pins "below gates" $below_registers "free registers" $free_pins] {
        if {[llength $pins] == 0} {
            continue
        }
        lassign [arrival_spread $pins] count low mean high
        puts $report [format "  %-15s %6d %7.3f %7.3f %7.3f" $label $count $low $mean $high]
    }
}
close $report

report_clock_skew
