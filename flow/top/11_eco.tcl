source $::env(FLOW_DIR)/back_end.tcl
source flow/common/eco.tcl
load_stage $::env(INPUT_ODB)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

foreach corner $corners {
  read_spef -corner $corner $result_dir/11_eco_parasitics_$corner.spef
}
read_constraints_after_tree
puts [stage_timing "11_eco: routed"]

set snapshot [eco_snapshot $block]
set weak_gates [eco_weak_gates $antenna_margin $report_dir/11_eco_antenna_ratios.rpt]
remove_fillers

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

# Repair on the extracted parasitics. The nets that repair creates have no
# parasitics and read faster than they will be, so hold cells go only where
# setup keeps 0.2 ns.
set spare_masters [spare_flop_masters]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin 0.2 -max_buffer_percent 5
set_dont_use $hold_cells
puts "11_eco: [restore_spare_flops $spare_masters] spare flops given back their size"

# diodes at the gates found near the antenna rule before the repair
set gate_diodes [eco_gate_diodes $block $antenna_diode $weak_gates]
puts "11_eco: $gate_diodes diodes at gates near the antenna rule"

eco_legalize $block $snapshot {legalize -max_displacement {200 50}}
lassign [eco_release_wires $block $snapshot] changed_cells released_nets
puts "11_eco: $changed_cells cells new, resized or moved, $released_nets nets routed again"
global_route -end_incremental -allow_congestion
global_connect

detailed_route -droute_end_iter $route_end_iteration -drc_report_iter_step 5 \
  -output_drc $report_dir/11_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/11_eco_drc.rpt]} {
  set channel [open $report_dir/11_eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "11_eco: $markers router markers"

for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -droute_end_iter $route_end_iteration -verbose 1
  puts "11_eco: antenna round $round, [count_masters "^$antenna_diode\$"] diodes"
}

filler_placement $fill_cells
global_connect
puts "11_eco: [count_masters {^sg13g2_fill_}] fill cells"

check_placement -verbose
check_antennas -report_file $report_dir/11_eco_antennas.txt
check_power_grid -net VDD -error_file $report_dir/11_eco_vdd.txt
check_power_grid -net VSS -error_file $report_dir/11_eco_vss.txt
save_stage 11_eco
