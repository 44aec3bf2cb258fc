source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
load_stage $::env(ENGINE_DIR)/4_pdn.odb
source $::env(FLOW_DIR)/common/layers.tcl
set block [ord::get_db_block]

# spare groups, fixed ahead of placement
lassign [box_um [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
lassign [box_um [[find_macro $block {u_channel_store[./]u_slot1$} RM_IHPSG13_2P_512x32_c2_bm_bist] getBBox]] s1x0 s1y0 s1x1 s1y1
lassign [box_um [[find_macro $block {u_channel_store[./]u_slot0$} RM_IHPSG13_2P_512x32_c2_bm_bist] getBBox]] s0x0 s0y0 s0x1 s0y1

# Gate-only groups go along the channel store's channel first, so that no
# group of the grid lands there with a flop. Two such groups put 361
# global-route overflows over slot 0, and their grid points are left out.
set targets {}
set index 0
for {set x [expr {$core_x0 + $spare_channel_pitch / 2}]} {$x < $s1x1} {set x [expr {$x + $spare_channel_pitch}]} {
  lappend targets [list [format spare_c%02d $index] $x [expr {($s1y1 + $s0y0) / 2}] 0 NULL 20]
  incr index
}

set points {}
foreach point [spare_lattice [expr {$core_x0 + $spare_row_pitch / 2}] [expr {$core_y0 + $spare_row_pitch / 2}] \
    $core_x1 $core_y1 $spare_row_pitch $spare_group_pitch] {
  if {[spare_point_free $block {*}$point 1 $spare_shift]} {
    lappend points $point
  }
}
set with_flop {}
set flop_count [expr {min($spare_flop_limit, [llength $points])}]
for {set flop 0} {$flop < $flop_count} {incr flop} {
  lappend with_flop [expr {int($flop * [llength $points] / double($flop_count))}]
}
set clock_net [$block findNet clk]
set index 0
foreach point $points {
  set flops [expr {[lsearch $with_flop $index] >= 0 ? 1 : 0}]
  lappend targets [list [format spare_g%02d $index] {*}$point $flops $clock_net $spare_shift]
  incr index
}

set placed [spare_groups_place $block $targets spare_f $spare_reach [$block findNet scan_en]]
spare_groups_report $block $placed $::env(ENGINE_DIR)/reports/5_spare_groups.txt
global_connect

set placement_args [list -density $place_density]
if {$::env(TIMING_DRIVEN)} {
  lappend placement_args -timing_driven
}
global_placement {*}$placement_args

# timing-driven placement keeps its repair buffers, which need their supplies
global_connect

estimate_parasitics -placement
write_stage_reports 5_global_place
save_stage 5_global_place
