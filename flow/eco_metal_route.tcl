# nets whose pins changed lose their wires, and the layers they used are noted
set pins_after [net_pins $block]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]

# A spare cell's output had no net before the change, so neighbours' wires may run over it, and
# held, they would leave the router no access to it. Nets with wires on Metal1, Via1 or Metal2
# within half a micron of such a pin are routed again as well, and are listed.
set margin [expr {round(0.5 * $dbu)}]
set pin_boxes {}
foreach name $changed {
    foreach iterm [[$block findNet $name] getITerms] {
        if {[string match spare_* [[$iterm getInst] getName]] && [$iterm isOutputSignal]} {
            set box [$iterm getBBox]
            lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
        }
    }
}
set low_layers {Metal1 Via1 Metal2}
set freed {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [lsearch -exact $changed [$net getName]] >= 0} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set covers 0
    $walker begin $wire
    while {!$covers && [$walker next $shape]} {
        if {[$shape isVia]} {
            set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
            set names [lmap box [$via getBoxes] {[$box getTechLayer] getName}]
        } else {
            set names [list [[$shape getTechLayer] getName]]
        }
        if {[llength [lmap layer $names {expr {$layer in $low_layers ? 1 : [continue]}}]] == 0} {
            continue
        }
        foreach box $pin_boxes {
            lassign $box x0 y0 x1 y1
            if {[$shape xMin] < $x1 && [$shape xMax] > $x0 && [$shape yMin] < $y1 && [$shape yMax] > $y0} {
                set covers 1
                break
            }
        }
    }
    if {$covers} {
        lappend freed [$net getName]
    }
}
puts "eco metal: [llength $pin_boxes] spare outputs connected, [llength $freed] neighbour nets over them routed again: [lsort $freed]"
set changed [concat $changed $freed]

set layers {}
foreach name $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
        continue
    }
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
    odb::dbWire_destroy $wire
}
puts "eco metal: [expr {[llength $changed] - [llength $freed]}] nets whose pins changed and [llength $freed] freed, wires removed on [lsort [dict keys $layers]]"

set handle [open $results/${eco_stage}_nets.txt w]
puts $handle [join [lsort $changed] \n]
close $handle
set handle [open $results/${eco_stage}_removed_layers.txt w]
puts $handle [join [lsort [dict keys $layers]] \n]
close $handle
write_def $results/${eco_stage}_patched.def

# The changed nets are routed in a scratch session in which every other net's wires are special
# wiring, which the routers keep as they are, and their wiring is then spliced into the patched
# DEF. The scratch session starts from the DEF, because a database made special in place crashes
# the router.
set ::env(ECO_ROUTE_PATCHED) $results/${eco_stage}_patched.def
set ::env(ECO_ROUTE_NETS) $results/${eco_stage}_nets.txt
set ::env(ECO_ROUTE_OUTPUT) $results/${eco_stage}_routed.def
set ::env(ECO_ROUTE_DRC) $reports/${eco_stage}_drc.rpt
exec $::env(OPENROAD_EXE) -no_splash -threads $::env(NUM_CORES) -exit $::env(DRAGONET_FLOW)/eco_route_held.tcl \
    >@ stdout 2>@ stderr
exec $::env(ECO_PYTHON) $::env(DRAGONET_FLOW)/def_splice.py --def $results/${eco_stage}_patched.def \
    --routed $results/${eco_stage}_routed.def --nets $results/${eco_stage}_nets.txt \
    --output $results/${eco_stage}.def >@ stdout 2>@ stderr
