read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $::env(DRAGONET_FLOW)/eco_patch.tcl

set fault $::env(ECO_FAULT)
switch $fault {
    used {
        set other [[$held findITerm D] getNet]
        set count 0
        foreach inst [$block getInsts] {
            if {[regexp {^spare_\d+_\d+_and2_0$} [$inst getName]]} {
                $inst setDoNotTouch 0
                [$inst findITerm A] disconnect
                [$inst findITerm A] connect $other
                $inst setDoNotTouch 1
                incr count
            }
        }
        puts "fault used: input A of $count spare and2 cells on [$other getName]"
    }
    none -
    reach {
    }
    default {
        error "unknown fault $fault"
    }
}

source $::env(DRAGONET_FLOW)/spare_take.tcl
puts "fault $fault: [llength $eco_spares] spare cells taken"
