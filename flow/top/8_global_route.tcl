source $::env(FLOW_DIR)/back_end.tcl
load_stage $::env(INPUT_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

# engine antennas
# The engine's abstract carries no antenna figures, so every net that crosses
# its edge gets a diode, beside the engine pin for an input and beside each
# gate that an engine output drives.
set diode_master [$db findMaster $antenna_diode]
set diode_width [$diode_master getWidth]
set gap [ord::microns_to_dbu 1.0]
set diodes 0
proc add_diode {block master net x y} {
  global diodes
  set diode [odb::dbInst_create $block $master engine_antenna_$diodes]
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  incr diodes
}
foreach engine [$block getInsts] {
  if {![[$engine getMaster] isBlock]} {
    continue
  }
  set engine_box [$engine getBBox]
  set engine_middle [expr {([$engine_box xMin] + [$engine_box xMax]) / 2}]
  foreach iterm [$engine getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set pin [$iterm getBBox]
      if {[$pin xMin] > $engine_middle} {
        set x [expr {[$engine_box xMax] + $gap}]
      } else {
        set x [expr {[$engine_box xMin] - $gap - $diode_width}]
      }
      add_diode $block $diode_master $net $x [$pin yMin]
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        set gate [$load getInst]
        if {[$load isInputSignal] && ![[$gate getMaster] isBlock]} {
          lassign [$gate getLocation] x y
          add_diode $block $diode_master $net [expr {$x + [[$gate getMaster] getWidth]}] $y
        }
      }
    }
  }
}
puts "8_global_route: $diodes antenna diodes at the engines"
legalize -max_displacement {1500 800}
global_connect
check_placement -verbose

# route
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
# Overflow that remains is reported here and left to the detailed router.
global_route -congestion_iterations $congestion_iterations -allow_congestion -verbose \
  -congestion_report_file $report_dir/8_global_route_congestion.rpt

# Nothing is estimated before the first route, because the incremental
# router stops (EST-0104) on nets that moved after an earlier estimate.
estimate_parasitics -global_routing
read_constraints_after_tree
estimate_parasitics -global_routing
puts [stage_timing "8_global_route: first route"]

# repair on routing estimates
set spare_masters [spare_flop_masters]
repair_design -slew_margin 10 -cap_margin 10
puts "8_global_route: [restore_spare_flops $spare_masters] spare flops given back their size after electrical repair"
global_route -start_incremental
legalize -max_displacement {1500 800}
global_route -end_incremental -allow_congestion
estimate_parasitics -global_routing

set cells_before [llength [get_cells *]]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_cells
puts "8_global_route: [expr {[llength [get_cells *]] - $cells_before}] cells added by timing repair"
puts "8_global_route: [restore_spare_flops $spare_masters] spare flops given back their size"
global_route -start_incremental
legalize -max_displacement {1500 800}
global_route -end_incremental -allow_congestion
global_connect

# antennas of the top's own nets
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_margin -allow_congestion
global_connect
check_placement -verbose
check_antennas -report_file $report_dir/8_global_route_antennas.txt
puts "8_global_route: [count_masters "^$antenna_diode\$"] antenna diodes in all"

# spine at the channel between the engine rows
set south_west [[$block findInst u_engine0] getBBox]
set south_east [[$block findInst u_engine1] getBBox]
set north_west [[$block findInst u_engine2] getBBox]
set spine_low [$south_west xMax]
set spine_high [$south_east xMin]
set cut [expr {([$south_west yMax] + [$north_west yMin]) / 2}]
set crossing [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    if {[$box yMin] < $cut && [$box yMax] > $cut && [$box xMax] > $spine_low && [$box xMin] < $spine_high} {
      dict set crossing [[$guide getLayer] getName] [$net getName] 1
    }
  }
}
set all_nets {}
set channel [open $report_dir/8_global_route_spine.txt w]
puts $channel [format "spine %.2f to %.2f um, cut at y %.2f um" [ord::dbu_to_microns $spine_low] \
  [ord::dbu_to_microns $spine_high] [ord::dbu_to_microns $cut]]
foreach {layer adjustment} $layer_adjustments {
  set tech_layer [[$db getTech] findLayer $layer]
  if {[$tech_layer getDirection] ne "VERTICAL"} {
    continue
  }
  set grid [$block findTrackGrid $tech_layer]
  set tracks 0
  foreach x [$grid getGridX] {
    if {$x > $spine_low && $x < $spine_high} {
      incr tracks
    }
  }
  set nets [expr {[dict exists $crossing $layer] ? [dict size [dict get $crossing $layer]] : 0}]
  if {$nets > 0} {
    lappend all_nets {*}[dict keys [dict get $crossing $layer]]
  }
  puts $channel [format "%s: %d nets, %d tracks, %d usable at adjustment %.2f" $layer $nets $tracks \
    [expr {int(floor($tracks * (1.0 - $adjustment)))}] $adjustment]
}
dict for {layer nets} $crossing {
  if {[[[$db getTech] findLayer $layer] getDirection] ne "VERTICAL"} {
    puts $channel "$layer: [dict size $nets] nets in the cut on a horizontal layer"
  }
}
puts $channel "nets crossing: [llength [lsort -unique $all_nets]]"
close $channel
puts [exec cat $report_dir/8_global_route_spine.txt]

estimate_parasitics -global_routing
stage_reports 8_global_route
save_stage 8_global_route
