# scan_en delay from spare cells at the root of its tree

# The stage sources this file inside a proc, so the variables that it shares are global.
if {![info exists ::scan_en_delay_groups]} {
    set ::scan_en_delay_groups 7
}
set groups_wanted $::scan_en_delay_groups
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::scan_en_delay_nets {}
set ::scan_en_delay_changes 0

proc scan_en_delay_fail {message} {
    error "scan_en delay: $message"
}

proc scan_en_delay_pin {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc scan_en_delay_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc scan_en_delay_point {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [$box xCenter]
        set y [$box yCenter]
    }
    return [list $x $y]
}

proc scan_en_delay_note_net {net} {
    if {$net ne "NULL" && [lsearch -exact $::scan_en_delay_nets [$net getName]] < 0} {
        lappend ::scan_en_delay_nets [$net getName]
    }
}

# Spare cells are dont_touch, which the database holds against any change of their pins. The
# flag is lifted for the one connection and set again, so that no later repair takes the cell.
proc scan_en_delay_move {iterm net} {
    set inst [$iterm getInst]
    set old [$iterm getNet]
    set old_name [expr {$old eq "NULL" ? "open" : [$old getName]}]
    set touch [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    if {$net ne "NULL"} {
        $iterm connect $net
    }
    $inst setDoNotTouch $touch
    scan_en_delay_note_net $old
    scan_en_delay_note_net $net
    set new_name [expr {$net eq "NULL" ? "open" : [$net getName]}]
    puts "scan_en delay: [scan_en_delay_pin $iterm] from $old_name to $new_name"
    incr ::scan_en_delay_changes
}

# logic value of a Liberty output function with its inputs given
proc scan_en_delay_evaluate {function values} {
    set expression $function
    dict for {pin value} $values {
        regsub -all "\\m${pin}\\M" $expression $value expression
    }
    set expression [string map {* " && " + " || " ! " !" ^ " ^ "} $expression]
    if {[regexp {[A-Za-z_]} $expression] || [catch {expr "($expression) ? 1 : 0"} value]} {
        scan_en_delay_fail "cannot evaluate the function $function"
    }
    return $value
}

proc scan_en_delay_lib_pin {iterm} {
    set master [[$iterm getInst] getMaster]
    # with the libraries of several corners loaded, each cell has a view in each; their functions agree
    set cell [lindex [get_lib_cells -quiet [$master getName]] 0]
    if {$cell eq ""} {
        scan_en_delay_fail "[$master getName] has no Liberty view"
    }
    return [lindex [get_lib_pins -quiet [get_name $cell]/[[$iterm getMTerm] getName]] 0]
}

# pad and its net
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    scan_en_delay_fail "no connected port scan_en"
}
set pad_cells {}
foreach iterm [[$port getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isPad]} {
        lappend pad_cells [$iterm getInst]
    }
}
if {[llength $pad_cells] != 1} {
    scan_en_delay_fail "[llength $pad_cells] pad cells on port scan_en, one expected"
}
set pad [lindex $pad_cells 0]
set pad_output NULL
foreach iterm [$pad getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ni [list NULL [$port getNet]]} {
        set pad_output $iterm
    }
}
if {$pad_output eq "NULL"} {
    scan_en_delay_fail "pad [$pad getName] drives no net"
}
set pad_net [$pad_output getNet]
puts "scan_en delay: pad [$pad getName] drives [$pad_net getName]"

# loads of the pad net
# The tree's root is the one inverter on the pad's net, and every other load must be a test enable.
set root NULL
set pad_loads {}
foreach iterm [$pad_net getITerms] {
    if {[$iterm getInst] eq $pad} {
        continue
    }
    set pin [scan_en_delay_pin $iterm]
    if {[$iterm isOutputSignal]} {
        scan_en_delay_fail "$pin also drives the pad's net"
    }
    if {[[$iterm getMTerm] getName] eq "SCE"} {
        lappend pad_loads $iterm
        continue
    }
    set outputs [lmap other [[$iterm getInst] getITerms] {expr {[$other isOutputSignal] ? $other : [continue]}}]
    set function [expr {[llength $outputs] == 1 ? [get_property [scan_en_delay_lib_pin [lindex $outputs 0]] function] : ""}]
    if {$root ne "NULL" || $function ne "![[$iterm getMTerm] getName]"} {
        scan_en_delay_fail "unexpected load $pin on the pad's net"
    }
    set root $iterm
    lappend pad_loads $iterm
}
if {$root eq "NULL"} {
    scan_en_delay_fail "no inverter at the root of the tree on [$pad_net getName]"
}
puts "scan_en delay: tree root [scan_en_delay_pin $root], [llength $pad_loads] loads on the pad's net"
lassign [scan_en_delay_point $root] root_x root_y

