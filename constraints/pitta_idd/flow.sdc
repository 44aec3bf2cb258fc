set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/clocks_func.sdc
source $sdc_folder/environment.sdc
source $sdc_folder/ports_func.sdc

# Both resets keep the functional bound of resets_func.sdc, without its hold exception. In shift they reach
# every flop as inputs from 0 ns, and the synchronizers' own flops, which take the pins almost directly, miss
# removal there unless hold repair pads them. The input delays give repair that start, and the bounds still
# set the maximum.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
set_input_delay {*}[at_mean_arrival reg_clk] 0.0 [get_ports reg_rst_n]
source $sdc_folder/crossings.sdc

# scan_mode only changes while the clocks are held, so its paths are bounded by the 20 ns that every port
# gets while shifting, not timed as single-cycle paths into the reset pins. Case analysis would hold it
# instead, but buffer_ports and repair_design then leave its long net alone.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_mode]
# no hold relation for a static input
set_false_path -hold -from [get_ports scan_mode]

# scan_en is left free here so that the shift paths get hold repair. It only changes while the clocks are
# held, so its paths into the reg_clk registers are bounded by one reg_clk period.
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports scan_en] -to [get_clocks reg_clk]
# no hold relation between the asynchronous clocks
set_false_path -hold -from [get_ports scan_en] -to [get_clocks reg_clk]

# scan_en is static in func and shifts at 50 ns, so its setup paths into the clk registers and the engines
# get the 20 ns shift budget rather than a core cycle. Hold stays timed, for the shift repair.
set_max_delay 20.0 -from [get_ports scan_en] -to [get_clocks clk]
