source $::env(FLOW_DIR)/back_end.tcl
# the engines' models with their mean register arrival as the insertion that the builder balances
load_stage $::env(INPUT_ODB) 0 tree
set db [ord::get_db]
set block [ord::get_db_block]

estimate_parasitics -placement
puts [stage_timing "7_cts: placed"]

# branches
# The engine pins stay alone on clk. The other sinks move behind one buffer
# in each band and one in the channel between the engine rows, each for the
# sinks around it, so that every branch is built where its sinks lie and only
# the trunk climbs the spine. The builder then balances the engines, by the
# insertion of their model, against the three branches.
set clock_net [$block findNet clk]
set south_west [[$block findInst u_engine0] getBBox]
set south_east [[$block findInst u_engine1] getBBox]
set north_west [[$block findInst u_engine2] getBBox]
set spine_x [expr {([$south_west xMax] + [$south_east xMin]) / 2}]
set south_band_top [$south_west yMin]
set north_band_bottom [$north_west yMax]
set branch_places [dict create \
  south [expr {[[$block getCoreArea] yMin] + [ord::microns_to_dbu 10.0]}] \
  spine [expr {([$south_west yMax] + [$north_west yMin]) / 2}] \
  north [expr {$north_band_bottom + [ord::microns_to_dbu 10.0]}]]

# The bands' spare flops get branches of their own. They spread along the
# whole band, and among the band's registers they drew its tree out to both
# ends, which put the dispatcher's and collector's registers up to 1 ns late.
dict set branch_places south_spare [dict get $branch_places south]
dict set branch_places north_spare [dict get $branch_places north]
set branch_nets [dict create]
dict for {name y} $branch_places {
  set net [odb::dbNet_create $block clk_$name]
  $net setSigType CLOCK
  set root [odb::dbInst_create $block [$db findMaster $branch_root_buffer] clock_root_$name]
  $root setLocation [expr {[string match *_spare $name] ? $spine_x + [ord::microns_to_dbu 20.0] : $spine_x}] $y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock_net
  [$root findITerm X] connect $net
  dict set branch_nets $name $net
}
set branch_sinks [dict create south 0 spine 0 north 0 south_spare 0 north_spare 0]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock] || ![$iterm isInputSignal] || [string match clock_root_* [$inst getName]]} {
    continue
  }
  set y [lindex [$inst getLocation] 1]
  if {$y < $south_band_top} {
    set branch south
  } elseif {$y >= $north_band_bottom} {
    set branch north
  } else {
    set branch spine
  }
  if {[string match spare_* [$inst getName]] && $branch ne "spine"} {
    append branch _spare
  }
  $iterm disconnect
  $iterm connect [dict get $branch_nets $branch]
  dict incr branch_sinks $branch
}
puts "7_cts: branch sinks $branch_sinks"

# tree
# No non-default rule on the clock nets, because their double spacing
# overflowed the spine in global routing.
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -apply_ndr none -repair_clock_nets
puts "7_cts: [llength [get_cells -quiet clkbuf_*]] clock buffers, [llength [get_cells -quiet delaybuf_*]] delay buffers,\
 [llength [get_cells -quiet clkload*]] dummy loads"

# The builder gave the root of the south band's register tree 16 loads,
# above the kit's fanout limit of 8. Such a net is split between buffers of
# the same size, one for each group of up to 8 loads in order along x.
set split 0
foreach inst [$block getInsts] {
  if {![regexp {^clkbuf_} [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm X] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [list $iterm [lindex [[$iterm getInst] getLocation] 0]]
    }
  }
  if {[llength $loads] <= $clock_cluster_size} {
    continue
  }
  set loads [lsort -integer -index 1 $loads]
  set groups [expr {int(ceil([llength $loads] / double($clock_cluster_size)))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set branch [odb::dbNet_create $block [$net getName]_split$group]
    $branch setSigType CLOCK
    set buffer [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split$group]
    set x 0
    set y 0
    foreach member $members {
      lassign [[[lindex $member 0] getInst] getLocation] member_x member_y
      incr x $member_x
      incr y $member_y
    }
    $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
    $buffer setPlacementStatus PLACED
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $branch
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
  }
  incr split
}
puts "7_cts: $split clock nets split for fanout"

# The builder moves a branch point that falls inside an engine to the nearest
# channel. The spine's north branch then sat 300 um west of its registers
# (132 ps at their clock pins), and the south band's spare flops hung on
# buffers in the spine up to 1,400 um away. Only distance counts here,
# since at the top the branch rule buffered 471 registers.
puts "7_cts: [buffer_far_clock_sinks $block $clock_sink_reach $clock_sink_buffer 0] buffers ahead of far clock sinks"

legalize -max_displacement $tree_displacement
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement
clock_figures 7_cts_tree
puts [stage_timing "7_cts: tree"]

# setup, then hold at both corners with the delay cells freed
set spare_masters [spare_flop_masters]
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
set cells_before_hold [llength [get_cells *]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 20
set_dont_use $hold_cells
puts "7_cts: [expr {[llength [get_cells *]] - $cells_before_hold}] cells added by hold repair"
puts "7_cts: [restore_spare_flops $spare_masters] spare flops given back their size"

legalize -max_displacement $tree_displacement
global_connect
check_placement -verbose
estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement

clock_figures 7_cts
stage_reports 7_cts
save_stage 7_cts
