# core reset
# rst_n asserts asynchronously and is released through synchronizers, so it only has to reach them within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports rst_n]

# register port reset
# reg_rst_n asserts asynchronously and is released through its synchronizer, so it gets one reg_clk period
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
# an asynchronous input has no hold relation to any clock
set_false_path -hold -from [get_ports reg_rst_n]
