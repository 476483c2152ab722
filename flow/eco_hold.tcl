source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)
set results $::env(RESULTS_DIR)
set margin $::env(ECO_HOLD_MARGIN)

# parasitics
# The sign-off extraction is taken only where every corner's file is newer than the routed
# layout and older than the output of an earlier ECO, which sign-off would otherwise have judged.
# Else the router extracts with the kit's rules, which hold one model, and the slow and fast
# corners scale its capacitance by 1.12 and 0.88 as sign-off does. Unscaled, the fast corner
# read hold 0.06 ns better than sign-off on route-2.
set newest [clock seconds]
if {[file exists $results/5_4_eco.odb]} {
    set newest [file mtime $results/5_4_eco.odb]
    file delete $results/5_4_eco.odb
}
set signoff_names {slow slow_1p08V_125C fast fast_1p32V_m40C}
set source signoff
dict for {corner name} $signoff_names {
    set file $::env(ECO_PARASITICS)/$name.spef
    dict set spef $corner $file
    if {![file exists $file] || [file mtime $file] < [file mtime $results/5_route.odb]
        || [file mtime $file] > $newest} {
        set source router
    }
}
proc corner_spef {extracted} {
    set files {}
    foreach {corner scale} {slow 1.12 fast 0.88} {
        set file [file rootname $extracted]_$corner.spef
        exec sed -e "1,20s/^\\*C_UNIT 1 PF\$/*C_UNIT $scale PF/" $extracted > $file
        if {[catch {exec grep -m1 -x "\\*C_UNIT $scale PF" $file}]} {
            error "no capacitance unit to scale in $extracted"
        }
        dict set files $corner $file
    }
    return $files
}
if {$source eq "router"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/5_4_eco_input.spef
    set spef [corner_spef $results/5_4_eco_input.spef]
}
puts "eco parasitics: $source, [dict values $spef]"

# modes
# The functional mode keeps the flow's two corners as its scenes. Shift gets scenes of its
# own, so that every repair sees both modes at once.
set_mode func
source $::env(DRAGONET_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner [dict get $spef $corner]
}

set_mode shift
read_sdc $::env(DRAGONET_SHIFT_SDC)
# The repair holds scan_en high, as the shift constraints did when release 1.1's layout was
# built, so that the flow rebuilds that layout exactly. scan_en's own hold is met by the root
# delay of release 1.3 and judged by sign-off.
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -name ${corner}_rc [dict get $spef $corner]
    define_scene shift_$corner -mode shift -liberty $::env([string toupper $corner]_LIB_FILES) -spef ${corner}_rc
}
set_mode func

set scenes {func slow fast shift shift_slow shift_fast}
proc report_scenes {label channel} {
    global scenes margin
    foreach {mode slow fast} $scenes {
        set setup [worst_slack -max -corner $slow]
        set hold [worst_slack -min -corner $fast]
        set under [find_timing_paths -path_delay min -corner $fast -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max $margin]
        set line [format "%-7s %-5s setup slow %7.3f  hold fast %7.3f  ends under %.3f: %d" \
            $label $mode $setup $hold $margin [llength $under]]
        puts $line
        puts $channel $line
    }
}

proc layout_state {block} {
    set cells {}
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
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
    return [list $cells $nets]
}

set timing [open $reports/5_4_eco_timing.rpt w]
report_scenes before $timing

# edits
remove_fillers
source $::env(DRAGONET_FLOW)/route_layers.tcl
global_route -start_incremental
lassign [layout_state $block] cells_before nets_before

# scan_clk delays to the video and SPI clock muxes
# In the shift mode scan_clk reaches every register through the three clock muxes, and the
# port registers must take it within 3% of the period (1.5 ns) of the mean of all registers,
# which the core_clk tree sets. The video and SPI trees are short, and with the clock gates of
# release 1.1 the core tree took scan_clk at a mean of 4.76 ns at the slow corner, where the
# ADC capture registers took it at 1.15 ns, the video outputs at 2.68 ns and the SPI registers
# at 2.83 ns with one delay cell. Delay cells ahead of the A1 inputs of each mux and of its
# clones, with buffers after them for the fanout limit of eight, move those trees later (about
# 0.85 ns a cell at the slow corner). A1 is selected only in test mode, so the functional clocks
# do not change, and the hold repair below covers the shift paths into these registers.
proc delay_scan_clock {pattern count name} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] == 0} {
        error "no pin $pattern found"
    }
    for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $pins -load_pins_on_diff_nets \
            -buffer_name $name -net_name $name
    }
    for {set first 0} {$first < [llength $pins]} {incr first 8} {
        insert_buffer -buffer_cell sg13g2_buf_2 -load_pins [lrange $pins $first [expr {$first + 7}]] \
            -buffer_name $name -net_name $name
    }
    puts "eco scan_clk delay of $count cells ahead of [llength $pins] pins $pattern"
}
delay_scan_clock {*u_vid_clk_mux*mux_cell/A1} 3 vid_scan_delay
delay_scan_clock {*u_spi_clk_mux*mux_cell/A1} 2 spi_scan_delay

# spi_cs_n clears the SPI frame registers, and its removal check in the shift mode would fail
# behind the SPI tree's second delay cell (signoff-10's layout, at 1.4 ns), so the pad's input
# takes one delay cell as well. Its functional setup has over 24 ns to spare.
set select_net [get_nets -of_objects [get_pins pad_spi_cs_n/p2c]]
set select_loads [get_pins -of_objects $select_net -filter "direction == input"]
insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -load_pins $select_loads -load_pins_on_diff_nets \
    -buffer_name select_delay -net_name select_delay
puts "eco spi_cs_n delay ahead of [llength $select_loads] pins"

# Every placed cell is locked through the repair and the legalization, so that only the new
# hold cells take sites and no routed cell moves.
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
repair_timing -hold -setup_margin 0.0 -hold_margin $margin -match_cell_footprint -verbose \
    {*}$::env(ECO_REPAIR_ARGS)
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# touched nets
lassign [layout_state $block] cells_after nets_after
set changes [open $reports/5_4_eco_changes.rpt w]
set touched {}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts $changes "added $name [lindex $cell 0]"
    } elseif {[dict get $cells_before $name] ne $cell} {
        puts $changes "changed $name [dict get $cells_before $name] to $cell"
    } else {
        continue
    }
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts $changes "removed $name [lindex $cell 0]"
    }
}
dict for {name pins} $nets_after {
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
        dict set touched $name 1
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    puts $changes "net $name"
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
puts $changes "nets touched [dict size $touched], wires removed $rerouted"
close $changes
puts "eco nets touched [dict size $touched], wires removed $rerouted"

# routing
global_route -end_incremental
detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
if {![design_is_routed]} {
    error "nets left unrouted after the ECO"
}

# antennas
# The sign-off check read a ratio of 202.6 against 200 on an SRAM address net that the router's
# own check had passed, so the repair here keeps a margin of 10% and routes the diodes in.
if {[repair_antennas -ratio_margin 10]} {
    detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1
}
check_antennas -report_file $reports/5_4_eco_antennas.log
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The rerouted nets are extracted again, and their parasitics replace the ones read before in
# every scene. The other nets keep the extraction that was read.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef -nets [dict keys $touched] $results/5_4_eco_touched.spef
dict for {corner file} [corner_spef $results/5_4_eco_touched.spef] {
    read_spef -corner $corner $file
    read_spef -corner shift_$corner $file
}
report_scenes after $timing
close $timing

write_db $results/5_4_eco.odb
write_sdc -mode func -no_timestamp $results/5_4_eco.sdc
write_def $results/5_4_eco.def
