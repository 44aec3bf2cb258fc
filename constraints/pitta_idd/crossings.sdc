# core reset into reg_clk
set core_reset_sync [get_pins {u_reg_port.u_core_reset_sync.*u_stage1/D}]
# the core reset, released by its synchronizer or in shift straight from the pin, only has to reach the first stage
# of its reg_clk synchronizer within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $core_reset_sync
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $core_reset_sync

# register port request into clk
set request_sync [get_pins {u_reg_port.u_request_sync.*u_stage1/D}]
# the request only has to reach the first synchronizer stage within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to $request_sync
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks reg_clk] -to $request_sync

# register port address, write and write data into clk
set request_fields [get_cells {u_reg_port.port_addr* u_reg_port.port_write* u_reg_port.port_wdata*}]
# they are held from a full reg_clk period before the request reaches clk until the request falls, so one reg_clk period bounds them
set_max_delay $reg_clk_period -ignore_clock_latency -from $request_fields -to [get_clocks clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from $request_fields -to [get_clocks clk]

# register port completion into reg_clk
set done_sync [get_pins {u_reg_port.u_done_sync.*u_stage1/D}]
# the completion only has to reach the first synchronizer stage within one clk period
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to $done_sync
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_clocks clk] -to $done_sync

# register port read data into reg_clk
set read_data [get_cells {u_reg_port.read_hold*}]
# the read data is held from before the completion is raised and is loaded two reg_clk edges after it is seen, so one reg_clk period bounds it
set_max_delay $reg_clk_period -ignore_clock_latency -from $read_data -to [get_clocks reg_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from $read_data -to [get_clocks reg_clk]
