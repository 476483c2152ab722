read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_ROUTE_PATCHED)
set block [ord::get_db_block]

set routed {}
set handle [open $::env(ECO_ROUTE_NETS)]
foreach name [split [string trim [read $handle]] \n] {
    dict set routed $name 1
}
close $handle

# held nets: their wires as special wiring
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
set held 0
set held_nets {}
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $routed [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $walker begin $wire
        while {[$walker next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] \
                    [$shape xMax] [$shape yMax] NONE
            }
            incr boxes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    dict set held_nets [$net getName] 1
    incr held
}
puts "eco route: $held nets held with $boxes shapes, [dict size $routed] nets to route"

# changed nets
source $::env(DRAGONET_FLOW)/route_layers.tcl
global_route -verbose
detailed_route -output_drc $::env(ECO_ROUTE_DRC) -verbose 1 -bridge_antennas
if {![design_is_routed]} {
    error "eco route: nets left unrouted"
}
# Only the routed nets are taken from this DEF. The held wires are taken off first, since DEF
# cannot write a special wire whose width and length are both odd.
foreach net [$block getNets] {
    if {[$net isSpecial] && [dict exists $held_nets [$net getName]]} {
        $net destroySWires
    }
}
write_def $::env(ECO_ROUTE_OUTPUT)
