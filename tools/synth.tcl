# gatesyn tools/synth.tcl OUT_DIR SDC FILES...
set out_dir [lindex $argv 0]
set sdc_file [lindex $argv 1]
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count 8

# libraries, cells first since they set the units, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib

read_lef -tech $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
read_lef -library $kit/sg13g2_io/lef/sg13g2_io_notracks.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef
read_lef -library $kit/sg13g2_sram/lef/RM_IHPSG13_1P_256x48_c2_bm_bist.lef

# pads, clock gates and scan twins only where the text instantiates them
set_dont_use {sg13g2_IOPad* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dlygate*}

# registers pair by name with the rtl, so the sign-off rtl check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top dragonet_chip -ignore_assertions {*}$rtl_files
link_design dragonet_chip
read_sdc $sdc_file

# synthesis times the reset pad's 50 ns bound as a vid_clk recovery check of under 1 ns and then relaxes
# the whole clock (FLOW-042), so the bound is left to placement and sign-off timing
set_false_path -from [get_ports rst_n]
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

synthesize -effort medium -stages $out_dir/stages

write_verilog $out_dir/dragonet_chip.v
report_cell_usage > $out_dir/cells.rpt
report_design_area > $out_dir/area.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
report_wns > $out_dir/wns.rpt
report_tns >> $out_dir/wns.rpt
