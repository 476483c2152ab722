set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set ::core_x0 [$core xMin]
set ::core_y0 [$core yMin]
set ::core_x1 [$core xMax]
set ::core_y1 [$core yMax]

# side of the core that a box lies on, with the core edges global since hooks run inside a proc
proc core_side {x0 y0 x1 y1} {
    global core_x0 core_y0 core_x1 core_y1
    if {$y0 >= $core_y1} {
        return north
    }
    if {$y1 <= $core_y0} {
        return south
    }
    if {$x1 <= $core_x0} {
        return west
    }
    if {$x0 >= $core_x1} {
        return east
    }
    return inside
}

# ring segments by net and side
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
                continue
            }
            set side [core_side [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            dict set ring $net_name $side [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# intervals left of a list after one interval is taken out
proc subtract_interval {intervals cut_low cut_high} {
    set result {}
    foreach interval $intervals {
        lassign $interval low high
        if {$cut_high <= $low || $cut_low >= $high} {
            lappend result $interval
            continue
        }
        if {$cut_low > $low} {
            lappend result [list $low $cut_low]
        }
        if {$cut_high < $high} {
            lappend result [list $cut_high $high]
        }
    }
    return $result
}

array set other_net {VDD VSS VSS VDD}

# each core supply pad is strapped to its own ring, and no other pad is
set pad_nets {sg13g2_IOPadVdd {VDD vdd TopMetal2} sg13g2_IOPadVss {VSS vss TopMetal1}}
set dbu [$block getDbUnitsPerMicron]
set inset [expr {5 * $dbu}]
set straps 0
set joints {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $pad_nets $master]} {
        continue
    }
    lassign [dict get $pad_nets $master] net_name pin_name pin_layer
    set net [$block findNet $net_name]
    set bbox [$inst getBBox]
    set side [core_side [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]

    # the pin shape nearest the core
    set best ""
    foreach shape [[$inst findITerm $pin_name] getGeometries] {
        lassign $shape layer rect
        if {[$layer getName] ne $pin_layer} {
            continue
        }
        set distance [expr {abs(([$rect xMin] + [$rect xMax]) / 2 - ($::core_x0 + $::core_x1) / 2)
                            + abs(([$rect yMin] + [$rect yMax]) / 2 - ($::core_y0 + $::core_y1) / 2)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 730 "[$inst getName] has no $pin_name pin on $pin_layer"
    }
    lassign $best pin_x0 pin_y0 pin_x1 pin_y1
    lassign [dict get $ring $net_name $side] ring_x0 ring_y0 ring_x1 ring_y1

    # pieces as {layer from to}, counted along the way from the pad to the core
    switch $side {
        south {
            set start $pin_y0
            set end $ring_y1
        }
        north {
            set start $pin_y1
            set end $ring_y0
        }
        west {
            set start $pin_x0
            set end $ring_x1
        }
        east {
            set start $pin_x1
            set end $ring_x0
        }
    }
    set vertical [expr {$side eq "south" || $side eq "north"}]
    if {$net_name eq "VSS" && !$vertical} {
        # TopMetal1 of the VDD ring lies in the way, so the strap climbs to TopMetal2 in the channel
        set middle [expr {($start + $end) / 2}]
        set step [expr {$end > $start ? 10 * $dbu : -10 * $dbu}]
        set pieces [list [list TopMetal1 $start $middle] [list TopMetal2 [expr {$middle - $step}] $end]]
    } else {
        set pieces [list [list $pin_layer $start $end]]
    }

    # The strap keeps clear of the straps that run out to the ring, the other net's and its own
    # net's as well, since a core strap of its own net that ends in the ring beside it leaves a gap
    # under the minimum spacing. The rings themselves are where the straps end.
    set spacing [expr {5 * $dbu}]
    set free [list [list [expr {($vertical ? $pin_x0 : $pin_y0) + $inset}] [expr {($vertical ? $pin_x1 : $pin_y1) - $inset}]]]
    foreach piece $pieces {
        lassign $piece layer_name from to
        set low [expr {min($from, $to)}]
        set high [expr {max($from, $to)}]
        foreach other_swire [concat [[$block findNet $other_net($net_name)] getSWires] [$net getSWires]] {
            foreach box [$other_swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
                    continue
                }
                if {[$box getWireShapeType] eq "RING" && [[$other_swire getNet] getName] eq $net_name} {
                    continue
                }
                if {$vertical} {
                    set along [list [$box yMin] [$box yMax]]
                    set across [list [$box xMin] [$box xMax]]
                } else {
                    set along [list [$box xMin] [$box xMax]]
                    set across [list [$box yMin] [$box yMax]]
                }
                if {[lindex $along 1] <= $low || [lindex $along 0] >= $high} {
                    continue
                }
                set free [subtract_interval $free [expr {[lindex $across 0] - $spacing}] [expr {[lindex $across 1] + $spacing}]]
            }
        }
    }
    set widest {0 0}
    foreach interval $free {
        if {[lindex $interval 1] - [lindex $interval 0] > [lindex $widest 1] - [lindex $widest 0]} {
            set widest $interval
        }
    }
    lassign $widest across_low across_high

    # a strap wider than 20 um got no via array onto its ring, so it is centred in its room at that width
    set width_cap [expr {20 * $dbu}]
    if {$across_high - $across_low > $width_cap} {
        set centre [expr {($across_low + $across_high) / 2}]
        set across_low [expr {$centre - $width_cap / 2}]
        set across_high [expr {$centre + $width_cap / 2}]
    }
    if {$across_high - $across_low < 10 * $dbu} {
        utl::error FLW 732 "no room for a strap from [$inst getName] to the $net_name ring"
    }

    set swire [odb::dbSWire_create $net ROUTED]
    set rects {}
    foreach piece $pieces {
        lassign $piece layer_name from to
        set layer [$tech findLayer $layer_name]
        set low [expr {min($from, $to)}]
        set high [expr {max($from, $to)}]
        if {$vertical} {
            set rect [list $layer_name $across_low $low $across_high $high]
        } else {
            set rect [list $layer_name $low $across_low $high $across_high]
        }
        odb::dbSBox_create $swire $layer {*}[lrange $rect 1 end] STRIPE
        lappend rects $rect
    }
    set ring_layer [expr {$vertical ? "TopMetal2" : "TopMetal1"}]
    lappend joints [list [$inst getName] $net_name [concat $ring_layer [dict get $ring $net_name $side]] $rects]
    incr straps
}
puts "pad straps: $straps"
if {$straps == 0} {
    utl::error FLW 731 "no core supply pad found"
}

# vias where the straps meet the ring and each other
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -existing -name pad_straps
add_pdn_connect -grid pad_straps -layers {TopMetal1 TopMetal2}
pdngen

# The generator's arrays over the pads break the kit's TopVia2 rules. Release 1.4's layout, the
# base of the ECOs, still holds them (PAD_VIAS_KEPT=1).
source $::env(DRAGONET_FLOW)/pad_vias.tcl
if {[info exists ::env(PAD_VIAS_KEPT)] && $::env(PAD_VIAS_KEPT) eq "1"} {
    puts "pad straps: via arrays over pads kept"
} else {
    puts "pad straps: [remove_pad_vias $block] via arrays over pads removed"
}

# every strap must reach its ring, through a via where the layers differ
proc overlap {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [list [expr {max($ax0, $bx0)}] [expr {max($ay0, $by0)}] [expr {min($ax1, $bx1)}] [expr {min($ay1, $by1)}]]
}
proc joined {first second via_boxes} {
    set common [overlap [lrange $first 1 end] [lrange $second 1 end]]
    lassign $common x0 y0 x1 y1
    if {$x1 <= $x0 || $y1 <= $y0} {
        return 0
    }
    if {[lindex $first 0] eq [lindex $second 0]} {
        return 1
    }
    foreach via $via_boxes {
        lassign [overlap $common $via] vx0 vy0 vx1 vy1
        if {$vx1 > $vx0 && $vy1 > $vy0} {
            return 1
        }
    }
    return 0
}
foreach net_name {VDD VSS} {
    set via_boxes($net_name) {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                lappend via_boxes($net_name) [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}
foreach joint $joints {
    lassign $joint pad net_name ring_rect rects
    set chain [concat $rects [list $ring_rect]]
    for {set i 1} {$i < [llength $chain]} {incr i} {
        if {![joined [lindex $chain [expr {$i - 1}]] [lindex $chain $i] $via_boxes($net_name)]} {
            utl::error FLW 733 "the strap from $pad does not reach the $net_name ring"
        }
    }
    puts "strap $pad to the $net_name ring: [llength $rects] pieces"
}

source $::env(DRAGONET_FLOW)/supply_check.tcl
