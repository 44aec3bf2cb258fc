# Constraints of the engine's repair round after the route (flow/engine/12_eco.tcl): the flow's, with the
# release of rst_n timed for removal from a 0 ns input delay, as shift mode times it. In shift, scan_mode
# bypasses the reset synchronizer, so the release reaches every flop from the pin; the synchronizer's own
# two flops take the pin behind its buffer alone, and their clock is the free-running branch, which arrives
# later than the mean register that the port budgets count from. Hold repair pads that path here. The
# maximum keeps the flow's bound from crossings.sdc.
set sdc_folder [file dirname [file normalize [info script]]]
source $sdc_folder/flow.sdc
unset_path_exceptions -hold -from [get_ports rst_n]
set_input_delay {*}[at_mean_arrival clk] 0.0 [get_ports rst_n]
