# test enable of release 1.3: every clock gate's SCE moves from test_mode to scan_en
# The gates are found by their cell. Each SCE must be fed from pad_test_mode through buffers and
# an even number of inverters, and it is moved to a net of scan_en's own polarity. The target
# of each pin is the scan_en pad net, unless the caller defines eco_scan_assign, which returns a
# target net for every gate (the physical stage picks a branch of the scan_en tree). Repeaters
# of the test_mode tree that lose loads stay in place with their inputs connected.

proc eco_scan_is_repeater {inst} {
    return [regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]]
}

proc eco_scan_is_inverter {inst} {
    return [string match sg13g2_inv_* [[$inst getMaster] getName]]
}

proc eco_scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# the first net up a chain of buffers and inverters that no repeater drives, with the
# inversions on the way and the cell that drives it
proc eco_scan_source {net} {
    set inversions 0
    while {1} {
        set driver [eco_scan_driver $net]
        if {$driver eq ""} {
            return [list $net $inversions ""]
        }
        set inst [$driver getInst]
        if {![eco_scan_is_repeater $inst]} {
            return [list $net $inversions $inst]
        }
        incr inversions [eco_scan_is_inverter $inst]
        set net [[$inst findITerm A] getNet]
        if {$net eq "NULL"} {
            return [list "" $inversions $inst]
        }
    }
}

# every net of a repeater tree by name, with its level and polarity (1 for inverted)
proc eco_scan_tree {root} {
    set tree [dict create [$root getName] {0 0}]
    set queue [list $root]
    while {[llength $queue] > 0} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        lassign [dict get $tree [$net getName]] level polarity
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![eco_scan_is_repeater $inst]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set next [$output getNet]
                    dict set tree [$next getName] [list [expr {$level + 1}] \
                        [expr {($polarity + [eco_scan_is_inverter $inst]) % 2}]]
                    lappend queue $next
                }
            }
        }
    }
    return $tree
}

proc eco_scan_pad_net {block pad} {
    set inst [$block findInst $pad]
    if {$inst eq "NULL" || [$inst findITerm p2c] eq "NULL" || [[$inst findITerm p2c] getNet] eq "NULL"} {
        error "eco scan patch: no connected pad $pad"
    }
    return [[$inst findITerm p2c] getNet]
}

set block [ord::get_db_block]
set test_root [eco_scan_pad_net $block pad_test_mode]
set scan_root [eco_scan_pad_net $block pad_scan_en]
set test_tree [eco_scan_tree $test_root]
set eco_scan_nets [eco_scan_tree $scan_root]

# gates and the source of each test enable
set eco_scan_gates {}
set applied 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} {
        continue
    }
    set pin [$inst findITerm SCE]
    if {[$pin getNet] eq "NULL"} {
        error "eco scan patch: SCE of [$inst getName] is not connected"
    }
    lassign [eco_scan_source [$pin getNet]] root inversions driver
    if {$root ne "" && [$root getName] eq [$scan_root getName]} {
        incr applied
        continue
    }
    if {$root eq "" || [$root getName] ne [$test_root getName]} {
        set from [expr {$driver eq "" ? "no driver" : "[$driver getName] ([[$driver getMaster] getName])"}]
        error "eco scan patch: SCE of [$inst getName] is on net [[$pin getNet] getName], which traces back to $from, not to pad_test_mode"
    }
    if {$inversions % 2} {
        error "eco scan patch: SCE of [$inst getName] is on net [[$pin getNet] getName], $inversions inversions from pad_test_mode"
    }
    lappend eco_scan_gates $inst
}
if {$applied > 0} {
    error "eco scan patch: the patch is applied already ($applied clock gates take SCE from scan_en)"
}
if {[llength $eco_scan_gates] == 0} {
    error "eco scan patch: no sg13g2_slgcp_1 clock gate found"
}
puts "eco scan patch: [llength $eco_scan_gates] clock gates take SCE from test_mode ([dict size $test_tree] nets from [$test_root getName]), scan_en has [dict size $eco_scan_nets] nets from [$scan_root getName]"

# targets, checked for scan_en's own polarity
if {[info procs eco_scan_assign] ne ""} {
    set targets [eco_scan_assign $eco_scan_gates]
} else {
    set targets {}
    foreach inst $eco_scan_gates {
        dict set targets [$inst getName] $scan_root
    }
}
foreach inst $eco_scan_gates {
    set target [dict get $targets [$inst getName]]
    lassign [eco_scan_source $target] root inversions
    if {$root eq "" || [$root getName] ne [$scan_root getName] || $inversions % 2} {
        error "eco scan patch: target [$target getName] of [$inst getName] is not on scan_en at its own polarity"
    }
}

# moves
set loads_before {}
dict for {name entry} $test_tree {
    dict set loads_before $name [llength [[$block findNet $name] getITerms]]
}
set eco_scan_changed [dict create]
foreach inst $eco_scan_gates {
    set pin [$inst findITerm SCE]
    set target [dict get $targets [$inst getName]]
    dict set eco_scan_changed [[$pin getNet] getName] 1
    dict set eco_scan_changed [$target getName] 1
    $pin disconnect
    $pin connect $target
}
puts "eco scan patch: [llength $eco_scan_gates] SCE pins moved to [llength [lsort -unique [dict values $targets]]] scan_en nets, [dict size $eco_scan_changed] nets changed"

# test_mode repeaters that lost loads
dict for {name entry} $test_tree {
    set net [$block findNet $name]
    set driver [eco_scan_driver $net]
    if {$driver eq "" || ![eco_scan_is_repeater [$driver getInst]]} {
        continue
    }
    set before [expr {[dict get $loads_before $name] - 1}]
    set after [expr {[llength [$net getITerms]] - 1}]
    if {$after < $before} {
        puts "eco scan patch: test_mode repeater [[$driver getInst] getName] ([[[$driver getInst] getMaster] getName]) keeps $after of $before loads"
    }
}
