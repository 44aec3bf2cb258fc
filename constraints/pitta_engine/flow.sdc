set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/clocks_func.sdc
source $sdc_folder/environment.sdc
source $sdc_folder/ports_func.sdc
source $sdc_folder/crossings.sdc

# scan_mode only changes while the clock is held, so its paths are bounded by the 20 ns that every port
# gets while shifting, not timed as single-cycle paths into the reset pins. Case analysis would hold it
# instead, but buffer_ports and repair_design then leave its long net alone.
set_max_delay 20.0 -ignore_clock_latency -from [get_ports scan_mode]
# no hold relation for a static input
set_false_path -hold -from [get_ports scan_mode]

# scan_en is static in func and shifts at 50 ns, so its setup paths get the 20 ns shift budget rather than
# a core cycle. Hold stays timed, for the shift repair.
set_max_delay 20.0 -from [get_ports scan_en] -to [get_clocks clk]
