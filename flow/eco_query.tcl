# queries of ECO stages and function patches, on a synthesized netlist or a routed database alike

# every signal net with its pins, to find the nets that a change touched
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

proc eco_register {block name} {
    set found {}
    foreach inst [$block getInsts] {
        set inst_name [string map {\\ {}} [$inst getName]]
        if {$inst_name eq $name || [string first "$name\$" $inst_name] == 0} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "eco patch: [llength $found] registers named $name, one expected"
    }
    set inst [lindex $found 0]
    set output [$inst findITerm Q]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        error "eco patch: register [$inst getName] has no connected Q"
    }
    # synthesis may keep a register as its complement, and then names its Q net otherwise
    if {[string map {\\ {}} [[$output getNet] getName]] ne $name} {
        error "eco patch: the Q net of [$inst getName] is [[$output getNet] getName], not $name, so its polarity is unknown"
    }
    return $inst
}

proc eco_output_net {inst} {
    return [[$inst findITerm Q] getNet]
}

# sequential cells, memories and pads end a cone
proc eco_is_endpoint {inst} {
    set master [[$inst getMaster] getName]
    return [regexp {^(sg13g2_(s?dfrbp|dllrq|dlh|slgcp|lgcp|IOPad)|RM_IHPSG13)} $master]
}

# every endpoint pin that the cone from an input pin reaches, through combinational cells
proc eco_cone_ends {start} {
    set ends {}
    set queue [list $start]
    set seen {}
    while {[llength $queue] > 0} {
        set iterm [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set inst [$iterm getInst]
        if {[eco_is_endpoint $inst]} {
            dict set ends "[$inst getName]/[[$iterm getMTerm] getName]" 1
            continue
        }
        if {[dict exists $seen [$inst getName]]} {
            continue
        }
        dict set seen [$inst getName] 1
        foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
                continue
            }
            set net [$output getNet]
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    lappend queue $load
                }
            }
            if {[llength [$net getBTerms]] > 0} {
                dict set ends "port [[lindex [$net getBTerms] 0] getName]" 1
            }
        }
    }
    return [dict keys $ends]
}

# a net and the nets that buffers repeat it on, as the layout's repair may split a load
proc eco_net_copies {net} {
    set copies [list $net]
    set queue [list $net]
    while {[llength $queue] > 0} {
        set current [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach load [$current getITerms] {
            set inst [$load getInst]
            if {[$load isInputSignal] && [regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL" && [lsearch -exact $copies $output] < 0} {
                    lappend copies $output
                    lappend queue $output
                }
            }
        }
    }
    return $copies
}

# the one cell of a master pattern whose inputs read each of the given nets or their copies
proc eco_cell_reading {master_pattern nets} {
    set sets [lmap net $nets {eco_net_copies $net}]
    set found {}
    foreach copy [lindex $sets 0] {
        foreach load [$copy getITerms] {
            set inst [$load getInst]
            if {![$load isInputSignal] || ![regexp $master_pattern [[$inst getMaster] getName]]} {
                continue
            }
            set inputs [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? [$iterm getNet] : [continue]}}]
            set reads_all 1
            foreach copies $sets {
                set reads 0
                foreach input $inputs {
                    if {[lsearch -exact $copies $input] >= 0} {
                        set reads 1
                    }
                }
                set reads_all [expr {$reads_all && $reads}]
            }
            if {$reads_all && [lsearch -exact $found $inst] < 0} {
                lappend found $inst
            }
        }
    }
    set names [lmap net $nets {$net getName}]
    if {[llength $found] != 1} {
        error "eco patch: [llength $found] cells of $master_pattern read [join $names { and }], one expected"
    }
    return [lindex $found 0]
}

# Loads of a net sorted by the ends that their cones reach: a load is moved where the proc named
# moves accepts its ends, a buffer that is not moved is passed and its own loads sorted, and any
# other load is kept where keeps accepts its ends and stops the patch otherwise.
proc eco_sort_loads {net moves keeps} {
    set moved {}
    set kept {}
    set loads [$net getITerms]
    while {[llength $loads] > 0} {
        set load [lindex $loads 0]
        set loads [lrange $loads 1 end]
        if {![$load isInputSignal]} {
            continue
        }
        set inst [$load getInst]
        set name "[$inst getName]/[[$load getMTerm] getName]"
        set ends [expr {[eco_is_endpoint $inst] ? [list $name] : [eco_cone_ends $load]}]
        if {[$moves $ends]} {
            lappend moved $load
            puts "eco patch: moves $name ([llength $ends] ends)"
        } elseif {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            puts "eco patch: passes the buffer $name to the loads of [$output getName]"
            set loads [concat $loads [$output getITerms]]
        } elseif {[$keeps $ends]} {
            lappend kept $load
            puts "eco patch: keeps $name ([llength $ends] ends)"
        } else {
            error "eco patch: $name reaches [llength $ends] ends that the patch neither moves nor keeps: [lrange [lsort $ends] 0 5]"
        }
    }
    return [list $moved $kept]
}
