read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fault $::env(ECO_FAULT)

# a delay cell in place of the buffer after upd_valid, which the patch must not pass
if {$fault eq "delay"} {
    set swapped 0
    foreach iterm [[$block findNet u_core.u_lms_engine.upd_valid] getITerms] {
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_buf_\d+$} [[$inst getMaster] getName]]} {
            $inst swapMaster [[ord::get_db] findMaster sg13g2_dlygate4sd1_1]
            puts "fault delay: [$inst getName] made a sg13g2_dlygate4sd1_1"
            incr swapped
        }
    }
    if {$swapped == 0} {
        error "fault delay: no buffer after upd_valid"
    }
}

source $::env(DRAGONET_FLOW)/eco_patch.tcl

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
    delay -
    reach {
    }
    default {
        error "unknown fault $fault"
    }
}

source $::env(DRAGONET_FLOW)/spare_take.tcl
puts "fault $fault: [llength $eco_spares] spare cells taken"
