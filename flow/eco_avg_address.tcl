# function patch of release 1.6: the average banks take the capture's address only where the
# capture uses them
# One or2 of capture_read and capture_write selects the capture's address for both banks. A mux2
# on capture_probe passes capture_write alone during a probe, and the loads that reach the banks'
# address pins move to it. The averager's clock enable keeps the or2, since a probe's reads must
# still run its clock. The moved loads also reach the banks' enables and the window's issue, which
# already mask a probe's read, so those stay as they are.

source [file join [file dirname [info script]] eco_query.tcl]

set block [ord::get_db_block]
set db [ord::get_db]
if {[$block findInst eco_avg_capture_select] ne "NULL" || [$block findNet eco_avg_capture_use] ne "NULL"} {
    error "eco patch: the patch is applied already (eco_avg_capture_select or eco_avg_capture_use exists)"
}
set read [eco_register $block u_core.u_reference_averager.capture_read]
set write [eco_register $block u_core.u_reference_averager.capture_write]
set probe [eco_register $block u_core.u_reference_averager.capture_probe]
set either [eco_cell_reading {^sg13g2_or2_\d+$} [list [eco_output_net $read] [eco_output_net $write]]]
set either_net [[$either findITerm X] getNet]
puts "eco patch: [$either getName] ([[$either getMaster] getName]) drives [$either_net getName], capture_read or capture_write"

proc reaches_address {ends} {
    set address 0
    foreach end $ends {
        if {[regexp {^u_core\.u_reference_averager\.avg_bank[01]\.macro/A_ADDR} $end]} {
            set address 1
        } elseif {[string match *u_avg_clk_gate* $end]} {
            return 0
        }
    }
    return $address
}

proc reaches_clock_enable {ends} {
    return [expr {$ends eq {u_core.u_clock_reset.u_avg_clk_gate.gate_cell/GATE}}]
}

lassign [eco_sort_loads $either_net reaches_address reaches_clock_enable] moved kept
if {[llength $moved] < 2} {
    error "eco patch: [llength $moved] loads of [$either_net getName] reach the average banks' address, two or more expected"
}
if {[llength $kept] == 0} {
    error "eco patch: the averager's clock enable does not read [$either_net getName]"
}

set select [odb::dbInst_create $block [$db findMaster sg13g2_mux2_1] eco_avg_capture_select]
set use_net [odb::dbNet_create $block eco_avg_capture_use]
[$select findITerm A0] connect $either_net
[$select findITerm A1] connect [eco_output_net $write]
[$select findITerm S] connect [eco_output_net $probe]
[$select findITerm X] connect $use_net
foreach load $moved {
    $load disconnect
    $load connect $use_net
}
set eco_cells [list $select]
puts "eco patch: 1 cell added, [llength $moved] loads moved to [$use_net getName], [llength $kept] kept"
