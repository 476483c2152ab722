set_clock_uncertainty -hold 0.5 [get_clocks scan_clk]
