source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
load_corners $::env(LOOP_ODB)
source $::env(FLOW_DIR)/common/layers.tcl

# The port budgets are set from the mean clock arrival when the constraints
# are read, so the routed layout's parasitics come first.
if {[info exists ::env(LOOP_SPEF)]} {
  read_spef -corner slow $::env(LOOP_SPEF)
}

# after the tree, clocks are propagated as in the later stages
if {$::env(LOOP_TREE)} {
  read_constraints_after_tree
}
if {![info exists ::env(LOOP_SPEF)]} {
  estimate_parasitics -placement
}

set groups {
  "forward loop (alpha to alpha)"
    {u_decoder.alpha*_reg} {u_decoder.alpha*_reg}
  "acquisition loop"
    {u_decoder.u_acquisition.*_reg} {u_decoder.u_acquisition.*_reg}
  "acquisition state to beta (backward start load)"
    {u_decoder.u_acquisition.*_reg} {u_decoder.beta*_reg}
  "backward loop (beta to beta)"
    {u_decoder.beta*_reg} {u_decoder.beta*_reg}
  "stored forward metrics to beta"
    {u_decoder.u_alpha_buffer.* u_decoder.step_alpha*_reg u_decoder.alpha_read_row*_reg u_decoder.alpha_write_row*_reg} {u_decoder.beta*_reg}
  "stored forward metrics to the output sums"
    {u_decoder.step_alpha*_reg} {u_decoder.u_output.pair_max*_reg}
  "any register to beta"
    {*} {u_decoder.beta*_reg}
}

set channel [open $::env(LOOP_REPORT) w]
puts $channel "# [file tail $::env(LOOP_ODB)], slow corner, clocks [expr {$::env(LOOP_TREE) ? "propagated" : "ideal"}],\
 [expr {[info exists ::env(LOOP_SPEF)] ? "extracted parasitics" : "placement estimate"}]"
foreach {title from to} $groups {
  set paths [find_timing_paths -from [get_cells $from] -to [get_cells $to] -path_delay max \
    -group_path_count 1 -sort_by_slack -scenes slow]
  if {[llength $paths] == 0} {
    puts $channel [format "%-50s %s" $title "no path"]
    continue
  }
  set path [lindex $paths 0]
  puts $channel [format "%-50s %8.3f  %s -> %s" $title [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
set worst [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack -scenes slow] 0]
puts $channel [format "%-50s %8.3f  %s" "worst of the engine" [get_property $worst slack] \
  [get_full_name [get_property $worst endpoint]]]
close $channel
