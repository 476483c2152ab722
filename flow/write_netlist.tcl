set layout $::env(PLACED_LAYOUT)
if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    foreach lef $::env(LAYOUT_LEFS) {
        read_lef $lef
    }
    read_def $layout
}

foreach liberty $::env(LAYOUT_LIBS) {
    read_liberty $liberty
}

# the patches of the later releases, where the layout is the base's
if {[info exists ::env(ECO_PATCH)]} {
    foreach patch $::env(ECO_PATCH) {
        source $patch
    }
}

# pad fillers, corners and bond pads have no timing model and carry no logic
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[llength [get_lib_cells -quiet [$master getName]]] == 0} {
            lappend physical [$master getName]
        }
    }
}
puts "left out of the netlist: [llength $physical] cells without a timing model"

write_verilog -remove_cells $physical $::env(PLACED_NETLIST)
