source $::env(PAD_LIST)

# pad supplies
add_global_connection -net VDD -pin_pattern {^vdd$} -power
add_global_connection -net VSS -pin_pattern {^vss$} -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

# io rows
set pad_length $::env(IO_LENGTH)
set bond_offset [expr {$::env(IO_BONDPAD_SIZE) + $::env(IO_SEALRING_OFFSET)}]
make_fake_io_site -name IOLibSite -width 1 -height $pad_length
make_fake_io_site -name IOLibCSite -width $pad_length -height $pad_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite -corner_site IOLibCSite \
    -offset $bond_offset

# pads at a fixed pitch, centred on the core, so that every supply pad faces its ring
set core [ord::get_db_core]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set pitch $::env(PAD_PITCH)
foreach {row side centre} [list \
        IO_NORTH north [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
        IO_SOUTH south [expr {([$core xMin] + [$core xMax]) / 2.0 / $dbu}] \
        IO_EAST east [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}] \
        IO_WEST west [expr {([$core yMin] + [$core yMax]) / 2.0 / $dbu}]] {
    set pads $pad_order($side)
    if {$side eq "east" || $side eq "west"} {
        set pads [lreverse $pads]
    }
    set first [expr {round($centre - $pitch * ([llength $pads] - 1) / 2.0 - $::env(IO_WIDTH) / 2.0)}]
    foreach pad $pads {
        place_pad -row $row -location $first $pad
        set first [expr {$first + $pitch}]
    }
}

place_corners sg13g2_Corner

# every pad gets filler on both sides, as some supply pads break the rules where they abut
set io_fillers [regexp -all -inline {\S+} $::env(IO_FILLER_CELLS)]
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
    place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set all_pads [concat $pad_order(north) $pad_order(east) $pad_order(south) $pad_order(west)]
place_bondpad -bond $::env(IO_BONDPAD_NAME) -offset [list 5.0 -$::env(IO_BONDPAD_SIZE)] [get_cells $all_pads]
remove_io_rows
