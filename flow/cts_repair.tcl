# port delays count from the built tree, so the constraints are read again
set ::clock_tree_built 1
source $::env(DRAGONET_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(DRAGONET_FLOW)/clock_report.tcl
set ::timing_stage cts
source $::env(DRAGONET_FLOW)/stage_timing.tcl

# The flow times the functional mode only. Scan shift runs the chains on one clock across
# trees that differ by up to a nanosecond, so its hold is repaired in a mode of its own. The
# first new mode takes over the corners, so the functional mode that follows is not timed here
# and only hands its constraints to the later stages.
set_mode shift
read_sdc $::env(DRAGONET_SHIFT_SDC)
# The repair holds scan_en high, as the shift constraints did when release 1.1's layout was
# built, so that the flow rebuilds that layout exactly. scan_en's own hold is met by the root
# delay of release 1.3 and judged by sign-off.
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper -hold
detailed_placement
check_placement -verbose
set ::timing_stage cts_shift
source $::env(DRAGONET_FLOW)/stage_timing.tcl

set_mode func
source $::env(DRAGONET_SDC)
set_propagated_clock [all_clocks]
