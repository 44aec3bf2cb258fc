source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
load_corners $::env(ENGINE_DIR)/11_fill.odb
source $::env(FLOW_DIR)/common/layers.tcl
set block [ord::get_db_block]
set report_dir $::env(ENGINE_DIR)/reports
set sram_input_slew_limit 0.5952

foreach corner $corners {
  read_spef -corner $corner $::env(ENGINE_DIR)/12_eco_parasitics_$corner.spef
}
# the flow's constraints with the removal of rst_n timed as in shift mode
set ::clock_tree_built 1
read_sdc $::env(ENGINE_ECO_SDC)
set_propagated_clock [all_clocks]
foreach corner $corners {
  puts [format "12_eco: before repair, %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}

report_checks -path_delay min -to [get_pins u_reset_sync.u_stage*/RESET_B] -format end

# placement and connectivity before the repair
source $::env(FLOW_DIR)/common/eco.tcl
set snapshot [eco_snapshot $block]
set macro_ratios [eco_macro_ratios $memories]
set weak_gates [eco_weak_gates $antenna_margin $report_dir/12_eco_antenna_ratios.rpt $macro_ratios]

remove_fillers
global_route -start_incremental

# An input that reaches logic gets a buffer beside its pin, so that the top
# drives exactly one cell there. The pin's antenna diode stays on the port net.
# The buffer is the largest, because it drives the whole wire to the loads,
# and a sg13g2_buf_4 there cost the ld_first paths 0.3 ns.
set core_edge [expr {[[$block getCoreArea] xMax] - 10 * [[$block getDb] getDbuPerMicron]}]
set port_buffers 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] in {POWER GROUND} || [$port getNet] eq "NULL"} {
    continue
  }
  set loads {}
  set logic 0
  foreach iterm [[$port getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {$master eq $antenna_diode} {
      continue
    }
    lappend loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    if {![regexp {^sg13g2_(buf|dlygate)} $master]} {
      set logic 1
    }
  }
  if {$logic} {
    set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
    set units [[$block getDb] getDbuPerMicron]
    insert_buffer -buffer_cell sg13g2_buf_16 -load_pins $loads \
      -location [list [expr {$core_edge / double($units)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]] \
      -buffer_name port_buffer_$port_buffers -net_name port_net_$port_buffers
    incr port_buffers
  }
}
puts "12_eco: $port_buffers input buffers"

# An SRAM input within 10% of its slew limit gets a buffer beside the macro,
# shared by the pins of its net. Repair on these estimates left such pins of
# the channel store 2% to 10% over the limit after the route.
proc buffer_sram_inputs {block limit prefix} {
  set units [[$block getDb] getDbuPerMicron]
  set near [dict create]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max] > 0.9 * $limit} {
        dict lappend near [[$iterm getNet] getName] [list $pin {*}[lrange [$iterm getAvgXY] 1 2]]
      }
    }
  }
  set count 0
  dict for {net_name pins} $near {
    set sum_x 0.0
    set sum_y 0.0
    set loads {}
    foreach entry $pins {
      lassign $entry pin x y
      lappend loads $pin
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$sum_x / [llength $loads] / $units}] [expr {$sum_y / [llength $loads] / $units}]] \
      -buffer_name ${prefix}_buffer_$count -net_name ${prefix}_net_$count
    incr count
  }
  return $count
}
puts "12_eco: [buffer_sram_inputs $block $sram_input_slew_limit sram] buffers ahead of SRAM inputs"

# An SRAM output whose net is within 10% of the pin's 64 fF limit gets a
# buffer beside the macro, which then drives the net. Bank 1's A_DOUT[15]
# read 64.7 fF once extracted after a repair round that had left it alone.
set sram_output_cap_limit 64e-15
set units [[$block getDb] getDbuPerMicron]
set output_buffers 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net_name [[$iterm getNet] getName]
    set total [[get_nets $net_name] capacitance [sta::find_scene slow] max]
    if {$total <= 0.9 * $sram_output_cap_limit} {
      continue
    }
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [get_pins "[[$load getInst] getName]/[[$load getMTerm] getName]"]
      }
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $loads \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name sram_output_buffer_$output_buffers -net_name sram_output_net_$output_buffers
    puts [format "12_eco: %s/%s drives %.1f fF, buffered" [$inst getName] [[$iterm getMTerm] getName] [expr {$total * 1e15}]]
    incr output_buffers
  }
}
puts "12_eco: $output_buffers buffers behind SRAM outputs"

# diodes at the gates found near the antenna rule before the repair
set gate_diodes [eco_gate_diodes $block $antenna_diode $weak_gates]
puts "12_eco: $gate_diodes diodes at gates near the antenna rule"

# Repair on the extracted parasitics. Nets that the repair touches lose them
# and read faster than they will be routed. The slew and capacitance margins
# are therefore wider than before the route, and hold cells go only where
# setup keeps 0.3 ns. With 10% and 0.2 ns, the SRAM address nets of the
# channel store stayed 10% over their slew limit and a hold cell on ld_first
# cost its path 0.24 ns.
repair_design -slew_margin 25 -cap_margin 25
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -max_passes 10000

