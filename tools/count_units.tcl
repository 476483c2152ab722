# gatesyn tools/count_units.tcl OUT_DIR SDC FILES...
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 4

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# the same build as the chip's, with each unit kept apart so that it can be counted
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_keep_hierarchy {video_input sync_separator carrier_nco decimator canceller lms_engine reference_averager interpolator remixer video_output spi_port register_file clock_reset}

read_rtl -top dragonet_chip -ignore_assertions {*}$rtl_files
link_design dragonet_chip
read_sdc $sdc_file
synthesize -effort medium
report_cell_usage > $out_dir/units.rpt
