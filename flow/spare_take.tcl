# the patch's new cells realised as spare cells of one group
# The group nearest to the pins that the new cells connect is taken, and the stage stops when
# that group lies beyond the reach or one of its cells is in use already. A farther group is
# never tried, so that a spare used by an earlier fix is seen and not worked around.
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]

set patch_pins {}
foreach inst $eco_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        foreach other [$net getITerms] {
            if {[lsearch -exact $eco_cells [$other getInst]] < 0} {
                lassign [$other getAvgXY] found x y
                if {$found} {
                    lappend patch_pins [list $x $y]
                }
            }
        }
    }
}
if {[llength $patch_pins] == 0} {
    error "eco spare: the new cells connect no placed pin"
}
set patch_x [expr {round([tcl::mathop::+ {*}[lmap pin $patch_pins {lindex $pin 0}]] / double([llength $patch_pins]))}]
set patch_y [expr {round([tcl::mathop::+ {*}[lmap pin $patch_pins {lindex $pin 1}]] / double([llength $patch_pins]))}]

# groups that hold a cell of every master that the patch needs
set needed [lsort -unique [lmap inst $eco_cells {[$inst getMaster] getName}]]
if {[llength $needed] != [llength $eco_cells]} {
    error "eco spare: the new cells repeat a master, and only the first spare cell of each kind is taken"
}
set group_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^spare_(\d+)_(\d+)_([a-z0-9]+)_0$} [$inst getName] -> row column kind]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {$master in $needed} {
        dict set group_cells spare_${row}_$column $master $inst
    }
}
set groups {}
dict for {group cells} $group_cells {
    if {[dict size $cells] != [llength $needed]} {
        continue
    }
    set distance 0
    dict for {master inst} $cells {
        set box [$inst getBBox]
        incr distance [expr {abs([$box xCenter] - $patch_x) + abs([$box yCenter] - $patch_y)}]
    }
    lappend groups [list [expr {$distance / [dict size $cells]}] $group]
}
if {[llength $groups] == 0} {
    error "eco spare: no spare group holds [join $needed { and }]"
}
lassign [lindex [lsort -integer -index 0 $groups] 0] distance group
puts [format "eco spare: %d groups hold %s, the nearest is %s at %.1f um from the patch's %d pins (reach %.1f um)" \
    [llength $groups] [join $needed " and "] $group [expr {$distance / double($dbu)}] [llength $patch_pins] \
    [expr {$spare_reach / double($dbu)}]]
if {$distance > $spare_reach} {
    error [format "eco spare: no spare group within %.1f um of the patch, the nearest is %s at %.1f um" \
        [expr {$spare_reach / double($dbu)}] $group [expr {$distance / double($dbu)}]]
}

# a spare is free while its output is open and every input sits on its group's tie net
set taken {}
foreach inst $eco_cells {
    set spare [dict get $group_cells $group [[$inst getMaster] getName]]
    foreach iterm [$spare getITerms] {
        set net [$iterm getNet]
        set pin "[$spare getName]/[[$iterm getMTerm] getName]"
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
            error "eco spare: $pin is already used, it drives [$net getName]"
        }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_low_* [$net getName]])} {
            error "eco spare: $pin is already used, it is on [expr {$net eq "NULL" ? {no net} : [$net getName]}]"
        }
    }
    lappend taken $inst $spare
}

# spare cells are dont_touch, which also bars their pins from being connected
set eco_spares {}
foreach {inst spare} $taken {
    $spare setDoNotTouch 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set target [$spare findITerm [[$iterm getMTerm] getName]]
        $iterm disconnect
        $target disconnect
        $target connect $net
    }
    $spare setDoNotTouch 1
    puts "eco spare: [$inst getName] is [$spare getName]"
    odb::dbInst_destroy $inst
    lappend eco_spares $spare
}
