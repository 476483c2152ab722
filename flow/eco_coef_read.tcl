# function patch of release 1.6: the coefficient window serves a read in slot cycle 0
# The read's slot term is one nor2 of stage[0] and stage[1], which the coefficient changes share.
# The loads whose cones end only at the read's acknowledge and the read data's clock gate move to
# an inverter of stage[1], so that only cycle 1 holds a read back. Every other load keeps the
# nor2, whether or not it also reaches the acknowledge, and the equivalence proof against the rtl
# shows that the moved loads carry the read's term alone.

source [file join [file dirname [info script]] eco_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
if {[$block findInst eco_coef_read_slot] ne "NULL" || [$block findNet eco_coef_read_open] ne "NULL"} {
    error "eco patch: the patch is applied already (eco_coef_read_slot or eco_coef_read_open exists)"
}
set first [eco_register $block {u_core.u_canceller.stage[0]}]
set second [eco_register $block {u_core.u_canceller.stage[1]}]
set quiet [eco_cell_reading {^sg13g2_nor2_\d+$} [list [eco_output_net $first] [eco_output_net $second]]]
set quiet_net [[$quiet findITerm Y] getNet]
puts "eco patch: [$quiet getName] ([[$quiet getMaster] getName]) drives [$quiet_net getName], neither stage\[0\] nor stage\[1\]"

proc reaches_read_only {ends} {
    set read {u_core.u_canceller.coef_ack$_DFF_PP0_/D u_core.u_canceller.u_coef_rdata_gate.gate_cell/GATE}
    set ends [lmap end $ends {string map {\\ {}} $end}]
    if {[lsearch -exact $ends [lindex $read 0]] < 0} {
        return 0
    }
    foreach end $ends {
        if {[lsearch -exact $read $end] < 0} {
            return 0
        }
    }
    return 1
}

# every other load keeps the term, the coefficient changes among them
proc reaches_other {ends} {
    return 1
}

lassign [eco_sort_loads $quiet_net reaches_read_only reaches_other] moved kept
if {[llength $moved] == 0} {
    error "eco patch: no load of [$quiet_net getName] ends only at the coefficient read"
}

set slot [odb::dbInst_create $block [$db findMaster sg13g2_inv_1] eco_coef_read_slot]
set open_net [odb::dbNet_create $block eco_coef_read_open]
[$slot findITerm A] connect [eco_output_net $second]
[$slot findITerm Y] connect $open_net
foreach load $moved {
    $load disconnect
    $load connect $open_net
}
set eco_cells [list $slot]
puts "eco patch: 1 cell added, [llength $moved] loads moved to [$open_net getName], [llength $kept] kept"
