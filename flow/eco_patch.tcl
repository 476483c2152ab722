# functional patch of release 1.2: the update bus shows a held offer only while its enable stands
# The LMS engine's upd_valid register holds an offer from the cycle after its slot position. The
# patch puts the offer's enable after it (the solve's enable for an offer of the solve, the burst
# enable otherwise), and moves every load of the register to the gated net, except the LMS clock
# gate's enable, which must still see the held offer so that the clock runs to clear it, and a
# scan input, which shifts the register itself. The same script patches the synthesized netlist
# and the routed database, which hold the same registers by name.

source [file join [file dirname [info script]] eco_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
if {[$block findInst eco_upd_offer_select] ne "NULL" || [$block findNet eco_upd_offer] ne "NULL"} {
    error "eco patch: the patch is applied already (eco_upd_offer_select or eco_upd_offer exists)"
}
set held [eco_register $block u_core.u_lms_engine.upd_valid]
set kind [eco_register $block u_core.u_lms_engine.offered_ref]
set ref_enable [eco_register $block u_core.u_register_file.cfg_ref_lms_enable]
set burst_enable [eco_register $block u_core.u_register_file.cfg_burst_lms_enable]
set clock_enable_pin u_core.u_clock_reset.u_lms_clk_gate.gate_cell/GATE

# loads of the held offer, by what their cones reach
set held_net [eco_output_net $held]
set moved {}
set kept {}
set clock_loads 0
set loads [$held_net getITerms]
while {[llength $loads] > 0} {
    set load [lindex $loads 0]
    set loads [lrange $loads 1 end]
    if {![$load isInputSignal]} {
        continue
    }
    set load_name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if {[eco_is_endpoint [$load getInst]]} {
        if {[[$load getMTerm] getName] ne "SCD"} {
            error "eco patch: $load_name is a register input other than a scan input"
        }
        lappend kept $load
        puts "eco patch: keeps the scan input $load_name"
        continue
    }
    set ends [eco_cone_ends $load]
    set to_gate [expr {[lsearch -exact $ends $clock_enable_pin] >= 0}]
    # The layout's repair may put a buffer after the register that feeds the clock enable's cone
    # and other loads alike. Its loads are then sorted in its place, and the buffer stays.
    set master [[[$load getInst] getMaster] getName]
    if {$to_gate && [llength $ends] > 1 && [regexp {^sg13g2_buf_\d+$} $master]} {
        set output [[$load getInst] findITerm X]
        puts "eco patch: passes the buffer $load_name to the loads of [[$output getNet] getName]"
        set loads [concat $loads [[$output getNet] getITerms]]
        continue
    }
    if {$to_gate && [llength $ends] > 1} {
        error "eco patch: $load_name reaches the LMS clock enable and [expr {[llength $ends] - 1}] other ends"
    }
    if {$to_gate} {
        lappend kept $load
        incr clock_loads
        puts "eco patch: keeps $load_name (LMS clock enable)"
    } else {
        lappend moved $load
        puts "eco patch: moves $load_name ([llength $ends] ends)"
    }
}
if {[llength $moved] == 0} {
    error "eco patch: no load of [$held_net getName] to move"
}
if {$clock_loads == 0} {
    error "eco patch: the LMS clock enable does not read [$held_net getName]"
}

# the offer's enable and the gated offer
set select [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] eco_upd_offer_select]
set gate [odb::dbInst_create $block [$db findMaster sg13g2_and2_1] eco_upd_offer_gate]
set enable_net [odb::dbNet_create $block eco_upd_offer_enable]
set offer_net [odb::dbNet_create $block eco_upd_offer]
[$select findITerm A0] connect [eco_output_net $burst_enable]
[$select findITerm A1] connect [eco_output_net $ref_enable]
[$select findITerm S] connect [eco_output_net $kind]
[$select findITerm X] connect $enable_net
[$gate findITerm A] connect $held_net
[$gate findITerm B] connect $enable_net
[$gate findITerm X] connect $offer_net
foreach load $moved {
    $load disconnect
    $load connect $offer_net
}
set eco_cells [list $select $gate]
set eco_nets [list $enable_net $offer_net $held_net [eco_output_net $kind] [eco_output_net $ref_enable] \
    [eco_output_net $burst_enable]]
puts "eco patch: 2 cells added, [llength $moved] loads moved to [$offer_net getName], [llength $kept] kept"
