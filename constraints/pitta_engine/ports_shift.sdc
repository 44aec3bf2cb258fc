source /opt/signoff/sdc.tcl

# every port gets 40% of the shift period
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $clk_period}]
set clocked_inputs [get_ports {ld_valid ld_data[*] ld_first ld_last dec_ready scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max $budget $clocked_inputs
set_input_delay {*}$outside -min 0.0 $clocked_inputs
set_output_delay {*}$outside -max $budget [all_outputs]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# scan_mode bypasses the reset synchronizer, so rst_n is released at every flop and timed there for recovery
# and removal. It comes straight from the top's pin, whose budget is 40% of the period, so the engine's
# half period leaves a tenth of it for the top's wiring.
set_input_delay {*}$outside -max [expr {0.5 * $clk_period}] [get_ports rst_n]
set_input_delay {*}$outside -min 0.0 [get_ports rst_n]
