set_units -time ns -capacitance pF

# clocks
create_clock -name core_clk -period 7.407 [get_ports core_clk]
create_clock -name vid_clk -period 37.035 [get_ports vid_clk]
create_clock -name spi_clk -period 100.0 [get_ports spi_clk]

set_clock_uncertainty -setup 0.1482 [get_clocks core_clk]
set_clock_uncertainty -setup 0.7408 [get_clocks vid_clk]
set_clock_uncertainty -setup 2.0 [get_clocks spi_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {core_clk vid_clk spi_clk}]

# functional mode
# test_mode low selects the functional clocks and resets at every multiplexer
set_case_analysis 0 [get_ports test_mode]
# scan_en low selects the functional data input of every scan flop
set_case_analysis 0 [get_ports scan_en]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 2.0 -input_transition_fall 2.0 [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# video input, system-synchronous on vid_clk
set_input_delay -clock vid_clk -max 24.0 [get_ports {adc_data[*]}]
set_input_delay -clock vid_clk -min 2.0 [get_ports {adc_data[*]}]

# video output and clamp
set_output_delay -clock vid_clk -max 24.0 [get_ports {vout_data[*] vout_hs vout_vs vout_field}]
set_output_delay -clock vid_clk -min 0.0 [get_ports {vout_data[*] vout_hs vout_vs vout_field}]
set_output_delay -clock vid_clk -max 18.5 [get_ports adc_clamp]
set_output_delay -clock vid_clk -min 0.0 [get_ports adc_clamp]

# spi mode 0, inputs change on the falling edge and are sampled on the rising one
set_input_delay -clock spi_clk -clock_fall -max 22.0 [get_ports {spi_mosi spi_cs_n}]
set_input_delay -clock spi_clk -clock_fall -min 0.0 [get_ports {spi_mosi spi_cs_n}]
set_output_delay -clock spi_clk -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_clk -min 0.0 [get_ports spi_miso]

# asynchronous reset and interrupt
# rst_n asserts asynchronously in every domain; its spread across the die is bounded at a quarter of its 200 ns minimum length
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# no hold requirement: the reset synchronizers resolve the release in core_clk and vid_clk, and the spi port, which takes rst_n directly, sees no spi_clk edge outside a frame and drops a frame under way at the release by its armed flag
set_false_path -hold -from [get_ports rst_n]
# irq is a level read by the host's interrupt controller, bounded like the reset
set_max_delay 15.0 -ignore_clock_latency -to [get_ports irq]
# the level has no hold requirement at the board
set_false_path -hold -to [get_ports irq]

# test pins
# scan_in reaches only scan-data pins that scan_en low deselects; it is timed from core_clk so that no endpoint is left unconstrained
set_input_delay -clock core_clk 0.0 [get_ports {scan_in[*]}]
# scan_out is held low by its test_mode gate in this mode, so it has no path to bound

# clock-domain crossings
# gray pointers, toggles and held data cross through two-flop synchronizers; the bound keeps pointer bits within one destination cycle
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks vid_clk] -to [get_clocks core_clk]
# same crossing, the synchronizer takes any arrival
set_false_path -hold -from [get_clocks vid_clk] -to [get_clocks core_clk]
# core to video: output fifo pointers and the clamp gate
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks vid_clk]
# same crossing, the synchronizer takes any arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks vid_clk]
# spi request toggle and held address and data
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks spi_clk] -to [get_clocks core_clk]
# same crossing, the synchronizer takes any arrival
set_false_path -hold -from [get_clocks spi_clk] -to [get_clocks core_clk]
# acknowledge toggle and read data back to the spi shift register
set_max_delay 7.0 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks spi_clk]
# same crossing, the synchronizer takes any arrival
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks spi_clk]
