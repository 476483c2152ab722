set_units -time ns -capacitance pF

# scan clock, which every clock multiplexer selects in test mode
create_clock -name scan_clk -period 50.0 [get_ports scan_clk]
set_clock_uncertainty -setup 1.0 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test mode
# test_mode high selects scan_clk at every clock multiplexer and the raw reset at every reset multiplexer
set_case_analysis 1 [get_ports test_mode]

# board
set_driving_cell -lib_cell sg13g2_buf_4 -pin X -input_transition_rise 2.0 -input_transition_fall 2.0 [all_inputs]
set_load 10.0 [all_outputs]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# scan pads
# scan_en has no case analysis, so this mode times the shift and the capture cycle alike, and
# scan_en itself at every scan flop and clock gate
set_input_delay -clock scan_clk -max 20.0 [get_ports {scan_in[*] scan_en}]
set_input_delay -clock scan_clk -min 0.0 [get_ports {scan_in[*] scan_en}]
set_output_delay -clock scan_clk -max 20.0 [get_ports {scan_out[*]}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {scan_out[*]}]

# asynchronous reset, which the tester holds inactive through the load, capture and unload
set_max_delay 50.0 -ignore_clock_latency -from [get_ports rst_n]
# the raw reset has no hold requirement while it is held
set_false_path -hold -from [get_ports rst_n]

# functional pins, which the tester drives and strobes with the scan pads
set_input_delay -clock scan_clk -max 20.0 [get_ports {adc_data[*] spi_mosi spi_cs_n}]
set_input_delay -clock scan_clk -min 2.0 [get_ports {adc_data[*] spi_mosi spi_cs_n}]
set_output_delay -clock scan_clk -max 20.0 [get_ports {vout_data[*] vout_hs vout_vs vout_field adc_clamp irq}]
set_output_delay -clock scan_clk -min 0.0 [get_ports {vout_data[*] vout_hs vout_vs vout_field adc_clamp irq}]
# the miso register launches on the falling edge of scan_clk too, so the tester strobes it later
set_output_delay -clock scan_clk -max 10.0 [get_ports spi_miso]
set_output_delay -clock scan_clk -min 0.0 [get_ports spi_miso]
