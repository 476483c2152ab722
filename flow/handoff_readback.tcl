# hand-off abstract and netlist, read in a session of their own
foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
}
read_lef $::env(READBACK_ABSTRACT)

set master [[ord::get_db] findMaster dragonet_chip]
if {$master eq "NULL"} {
    error "the abstract holds no dragonet_chip"
}
set signals 0
set supplies 0
set top_metal 0
foreach term [$master getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} {
        incr supplies
    } else {
        incr signals
    }
    foreach pin [$term getMPins] {
        foreach box [$pin getGeometry] {
            if {[[$box getTechLayer] getName] eq "TopMetal2"} {
                incr top_metal
            }
        }
    }
}
puts "abstract: [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um, $signals signal pins, $supplies supply pins, $top_metal TopMetal2 pin shapes, [llength [$master getObstructions]] obstructions"

read_verilog $::env(READBACK_NETLIST)
link_design dragonet_chip
set block [ord::get_db_block]
set pads 0
set memories 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match sg13g2_IOPad* $name]} {
        incr pads
    } elseif {[string match RM_IHPSG13_* $name]} {
        incr memories
    }
}
puts "netlist: [llength [$block getInsts]] instances, $pads pad cells, $memories SRAMs, [llength [$block getBTerms]] ports, [llength [$block getNets]] nets"