# clock polarity at every net of the clock trees
# The parity counts the inverting arcs from a net back to the first cell with more than one unate
# input, which is a clock multiplexer at the root of each tree. The clock gate's enable has no arc
# to its clock output, so a gated branch is followed through the gate.
set ::scan_en_delay_parities [dict create]
proc scan_en_delay_parity {net} {
    set name [$net getName]
    if {[dict exists $::scan_en_delay_parities $name]} {
        return [dict get $::scan_en_delay_parities $name]
    }
    set parity 0
    set driver [scan_en_delay_driver $net]
    if {$driver ne "NULL"} {
        set unate {}
        foreach iterm [[$driver getInst] getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set edges [get_timing_edges -from [get_pins [scan_en_delay_pin $iterm]] \
                -to [get_pins [scan_en_delay_pin $driver]]]
            foreach edge $edges {
                set sense [get_property $edge sense]
                if {$sense in {positive_unate negative_unate}} {
                    lappend unate [list $iterm $sense]
                }
            }
        }
        set unate [lsort -unique $unate]
        if {[llength $unate] == 1} {
            lassign [lindex $unate 0] input sense
            set parity [expr {[scan_en_delay_parity [$input getNet]] ^ ($sense eq "negative_unate")}]
        }
    }
    dict set ::scan_en_delay_parities $name $parity
    return $parity
}

# falling-edge scan flops
set scan_flop_count 0
set falling {}
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    set clock [$inst findITerm CLK]
    if {$enable eq "NULL" || $clock eq "NULL" || [$inst findITerm SCD] eq "NULL"} {
        continue
    }
    incr scan_flop_count
    if {[$clock getNet] eq "NULL"} {
        scan_en_delay_fail "scan flop [$inst getName] has no clock"
    }
    if {[scan_en_delay_parity [$clock getNet]]} {
        lappend falling $inst
    }
}
puts "scan_en delay: [llength $falling] of $scan_flop_count scan flops clocked on the falling edge: [lmap inst $falling {$inst getName}]"
if {[llength $falling] != 1} {
    scan_en_delay_fail "[llength $falling] falling-edge scan flops, one expected"
}
set falling_enable [[lindex $falling 0] findITerm SCE]
if {[$falling_enable getNet] eq "NULL"} {
    scan_en_delay_fail "[scan_en_delay_pin $falling_enable] is open"
}

# spare groups and their usable cells
# A spare cell serves when its output is open, every input is tied low, and one input passes
# through with the others low. nand2 and and2 are constant then and are left out.
set groups [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_[a-z0-9]+_\d+$} [$inst getName] -> group]} {
        continue
    }
    set inputs {}
    set output NULL
    set tied 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $iterm
            set net [$iterm getNet]
            set driver [expr {$net eq "NULL" ? "NULL" : [scan_en_delay_driver $net]}]
            if {$driver eq "NULL" || [get_property [scan_en_delay_lib_pin $driver] function] ne "0"} {
                set tied 0
            }
        }
    }
    if {$output eq "NULL" || [$output getNet] ne "NULL" || !$tied || [llength $inputs] == 0} {
        continue
    }
    set function [get_property [scan_en_delay_lib_pin $output] function]
    foreach candidate $inputs {
        set follows {}
        foreach value {0 1} {
            set values [dict create]
            foreach iterm $inputs {
                dict set values [[$iterm getMTerm] getName] [expr {$iterm eq $candidate ? $value : 0}]
            }
            lappend follows [scan_en_delay_evaluate $function $values]
        }
        if {$follows eq {0 1} || $follows eq {1 0}} {
            set inverting [expr {$follows eq {1 0}}]
            dict lappend groups $group [list $inst $candidate $output $inverting]
            break
        }
    }
}

