source $::env(SCRIPTS_DIR)/load.tcl
load_design release12.odb release12.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set dbu [$block getDbUnitsPerMicron]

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

proc pin_places {net} {
    set places {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {$found} {
            lappend places [list $x $y [$iterm isInputSignal]]
        }
    }
    return $places
}

proc distance_to {places x y} {
    set best ""
    foreach place $places {
        lassign $place px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

set pins_before [net_pins $block]

# loads of release 1.2 from its own extraction, at the slow corner
read_spef $::env(ECO_SCAN_SPEF)
set corner [sta::find_corner slow]

# Liberty limits of the slow corner. The weakest drivers of the scan_en tree (sg13g2_buf_1 and
# sg13g2_inv_1) reach 1.88 ns at 0.3 pF, under the slew limit, so the capacitance binds first
# and the slew is checked by the timer once the new wires are extracted.
set fanout_limit 8
set capacitance_limit 0.3e-12
proc pin_capacitance {name} {
    set largest 0.0
    foreach pin [get_lib_pins */$name] {
        set largest [expr {max($largest, [get_property $pin capacitance] * 1e-12)}]
    }
    return $largest
}
set gate_pin_capacitance [pin_capacitance sg13g2_slgcp_1/SCE]

# Each SCE pin takes the nearest net of scan_en's own polarity that has room for one more load,
# pairs being taken from the shortest distance up. A net's load grows by the pin and by a wire
# as long as the distance to its nearest pin, at the mean capacitance per micron of the tree's
# wires. Gates that no net can take share the buffer of the nearest spare group, eight at most.
proc eco_scan_assign {gates} {
    global block eco_scan_nets corner fanout_limit capacitance_limit gate_pin_capacitance dbu
    global spares_used

    set candidates {}
    set wire_capacitance 0.0
    set wire_length 0
    dict for {name entry} $eco_scan_nets {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            set wire_capacitance [expr {$wire_capacitance + [[get_nets $name] wire_capacitance $corner max]}]
            incr wire_length [[$net getWire] getLength]
        }
        if {[lindex $entry 1] != 0} {
            continue
        }
        set places [pin_places $net]
        set loads [llength [lsearch -all -index 2 $places 1]]
        if {$loads < $fanout_limit} {
            dict set candidates $name [list $places $loads [[get_nets $name] capacitance $corner max]]
        }
    }
    set per_unit [expr {$wire_capacitance / $wire_length}]
    puts [format "eco scan: %d scan_en nets of its own polarity have room, wire %.3f fF/um" \
        [dict size $candidates] [expr {$per_unit * $dbu * 1e15}]]

    set pairs {}
    foreach inst $gates {
        lassign [[$inst findITerm SCE] getAvgXY] found x y
        dict for {name candidate} $candidates {
            lappend pairs [list [distance_to [lindex $candidate 0] $x $y] [$inst getName] $name]
        }
    }
    set targets {}
    foreach pair [lsort -integer -index 0 $pairs] {
        lassign $pair distance gate name
        if {[dict exists $targets $gate]} {
            continue
        }
        lassign [dict get $candidates $name] places loads load
        set load [expr {$load + $gate_pin_capacitance + $distance * $per_unit}]
        if {$loads + 1 > $fanout_limit || $load > $capacitance_limit} {
            continue
        }
        dict set candidates $name [list $places [expr {$loads + 1}] $load]
        dict set targets $gate [$block findNet $name]
        puts [format "eco scan: %s/SCE to %s, %.1f um, load %d pins %.1f fF" $gate $name \
            [expr {$distance / double($dbu)}] [expr {$loads + 1}] [expr {$load * 1e15}]]
    }

    # spare buffers for the rest
    set spares_used {}
    set waiting {}
    foreach inst $gates {
        if {![dict exists $targets [$inst getName]]} {
            lappend waiting $inst
        }
    }
    while {[llength $waiting] > 0} {
        set first [lindex $waiting 0]
        lassign [[$first findITerm SCE] getAvgXY] found x y
        set spare ""
        foreach inst [$block getInsts] {
            if {![regexp {^spare_\d+_\d+_buf_\d+$} [$inst getName]] || [lsearch -exact $spares_used [$inst getName]] >= 0} {
                continue
            }
            set input [$inst findITerm A]
            if {[$input getNet] eq "NULL" || ![string match spare_*_low_* [[$input getNet] getName]]} {
                continue
            }
            lassign [$input getAvgXY] found sx sy
            set distance [expr {abs($sx - $x) + abs($sy - $y)}]
            if {$spare eq "" || $distance < [lindex $spare 0]} {
                set spare [list $distance $inst $sx $sy]
            }
        }
        if {$spare eq ""} {
            error "eco scan: no free spare buffer for [$first getName]"
        }
        lassign $spare distance buffer sx sy
        set source ""
        dict for {name candidate} $candidates {
            lassign $candidate places loads load
            set reach [distance_to $places $sx $sy]
            set load [expr {$load + [pin_capacitance sg13g2_buf_1/A] + $reach * $per_unit}]
            if {$loads < $fanout_limit && $load <= $capacitance_limit && ($source eq "" || $reach < [lindex $source 0])} {
                set source [list $reach $name $load]
            }
        }
        if {$source eq ""} {
            error "eco scan: no scan_en net can drive the spare buffer [$buffer getName]"
        }
        lassign $source reach name load
        lassign [dict get $candidates $name] places loads
        dict set candidates $name [list $places [expr {$loads + 1}] $load]
        # spare cells are dont_touch, which also bars their pins from being connected
        $buffer setDoNotTouch 0
        [$buffer findITerm A] disconnect
        [$buffer findITerm A] connect [$block findNet $name]
        set output [odb::dbNet_create $block eco_scan_[$buffer getName]]
        [$buffer findITerm X] connect $output
        $buffer setDoNotTouch 1
        lappend spares_used [$buffer getName]
        puts [format "eco scan: spare %s input to %s, %.1f um" [$buffer getName] $name [expr {$reach / double($dbu)}]]

        set by_distance {}
        foreach inst $waiting {
            lassign [[$inst findITerm SCE] getAvgXY] found x y
            lappend by_distance [list [expr {abs($sx - $x) + abs($sy - $y)}] $inst]
        }
        set served 0
        set rest {}
        foreach item [lsort -integer -index 0 $by_distance] {
            lassign $item distance inst
            if {$served < $fanout_limit} {
                dict set targets [$inst getName] $output
                incr served
                puts [format "eco scan: %s/SCE to %s, %.1f um" [$inst getName] [$output getName] \
                    [expr {$distance / double($dbu)}]]
            } else {
                lappend rest $inst
            }
        }
        set waiting $rest
    }
    puts "eco scan: spares used: [expr {[llength $spares_used] > 0 ? $spares_used : {none}}]"
    return $targets
}

source $::env(DRAGONET_FLOW)/eco_scan_patch.tcl

# scan_en's root delay from spare cells, with the falling-edge register's test enable ahead of it
source $::env(DRAGONET_FLOW)/scan_en_delay.tcl

# wires of the changed nets, routed with every other wire held
set eco_stage 5_6_eco_scan
source $::env(DRAGONET_FLOW)/eco_metal_route.tcl
