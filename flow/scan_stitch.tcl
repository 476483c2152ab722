set block [ord::get_db_block]
set scan_masters {sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set chain_count $::env(SCAN_CHAINS)

# placed scan registers with their centres
set registers {}
set first {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
        continue
    }
    if {[$inst getPlacementStatus] eq "NONE"} {
        utl::error FLW 740 "[$inst getName] is not placed, so it cannot be stitched by location"
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[string match $::env(SCAN_FIRST) [$inst getName]]} {
        lappend first $entry
    } else {
        lappend registers $entry
    }
}
if {[llength $first] != 1} {
    utl::error FLW 741 "[llength $first] registers match $::env(SCAN_FIRST), one expected"
}
set first [lindex $first 0]

# Registers of one clock stay together in a chain, in the order of SCAN_DOMAINS, because the
# functional constraints bound only the crossings between neighbours in that list. The scan
# data pins are timed in functional mode too. Unclocked registers come last.
set domain_order [concat $::env(SCAN_DOMAINS) [list {}]]
foreach entry [concat $registers [list $first]] {
    set inst [lindex $entry 0]
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[llength $clocks] > 1} {
        utl::error FLW 744 "[$inst getName] is clocked by [llength $clocks] clocks"
    }
    set clock [expr {[llength $clocks] ? [get_name [lindex $clocks 0]] : ""}]
    if {[lsearch -exact $domain_order $clock] < 0} {
        utl::error FLW 743 "[$inst getName] is clocked by $clock, which SCAN_DOMAINS leaves out"
    }
    set domain([$inst getName]) $clock
}

# strips of equal count from west to east, each walked in an even number of columns
set dbu [$block getDbUnitsPerMicron]
set column_width [expr {60 * $dbu}]
set registers [lsort -integer -index 1 $registers]
set per_chain [expr {int(ceil([llength $registers] / double($chain_count)))}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set strip [lrange $registers [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
    set width [expr {[lindex $strip end 1] - [lindex $strip 0 1]}]
    set columns [expr {max(2, 2 * int(round($width / (2.0 * $column_width))))}]
    set per_column [expr {int(ceil([llength $strip] / double($columns)))}]
    set order {}
    for {set column 0} {$column < $columns} {incr column} {
        set members [lrange $strip [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]
        if {$column % 2 == 0} {
            lappend order {*}[lsort -integer -index 2 $members]
        } else {
            lappend order {*}[lsort -integer -decreasing -index 2 $members]
        }
    }
    set grouped {}
    foreach clock $domain_order {
        foreach entry $order {
            if {$domain([[lindex $entry 0] getName]) eq $clock} {
                lappend grouped $entry
            }
        }
    }
    set chains($chain) $grouped
    set strip_end($chain) [lindex $strip end 1]
}

# The falling-edge SPI output register goes first, right after scan_in: at the end of a
# chain it would launch half a cycle late into the scan_out budget.
set first_chain [expr {$chain_count - 1}]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    if {[lindex $first 1] <= $strip_end($chain)} {
        set first_chain $chain
        break
    }
}
set chains($first_chain) [linsert $chains($first_chain) 0 $first]

# a chain must not end on the first stage of a synchronizer
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set order $chains($chain)
    set last [expr {[llength $order] - 1}]
    if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $last 0] getName]]} {
        continue
    }
    for {set index [expr {$last - 1}]} {$index > 0} {incr index -1} {
        if {![string match $::env(SCAN_NOT_LAST) [[lindex $order $index 0] getName]]} {
            break
        }
    }
    if {$index == 0} {
        utl::error FLW 742 "chain $chain holds only synchronizer first stages"
    }
    set moved [lindex $order $index]
    set chains($chain) [concat [lreplace $order $index $index] [list $moved]]
}

# stitch from scan_in[k] through SCD and Q to scan_out[k]
set test_mode_net [[[$block findInst pad_test_mode] findITerm p2c] getNet]
if {$::env(SCAN_OUT_GATE) && $test_mode_net eq "NULL"} {
    utl::error FLW 745 "pad_test_mode has no core net for the scan_out gates"
}
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set source [[$block findInst pad_scan_in$chain] findITerm p2c]
    set net [$source getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block scan_in_core_$chain]
        $source connect $net
    }
    set position 0
    foreach entry $chains($chain) {
        lassign $entry inst x y
        set data [$inst findITerm SCD]
        if {[$data getNet] ne "NULL"} {
            $data disconnect
        }
        $data connect $net
        set output [$inst findITerm Q]
        set net [$output getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block scan_chain${chain}_$position]
            $output connect $net
        }
        puts $report [format "%d %5d %10.2f %10.2f %-8s %s" $chain $position [expr {$x / double($dbu)}] \
            [expr {$y / double($dbu)}] $domain([$inst getName]) [$inst getName]]
        incr position
    }

    # scan_out is tied low in the netlist until now
    set sink [[$block findInst pad_scan_out$chain] findITerm c2p]
    set old [$sink getNet]
    if {$old ne "NULL"} {
        $sink disconnect
        if {[llength [$old getITerms]] == 1} {
            set tie [[lindex [$old getITerms] 0] getInst]
            if {[string match "sg13g2_tie*" [[$tie getMaster] getName]]} {
                odb::dbInst_destroy $tie
                odb::dbNet_destroy $old
            }
        }
    }

    # The gate is placed on the core's edge nearest to the pad, and legalized with the rest.
    if {$::env(SCAN_OUT_GATE)} {
        set gate [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_and2_1] scan_out_gate_$chain]
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm A] connect $net
        [$gate findITerm B] connect $test_mode_net
        [$gate findITerm X] connect $gated
        lassign [$sink getAvgXY] found pad_x pad_y
        set core [$block getCoreArea]
        set master [$gate getMaster]
        set gate_x [expr {min(max($pad_x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set gate_y [expr {min(max($pad_y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        $gate setLocation $gate_x $gate_y
        $gate setPlacementStatus PLACED
        set net $gated
    }
    $sink connect $net
    puts "scan chain $chain: [llength $chains($chain)] registers[expr {$::env(SCAN_OUT_GATE) ? ", scan_out gated by test_mode" : ""}]"
}
close $report
if {$::env(SCAN_OUT_GATE)} {
    global_connect
}
