set block [ord::get_db_block]
set db [ord::get_db]

set scan_twin {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

set scan_enable [[$block findInst pad_scan_en] findITerm p2c]
set enable_net [$scan_enable getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block scan_en_core]
    $scan_enable connect $enable_net
}

# every register must have a twin, since a register left out would break its chain
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan_twin $master]} {
        if {[$inst isBlock] || [$inst isPad]} {
            continue
        }
        if {[string match "sg13g2_*df*" $master] || [string match "sg13g2_dl*" $master]} {
            utl::error FLW 700 "register [$inst getName] ($master) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    $inst rename "${name}_plain"
    set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twin $master]] $name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            set pin [[$iterm getMTerm] getName]
            $iterm disconnect
            [$twin findITerm $pin] connect $net
        }
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    incr swapped
}
puts "scan swap: $swapped registers"
if {$swapped == 0} {
    utl::error FLW 701 "no register was swapped for its scan twin"
}
