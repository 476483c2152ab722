# every path inside core_clk made false, which the exception check must report
set_false_path -from [get_clocks core_clk] -to [get_clocks core_clk]
