# scan_out gates of release 1.5, in spare cells
# Each scan_out pad takes the net of its chain's last register through the and2 of a spare group,
# whose other input is test_mode, so that the pad stays low in functional mode. test_mode is high
# in test mode, so the and2 needs no inverter. Each chain takes the free group with the shortest
# path from the net's driver through the and2 to the pad, among the groups that no chain before it
# took, and the stage stops when that path is longer than the direct one by more than the reach.
# Of equal paths the and2 nearest to the pad is taken, so that the net's own driver, which the
# layout sized for it, keeps the longer part of the wire.
set spare_reach [expr {round($::env(ECO_SPARE_REACH) * $dbu)}]
set test_mode_net [[[$block findInst pad_test_mode] findITerm p2c] getNet]
if {$test_mode_net eq "NULL"} {
    error "eco scan_out: pad_test_mode has no core net"
}

proc manhattan {x0 y0 x1 y1} {
    return [expr {abs($x0 - $x1) + abs($y0 - $y1)}]
}

set taken_groups {}
set gates {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
    set pad_pin [[$block findInst pad_scan_out$chain] findITerm c2p]
    set chain_net [$pad_pin getNet]
    if {$chain_net eq "NULL"} {
        error "eco scan_out: pad_scan_out$chain has no core net"
    }
    set drivers [lmap iterm [$chain_net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $drivers] != 1} {
        error "eco scan_out: [$chain_net getName] has [llength $drivers] drivers, one expected"
    }
    set driver [lindex $drivers 0]
    set driver_name [[$driver getInst] getName]
    set driver_master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_and2_* $driver_master] || [string match scan_out_gate* $driver_name]} {
        error "eco scan_out: pad_scan_out$chain is driven by $driver_name ($driver_master), so it is gated already"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [$pad_pin getAvgXY] found pad_x pad_y
    set direct [manhattan $driver_x $driver_y $pad_x $pad_y]

    # free and2 cells of groups not yet taken, by the length of the path through them
    set candidates {}
    foreach inst [$block getInsts] {
        if {![regexp {^(spare_\d+_\d+)_and2_0$} [$inst getName] -> group] || $group in $taken_groups} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isOutputSignal] && $net ne "NULL"} {
                set free 0
            }
            if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match ${group}_low_* [$net getName]])} {
                set free 0
            }
        }
        if {!$free} {
            continue
        }
        set box [$inst getBBox]
        set to_pad [manhattan [$box xCenter] [$box yCenter] $pad_x $pad_y]
        set path [expr {[manhattan $driver_x $driver_y [$box xCenter] [$box yCenter]] + $to_pad}]
        lappend candidates [list $path $to_pad $group $inst]
    }
    if {[llength $candidates] == 0} {
        error "eco scan_out: no free spare and2 is left for chain $chain"
    }
    set candidates [lsort -integer -index 0 [lsort -integer -index 1 $candidates]]
    lassign [lindex $candidates 0] path to_pad group spare
    set detour [expr {$path - $direct}]
    puts [format "eco scan_out: chain %d, %s drives pad_scan_out%d over %.1f um, through %s %.1f um (%d free and2 cells)" \
        $chain $driver_name $chain [expr {$direct / double($dbu)}] [$spare getName] [expr {$path / double($dbu)}] \
        [llength $candidates]]
    if {$detour > $spare_reach} {
        error [format "eco scan_out: the nearest free and2 for chain %d, %s, adds %.1f um to its path, more than the reach of %.1f um" \
            $chain [$spare getName] [expr {$detour / double($dbu)}] [expr {$spare_reach / double($dbu)}]]
    }

    # spare cells are dont_touch, which also bars their pins from being connected
    set gated_net [odb::dbNet_create $block scan_out_gated_$chain]
    $spare setDoNotTouch 0
    foreach pin {A B X} {
        [$spare findITerm $pin] disconnect
    }
    [$spare findITerm A] connect $chain_net
    [$spare findITerm X] connect $gated_net
    $spare setDoNotTouch 1
    $pad_pin disconnect
    $pad_pin connect $gated_net
    lappend taken_groups $group
    lappend gates $spare
    puts "eco scan_out: pad_scan_out$chain takes [$chain_net getName] through [$spare getName]"
}

# The gates take test_mode through a spare buffer of their own. On the pad's core net they
# brought that net to 0.32 pF, over the changed nets' limit of 0.3 pF.
set gates_x [expr {[tcl::mathop::+ {*}[lmap gate $gates {[$gate getBBox] xCenter}]] / [llength $gates]}]
set gates_y [expr {[tcl::mathop::+ {*}[lmap gate $gates {[$gate getBBox] yCenter}]] / [llength $gates]}]
set candidates {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_buf_0$} [$inst getName] -> group]} {
        continue
    }
    set input [$inst findITerm A]
    if {[[$inst findITerm X] getNet] ne "NULL" || [$input getNet] eq "NULL" || \
            ![string match ${group}_low_* [[$input getNet] getName]]} {
        continue
    }
    set box [$inst getBBox]
    lappend candidates [list [manhattan [$box xCenter] [$box yCenter] $gates_x $gates_y] $inst]
}
if {[llength $candidates] == 0} {
    error "eco scan_out: no free spare buffer is left for test_mode"
}
lassign [lindex [lsort -integer -index 0 $candidates] 0] distance buffer
set test_mode_loads [llength [lmap iterm [$test_mode_net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
if {$test_mode_loads >= 8} {
    error "eco scan_out: [$test_mode_net getName] has $test_mode_loads loads already"
}
set enable_net [odb::dbNet_create $block scan_out_enable]
$buffer setDoNotTouch 0
foreach pin {A X} {
    [$buffer findITerm $pin] disconnect
}
[$buffer findITerm A] connect $test_mode_net
[$buffer findITerm X] connect $enable_net
$buffer setDoNotTouch 1
foreach gate $gates {
    $gate setDoNotTouch 0
    [$gate findITerm B] connect $enable_net
    $gate setDoNotTouch 1
}
puts [format "eco scan_out: the gates take [$test_mode_net getName] through %s, %.1f um from their centre" \
    [$buffer getName] [expr {$distance / double($dbu)}]]
