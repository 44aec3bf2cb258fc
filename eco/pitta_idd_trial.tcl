# Sticky decision overrun of engine 2 onto spares of the north band, read
# on STATUS bit 8 through a spare mux2 wired as an OR with in_frame.

set capture_flop [$block findInst {u_collector.capture_valid\[2\]_reg}]
set full_flop [$block findInst {u_collector.buffer_full\[2\]_reg}]
set in_frame [$block findNet north_in_frame]
if {$capture_flop eq "NULL" || $full_flop eq "NULL" || $in_frame eq "NULL"} {
  error "the collector's flops of engine 2 or north_in_frame are missing"
}
set capture [[$capture_flop findITerm Q] getNet]
set full_nets [eco_buffer_tree [[$full_flop findITerm Q] getNet]]
set reset_net [[$capture_flop findITerm RESET_B] getNet]
lassign [eco_centre $capture_flop] anchor_x anchor_y

# the flag is on clk, so the register port's reg_clk flops are left out
set eco_excluded {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq "sg13g2_sdfrbpq_1"
      && [eco_clock_root [[$inst findITerm CLK] getNet]] ne "clk"} {
    lappend eco_excluded [$inst getName]
  }
}

set flop [eco_spare $block sg13g2_sdfrbpq_1 $anchor_x $anchor_y "overrun flop"]
lassign [eco_centre $flop] flop_x flop_y
set flag [[$flop findITerm Q] getNet]
set both [eco_spare $block sg13g2_nand2_2 $flop_x $flop_y "capture_valid\[2\] and buffer_full\[2\]"]
set invert [eco_spare $block sg13g2_inv_2 $flop_x $flop_y "overrun inverted"]
set next [eco_spare $block sg13g2_nand2_2 $flop_x $flop_y "overrun next state"]

lassign [eco_centre $both] both_x both_y
eco_connect $both A $capture
eco_connect $both B [eco_nearest_net $full_nets $both_x $both_y]
set both_net [eco_new_net $block eco_overrun_event_n]
eco_connect $both Y $both_net

eco_connect $invert A $flag
set flag_n [eco_new_net $block eco_overrun_n]
eco_connect $invert Y $flag_n

eco_connect $next A $both_net
eco_connect $next B $flag_n
set next_net [eco_new_net $block eco_overrun_next]
eco_connect $next Y $next_net

# the flop keeps its clock, scan enable and chain
eco_connect $flop D $next_net
set reset_net [eco_leaf_net $reset_net $flop_x $flop_y]
eco_connect $flop RESET_B $reset_net

# in_frame reaches the status read through buffers, and the mux goes at its
# one gate. The scan chain that it also feeds is left as it is.
set loads {}
foreach load [eco_tree_loads $in_frame] {
  if {[[$load getMTerm] getName] ne "SCD"} {
    lappend loads $load
  }
}
if {[llength $loads] != 1} {
  error "north_in_frame reaches [llength $loads] gates, not the status read alone"
}
set status_pin [lindex $loads 0]
lassign [eco_pin_xy $status_pin] status_x status_y
set mux [eco_spare $block sg13g2_mux2_1 $status_x $status_y "STATUS bit 8 or overrun"]
eco_connect $mux S $flag
eco_connect $mux A1 $flag
eco_connect $mux A0 [$status_pin getNet]
set status_net [eco_new_net $block eco_status_in_frame]
eco_connect $mux X $status_net
eco_connect [$status_pin getInst] [[$status_pin getMTerm] getName] $status_net

puts [format "eco: overrun on %s, clock root %s, reset from %s, status gate %s/%s" [$flop getName] \
  [eco_clock_root [[$flop findITerm CLK] getNet]] [$reset_net getName] \
  [[$status_pin getInst] getName] [[$status_pin getMTerm] getName]]