# The input nets, and the nets that the port buffers drive, are held, so that
# a port meets a buffer and never a hold cell, and a hold cell delays only the
# endpoints behind it. One on the buffered ld_valid net, which fans out to the
# whole loader, cost load_wr_slot 1.5 ns once routed.
set input_nets {}
foreach port [$block getBTerms] {
  if {[$port getIoType] eq "INPUT" && [$port getNet] ne "NULL" && ![[$port getNet] isDoNotTouch]} {
    lappend input_nets [$port getNet]
  }
}
# The exception is the buffer of rst_n, whose net feeds the synchronizer's two flops directly: hold cells
# in front of them pad the removal of those two alone.
set reset_port_net [[$block findBTerm rst_n] getNet]
foreach inst [$block getInsts] {
  if {[string match port_buffer_* [$inst getName]]} {
    if {[[[$inst findITerm A] getNet] getName] eq [$reset_port_net getName]} {
      puts "12_eco: [[[$inst findITerm X] getNet] getName], behind rst_n, left free for hold repair"
      continue
    }
    lappend input_nets [[$inst findITerm X] getNet]
  }
}
foreach net $input_nets {
  $net setDoNotTouch 1
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 0.05 -setup_margin 0.3 -max_buffer_percent 5
set_dont_use $hold_cells
report_checks -path_delay min -to [get_pins u_reset_sync.u_stage*/RESET_B] -format end
foreach net $input_nets {
  $net setDoNotTouch 0
}

# The repair's own slew buffers can leave an SRAM input on a long wire
# behind a sg13g2_buf_1: bank 2's A_REN and A_MEN read 0.975 ns against
# 0.595 at sign-off, from a load_slew buffer 300 um away. The inputs are
# therefore searched again once the repair is done, on the placement
# estimate, since the nets that the repair made have no parasitics.
estimate_parasitics -placement
puts "12_eco: [buffer_sram_inputs $block $sram_input_slew_limit sram_repair] buffers ahead of SRAM inputs after the repair"

# Cells that the repair left alone are locked, so that only new and resized
# cells move in legalization and the routing around them stays valid, and
# nets whose pins changed or moved are routed again.
eco_legalize $block $snapshot detailed_placement
lassign [eco_release_wires $block $snapshot] changed_cells rerouted
puts "12_eco: $changed_cells cells new, resized or moved, $rerouted nets routed again"
global_route -end_incremental
global_connect

detailed_route -droute_end_iter $route_end_iteration -drc_report_iter_step 5 \
  -output_drc $report_dir/12_eco_drc.rpt -verbose 1
set markers 0
if {[file exists $report_dir/12_eco_drc.rpt]} {
  set channel [open $report_dir/12_eco_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "12_eco: $markers router markers"

for {set round 1} {$round <= 3} {incr round} {
  if {[check_antennas] == 0} {
    break
  }
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  global_connect
  detailed_route -droute_end_iter $route_end_iteration -verbose 1
  puts "12_eco: antenna round $round, [count_masters $block "^$antenna_diode\$"] diodes"
}

# Gates near the rule once the repair is routed, each with a diode beside it
# and its net routed again. The repair's new routes are checked here, with
# the SRAMs' own metal counted: the channel store's A_ADDR[8], fed by a buffer
# 350 um away from the repair above, read 190 of 200 in the checker and 263 in
# the GDS, where 72.5 of it lies inside the macros.
for {set round 1} {$round <= 3} {incr round} {
  set weak_gates [eco_weak_gates $antenna_margin $report_dir/12_eco_routed_ratios_$round.rpt $macro_ratios]
  if {[llength $weak_gates] == 0} {
    break
  }
  set snapshot [eco_snapshot $block]
  global_route -start_incremental
  set gate_diodes [eco_gate_diodes $block $antenna_diode $weak_gates routed_diode_${round}_]
  eco_legalize $block $snapshot detailed_placement
  lassign [eco_release_wires $block $snapshot] changed_cells rerouted
  global_route -end_incremental
  global_connect
  set drc_report $report_dir/12_eco_routed_drc_$round.rpt
  detailed_route -droute_end_iter $route_end_iteration -output_drc $drc_report -verbose 1
  set markers 0
  if {[file exists $drc_report]} {
    set channel [open $drc_report r]
    set markers [regexp -all -line {^\s*violation type} [read $channel]]
    close $channel
  }
  puts "12_eco: routed round $round, $gate_diodes diodes at gates near the antenna rule, $rerouted nets routed again, $markers router markers"
}
set weak_gates [eco_weak_gates $antenna_margin $report_dir/12_eco_routed_ratios.rpt $macro_ratios]
puts "12_eco: [llength $weak_gates] gates near the antenna rule after the routed rounds"

filler_placement $fill_cells
global_connect
puts "12_eco: [count_masters $block {^sg13g2_fill_}] fill cells"

check_placement -verbose
check_antennas -report_file $report_dir/12_eco_antennas.rpt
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

estimate_parasitics -placement
write_stage_reports 12_eco
save_stage 12_eco
