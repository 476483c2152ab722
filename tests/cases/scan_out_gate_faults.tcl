read_db $::env(ECO_LAYOUT)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set fault $::env(ECO_FAULT)

# every spare and2 with input A on a logic net, so that none is free
if {$fault eq "used"} {
    set other [[[$block findInst pad_scan_en] findITerm p2c] getNet]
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
} elseif {$fault ni {none gated reach}} {
    error "unknown fault $fault"
}

source $::env(DRAGONET_FLOW)/scan_out_gate.tcl
puts "fault $fault: [llength $gates] gates taken"