# Each group gives an even number of its inverters, followed by its buffers, so that every group
# keeps the polarity and a chain of any length does too.
set group_places {}
dict for {group cells} $groups {
    set inverters [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lsearch -all -inline -index 3 $cells 1]]
    set buffers [lsort -index 0 -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
        [lsearch -all -inline -index 3 $cells 0]]
    if {[llength $inverters] % 2} {
        set inverters [lrange $inverters 0 end-1]
    }
    set stages [concat $inverters $buffers]
    if {[llength $stages] == 0} {
        continue
    }
    set x 0
    set y 0
    foreach stage $stages {
        set box [[lindex $stage 0] getBBox]
        incr x [$box xCenter]
        incr y [$box yCenter]
    }
    set x [expr {$x / [llength $stages]}]
    set y [expr {$y / [llength $stages]}]
    lappend group_places [list $group $x $y [expr {abs($x - $root_x) + abs($y - $root_y)}] $stages]
}
if {[llength $group_places] < $groups_wanted} {
    scan_en_delay_fail "[llength $group_places] spare groups can serve, $groups_wanted asked for"
}

# The groups nearest the root are taken, in the order that gives the shortest path from the pad's
# output through every group to the root.
proc scan_en_delay_order {x y left end_x end_y length best} {
    if {[llength $left] == 0} {
        set length [expr {$length + abs($end_x - $x) + abs($end_y - $y)}]
        return [expr {[lindex $best 0] eq {} || $length < [lindex $best 0] ? [list $length {}] : $best}]
    }
    set found $best
    for {set index 0} {$index < [llength $left]} {incr index} {
        lassign [lindex $left $index] group gx gy
        set step [expr {$length + abs($gx - $x) + abs($gy - $y)}]
        if {[lindex $found 0] ne {} && $step >= [lindex $found 0]} {
            continue
        }
        set rest [scan_en_delay_order $gx $gy [lreplace $left $index $index] $end_x $end_y $step $found]
        if {$rest ne $found} {
            set found [list [lindex $rest 0] [linsert [lindex $rest 1] 0 [lindex $left $index]]]
        }
    }
    return $found
}

set chosen [lrange [lsort -integer -index 3 $group_places] 0 [expr {$groups_wanted - 1}]]
lassign [scan_en_delay_point $pad_output] pad_x pad_y
lassign [scan_en_delay_order $pad_x $pad_y $chosen $root_x $root_y 0 {}] wire order
puts [format "scan_en delay: %d groups, %.1f um from the pad through the groups to the root" \
    [llength $order] [expr {$wire / double($dbu)}]]

# polarity
set stages {}
set inversions 0
foreach item $order {
    lassign $item group x y distance group_stages
    puts [format "scan_en delay: group %s at (%.1f, %.1f) um, %d cells" $group \
        [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] [llength $group_stages]]
    foreach stage $group_stages {
        lappend stages $stage
        incr inversions [lindex $stage 3]
    }
}
if {$inversions % 2} {
    scan_en_delay_fail "the chain of [llength $stages] cells inverts"
}
puts "scan_en delay: [llength $stages] cells, $inversions of them inverting"

# chain
# The falling-edge MISO register captures half a period after launch and would miss setup behind
# the chain, so its SCE moves ahead of it onto the pad's net. The tree's loads move to the output.
scan_en_delay_move $falling_enable $pad_net
set driven $pad_net
set index 0
foreach stage $stages {
    lassign $stage inst input output
    scan_en_delay_move $input $driven
    incr index
    set name scan_en_delay_$index
    if {[$block findNet $name] ne "NULL"} {
        scan_en_delay_fail "net $name exists already"
    }
    set driven [odb::dbNet_create $block $name]
    $driven setSigType SIGNAL
    scan_en_delay_move $output $driven
}
foreach iterm $pad_loads {
    if {$iterm ne $falling_enable} {
        scan_en_delay_move $iterm $driven
    }
}

# every used cell ends in the chain, and the pad's net keeps only the falling-edge flop
set pad_pins [lsort [lmap iterm [$pad_net getITerms] {scan_en_delay_pin $iterm}]]
set expected [lsort [lmap iterm [list $pad_output [lindex $stages 0 1] $falling_enable] {scan_en_delay_pin $iterm}]]
if {$pad_pins ne $expected} {
    scan_en_delay_fail "the pad's net holds $pad_pins, where $expected was expected"
}
set tree_loads [expr {[llength $pad_loads] - ([lsearch -exact $pad_loads $falling_enable] >= 0)}]
if {[llength [$driven getITerms]] != $tree_loads + 1} {
    scan_en_delay_fail "the chain's output [$driven getName] has [llength [$driven getITerms]] pins, [expr {$tree_loads + 1}] expected"
}
puts "scan_en delay: $::scan_en_delay_changes connections changed"
puts "scan_en delay nets: [lsort $::scan_en_delay_nets]"
