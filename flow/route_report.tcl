set ::timing_stage grt
source $::env(DRAGONET_FLOW)/stage_timing.tcl
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas_final.log
