source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)

# the stage's database, made from the spliced DEF
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
set stage $::env(ECO_STAGE)
set finish $::env(ECO_FINISH_STAGE)
read_def $results/$stage.def
read_sdc $results/$::env(ECO_BASE_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# a DEF holds no dont_touch, so the spare cells get it again
set spares 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        $inst setDoNotTouch 1
        incr spares
    }
}
puts "eco metal: $spares spare cells marked dont_touch"

set changed {}
set handle [open $results/${stage}_nets.txt]
foreach name [split [string trim [read $handle]] \n] {
    lappend changed [$block findNet $name]
}
close $handle

# layers that the change uses: those of the removed wires and of the new ones
set layers {}
set handle [open $results/${stage}_removed_layers.txt]
foreach name [split [string trim [read $handle]] \n] {
    dict set layers $name 1
}
close $handle
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set length 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "eco metal: net [$net getName] has pins but no wire"
        }
        continue
    }
    incr length [$wire getLength]
    $walker begin $wire
    while {[$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            foreach box [$via getBoxes] {
                dict set layers [[$box getTechLayer] getName] 1
            }
        } else {
            dict set layers [[$shape getTechLayer] getName] 1
        }
    }
}
set order {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[dict exists $layers [$layer getName]]} {
        lappend order [$layer getName]
    }
}
set handle [open $results/${finish}_layers.txt w]
puts $handle [join $order \n]
close $handle
puts [format "eco metal: %d nets routed again, %.1f um of wire, layers %s" [llength $changed] \
    [expr {$length / double($dbu)}] [join $order " "]]
foreach layer {TopMetal1 TopMetal2} {
    if {[dict exists $layers $layer]} {
        error "eco metal: the change uses $layer"
    }
}

# the router's own check and the antenna check of the whole layout, each of which writes an
# empty report when clean
detailed_route -check_only -output_drc $reports/${finish}_drc.rpt -verbose 1
set markers [file size $reports/${finish}_drc.rpt]
set antennas [check_antennas -report_file $reports/${finish}_antennas.log]
puts "eco metal: routing check report of $markers bytes, $antennas antenna violations"
if {![string is integer -strict $antennas] || [file size $reports/${finish}_antennas.log] > 0} {
    set antennas [expr {[string is integer -strict $antennas] ? max(1, $antennas) : 1}]
}

write_db $results/6_1_fill.odb
file copy -force $results/$::env(ECO_BASE_SDC) $results/6_1_fill.sdc

# Slew, load and fanout of the changed nets at the slow corner, from the new wires' extraction.
# Both modes hold scan_en and test_mode constant, which leaves their nets without a slew, so
# the case analysis is taken off them here.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/${finish}.spef
read_spef $results/${finish}.spef
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en test_mode}]
set corner [sta::find_corner slow]
set faults 0
set checks [open $reports/${finish}_loads.rpt w]
set worst {0 0 0}
foreach net $changed {
    set loads 0
    set slew 0.0
    set driver ""
    foreach iterm [$net getITerms] {
        set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[$iterm isInputSignal]} {
            incr loads
        } elseif {[$iterm isOutputSignal]} {
            set driver [get_full_name $pin]
        }
        set slew [expr {max($slew, [get_property $pin slew_max])}]
    }
    set load [expr {[[sta::find_net [$net getName]] capacitance $corner max] * 1e12}]
    set line [format "%s driver %s loads %d capacitance %.4f pF slew %.3f ns" [$net getName] $driver $loads $load $slew]
    puts $checks $line
    lassign $worst worst_loads worst_load worst_slew
    set worst [list [expr {max($worst_loads, $loads)}] [expr {max($worst_load, $load)}] [expr {max($worst_slew, $slew)}]]
    if {$loads > 8 || $load > 0.3 || $slew > 2.5074} {
        puts "eco metal: over a limit: $line"
        incr faults
    }
}
close $checks
puts [format "eco metal: changed nets at most %d loads, %.4f pF, %.3f ns (limits 8, 0.3 pF, 2.5074 ns)" {*}$worst]
if {$faults > 0 || $markers > 0 || $antennas > 0} {
    file delete $results/6_1_fill.odb
    error "eco metal: $faults nets over a limit, $markers routing violations, $antennas antenna violations"
}
