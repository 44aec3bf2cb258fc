source $::env(FLOW_DIR)/back_end.tcl
load_stage $::env(INPUT_ODB)
set_thread_count $::env(ROUTE_THREADS)
set block [ord::get_db_block]

# Every cell is placed and routed, so the bands are taken off. The legalizer
# inside repair_antennas kept a new diode out of the north band, to which it
# did not belong, and found no site for it (DPL-0036).
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
}
puts "10_fill: [llength [$block getRegions]] bands left"

# Antennas left by the detailed route get diodes and a reroute of their
# nets, before the fill closes the rows.
for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -droute_end_iter $route_end_iteration -verbose 1
  puts "10_fill: antenna round $round, [count_masters "^$antenna_diode\$"] diodes"
}

# The guides are made again over the final wiring, so that a later repair
# round finds a guide at every pin, the new diodes' too (RSZ-0074 otherwise).
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_iterations $congestion_iterations -allow_congestion

filler_placement $fill_cells
global_connect
puts "10_fill: [count_masters {^sg13g2_fill_}] fill cells, [count_masters {^sg13g2_decap_}] decap cells"

# checks
check_placement -verbose
check_antennas -report_file $report_dir/10_fill_antennas.txt
check_power_grid -net VDD -error_file $report_dir/10_fill_vdd.txt
check_power_grid -net VSS -error_file $report_dir/10_fill_vss.txt

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr loose
    }
  }
}
if {$loose > 0} {
  error "$loose supply pins are not connected"
}
save_stage 10_fill
