source /opt/signoff/sdc.tcl

# every port on clk gets 40% of the shift period
set outside [at_mean_arrival clk]
set budget [expr {0.4 * $clk_period}]
set reg_clk_chain 21
set clk_inputs [get_ports {sym_valid sym_data[*] sym_first sym_last out_ready scan_en scan_mode}]
set clk_outputs [get_ports {sym_ready out_valid out_data[*] out_first out_last}]
for {set chain 0} {$chain < $reg_clk_chain} {incr chain} {
  lappend clk_inputs [get_ports "scan_in\[$chain\]"]
  lappend clk_outputs [get_ports "scan_out\[$chain\]"]
}
# scan_mode bypasses the reset synchronizers, so both resets are released at every flop and timed there for
# recovery and removal, each on the clock of the flops that it resets
lappend clk_inputs [get_ports rst_n]
set_input_delay {*}$outside -max $budget $clk_inputs
set_input_delay {*}$outside -min 0.0 $clk_inputs
set_output_delay {*}$outside -max $budget $clk_outputs
set_output_delay {*}$outside -min 0.0 $clk_outputs

# and every port on reg_clk the same share of its own
set outside [at_mean_arrival reg_clk]
set budget [expr {0.4 * $reg_clk_period}]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
lappend register_inputs [get_ports "scan_in\[$reg_clk_chain\]"]
lappend register_outputs [get_ports "scan_out\[$reg_clk_chain\]"]
set_input_delay {*}$outside -max $budget $register_inputs
set_input_delay {*}$outside -min 0.0 $register_inputs
set_output_delay {*}$outside -max $budget $register_outputs
set_output_delay {*}$outside -min 0.0 $register_outputs
