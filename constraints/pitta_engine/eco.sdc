# Constraints of the engine's repair round after the route (flow/engine/12_eco.tcl): the flow's, with the
# release of rst_n also timed for removal from a minimum input delay of 0 ns, as shift mode times it. In
# shift, scan_mode bypasses the reset synchronizer, so the release reaches every flop from the pin; the
# synchronizer's own two flops take the pin behind its buffer alone, and their clock is the free-running
# branch, which arrives later than the mean register that the port budgets count from. Hold repair pads
# that path here.
# Only the minimum is set: a maximum input delay counted from the mean register would add its clock
# arrival to the flow's recovery bound from crossings.sdc, which counts from the pin without clock latency.
# With a minimum alone, this session does not time the release's maximum at all; the final report and
# sign-off time it again, and in shift it has half the 50 ns period.
set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/flow.sdc
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] -min 0.0 [get_ports rst_n]
