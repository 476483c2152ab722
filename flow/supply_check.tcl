set block [ord::get_db_block]

# every supply pin on a supply net
set open_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
if {$open_pins > 0} {
    utl::error FLW 720 "$open_pins supply pins are not connected"
}

foreach net {VDD VSS} {
    check_power_grid -net $net
}
