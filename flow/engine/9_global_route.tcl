source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
load_corners $::env(ENGINE_DIR)/8_cts.odb
source $::env(FLOW_DIR)/common/layers.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set report_dir $::env(ENGINE_DIR)/reports

# The top's wires reach the gates behind every input pin, and the abstract
# carries no antenna figures, so each input net gets a diode at the pin.
set diode_master [$db findMaster $antenna_diode]
set diode_x [expr {[[$block getCoreArea] xMax] - 5 * [$db getDbuPerMicron]}]
set diodes 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} {
    continue
  }
  set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set diode [odb::dbInst_create $block $diode_master port_diode_$diodes]
  $diode setLocation $diode_x [expr {([$box yMin] + [$box yMax]) / 2}]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect [$port getNet]
  incr diodes
}
puts "9_global_route: $diodes diodes at the input pins"
detailed_placement
global_connect

# Metal2 carries the SRAM pin stubs and most cell pins, so it gets the largest cut
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations 30 -verbose \
  -congestion_report_file $report_dir/9_global_route_congestion.rpt

# Nothing is estimated before the route, because the incremental router
# stops (EST-0104) on nets that were moved after an earlier estimate.
estimate_parasitics -global_routing
read_constraints_after_tree
estimate_parasitics -global_routing
foreach corner $corners {
  puts [format "9_global_route: first route, %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}

# repair on routing estimates
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

set cells_before [llength [get_cells *]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
puts "9_global_route: [expr {[llength [get_cells *]] - $cells_before}] cells added by timing repair"
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# The router behind repair_antennas has no congestion iterations of its own
# and stopped on overflow (GRT-0232). A full route over the final placement
# follows, and any overflow it leaves is counted here and left to the
# detailed router.
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement -verbose
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $report_dir/9_global_route_congestion.rpt

# Hold cells and the detours of the last route leave a few nets over the
# slew and capacitance limits, so they are repaired once more on that route.
estimate_parasitics -global_routing
repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/9_global_route_antennas.rpt
puts "9_global_route: [count_masters $block "^$antenna_diode\$"] antenna diodes in all"

estimate_parasitics -global_routing
set hold_report $report_dir/9_global_route_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $hold_report
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 >> $hold_report
foreach corner $corners {
  puts [format "9_global_route: %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
write_stage_reports 9_global_route
save_stage 9_global_route
