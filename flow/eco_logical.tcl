foreach lef $::env(LAYOUT_LEFS) {
    read_lef $lef
}
foreach liberty $::env(LAYOUT_LIBS) {
    read_liberty $liberty
}
read_verilog $::env(ECO_BASE_NETLIST)
link_design dragonet_chip

foreach patch $::env(ECO_PATCH) {
    source $patch
}

write_verilog $::env(ECO_NETLIST)
