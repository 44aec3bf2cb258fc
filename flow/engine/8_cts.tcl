source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
load_corners $::env(ENGINE_DIR)/7_scan_stitch.odb
source $::env(FLOW_DIR)/common/layers.tcl
set block [ord::get_db_block]
set report_dir $::env(ENGINE_DIR)/reports

proc sram_pins {block pattern} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {[regexp $pattern $name]} {
        lappend pins [get_pins "[$inst getName]/$name"]
      }
    }
  }
  return $pins
}

proc sram_hold_report {path title} {
  set channel [open $path a]
  puts $channel "== $title"
  foreach corner $::corners {
    puts $channel "-- $corner"
    close $channel
    report_checks -path_delay min -scenes $corner -to $::sram_inputs -group_path_count 3 \
      -format full_clock_expanded -digits 3 >> $path
    report_checks -path_delay min -scenes $corner -to $::sram_inputs -group_path_count 40 \
      -format end -digits 3 >> $path
    set channel [open $path a]
  }
  close $channel
}

proc pin_arrival {pin corner} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  return [dict get $found clk $corner]
}

proc net_driver_of_cell {cell} {
  foreach iterm [$cell getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# a clock buffer whose fanout ends only at SRAM clock pins
proc sram_only {inst} {
  if {[info exists ::sram_only_memo($inst)]} {
    return $::sram_only_memo($inst)
  }
  set result 1
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[[$load getMaster] isBlock] || [regexp {^clkload} [$load getName]]} {
      continue
    }
    if {![regexp {^(delaybuf|clkbuf)_} [$load getName]] || ![sram_only $load]} {
      set result 0
      break
    }
  }
  set ::sram_only_memo($inst) $result
  return $result
}

# Delay buffers that the tree builder put ahead of the SRAM clock pins are
# taken out, nearest the pin first, until the pin leads the mean register
# arrival by the advance. The read paths gain that much, and the SRAM input
# hold needs less delay.
proc advance_sram_clocks {block advance corner} {
  array unset ::sram_only_memo
  lassign [::clock_arrival::measure clk] name pins means
  set target [expr {[dict get $means $corner] - $advance * 1e-9}]
  set removal {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
        continue
      }
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      set excess [expr {[pin_arrival $pin $corner] - $target}]
      set net [$iterm getNet]
      set taken 0.0
      while {$excess - $taken > 0} {
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
          break
        }
        set buffer [$driver getInst]
        if {![regexp {^(delaybuf|clkbuf)_} [$buffer getName]] || ![sram_only $buffer]} {
          break
        }
        set input [[$buffer findITerm A] getNet]
        if {[regexp {^delaybuf_} [$buffer getName]]} {
          set delay [expr {[pin_arrival [get_pins [$buffer getName]/X] $corner] - [pin_arrival [get_pins [$buffer getName]/A] $corner]}]
          if {$excess - $taken < $delay / 2} {
            break
          }
          set taken [expr {$taken + $delay}]
          if {[lsearch $removal [$buffer getName]] < 0} {
            lappend removal [$buffer getName]
          }
        }
        set net $input
      }
      puts [format "8_cts: %s %.3f ns late, %.3f ns of delay buffers taken out" \
        [get_full_name $pin] [expr {$excess * 1e9}] [expr {$taken * 1e9}]]
    }
  }
  return $removal
}

proc sram_clock_figures {block path corner} {
  set channel [open $path a]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach pin {A_CLK B_CLK} {
      puts $channel [format "%s/%s %.3f ns" [$inst getName] $pin \
        [expr {[pin_arrival [get_pins [$inst getName]/$pin] $corner] * 1e9}]]
    }
  }
  close $channel
}

proc clock_figures {stage} {
  set path $::report_dir/${stage}_clock.txt
  report_clock_skew -setup -digits 3 > $path
  report_clock_skew -hold -digits 3 >> $path
  report_clock_latency -digits 3 >> $path
  set channel [open $path a]
  lassign [::clock_arrival::measure clk] name pins means
  foreach corner [dict keys $means] {
    set low 1e9
    set high -1e9
    dict for {pin times} $pins {
      set time [dict get $times $corner]
      set low [expr {min($low, $time)}]
      set high [expr {max($high, $time)}]
    }
    set line [format "%s: %s register clock arrival %.3f ns mean, %.3f to %.3f ns, spread %.3f ns, %d registers" \
      $stage $corner [expr {[dict get $means $corner] * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}] \
      [expr {($high - $low) * 1e9}] [dict size $pins]]
    puts $line
    puts $channel $line
  }
  close $channel
}

# Each output leaves through a buffer of its own, so that the top sees one
# known driver at every pin and no flop drives the port wire directly.
buffer_ports -outputs -buffer_cell sg13g2_buf_4

# The placer puts some SRAM read registers on the far side of a macro from
# the read mux, and the wire around the macro then lies on the read path.
# Such a register is moved beside its mux (or the SRAM pin), so that the
# long wire is on its output, which has the whole cycle.
set pulled 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![regexp {^A_DOUT} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set captures {}
    foreach load [[$iterm getNet] getITerms] {
      set cell [$load getInst]
      if {[$load isOutputSignal] || [[$cell getMaster] isBlock]} {
        continue
      }
      if {[is_flop [$cell getMaster]]} {
        lappend captures [list $cell $iterm]
        continue
      }
      set output [net_driver_of_cell $cell]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
      }
      foreach next [[$output getNet] getITerms] {
        if {[$next isInputSignal] && [[$next getMTerm] getName] eq "D" && [is_flop [[$next getInst] getMaster]]} {
          lappend captures [list [$next getInst] $output]
        }
      }
    }
    foreach capture $captures {
      lassign $capture flop source
      lassign [$source getAvgXY] found source_x source_y
      lassign [[$flop findITerm D] getAvgXY] found x y
      if {abs($x - $source_x) + abs($y - $source_y) > $read_capture_reach * [[$block getDb] getDbuPerMicron]} {
        $flop setLocation $source_x $source_y
        $flop setPlacementStatus PLACED
        incr pulled
      }
    }
  }
}
detailed_placement
puts "8_cts: $pulled SRAM read registers moved beside their source"

# free-running registers
# The registers on clk move behind a clock gate of their own, held open, so
# that their branch is built and balanced as the gated ones are and needs no
# chain of delay buffers. The SRAM clock pins stay on clk, where
# advance_sram_clocks takes their delay buffers out.
set db [ord::get_db]
set clock_net [$block findNet clk]
set free_sinks {}
set sum_x 0.0
set sum_y 0.0
foreach iterm [$clock_net getITerms] {
  if {![$iterm isInputSignal] || ![is_flop [[$iterm getInst] getMaster]]} {
    continue
  }
  lappend free_sinks $iterm
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set free_x [expr {int($sum_x / [llength $free_sinks])}]
set free_y [expr {int($sum_y / [llength $free_sinks])}]

set free_gate [odb::dbInst_create $block [$db findMaster sg13g2_slgcp_1] free_clock_gate]
set free_tie [odb::dbInst_create $block [$db findMaster [lindex $tie_high 0]] free_clock_tie]
foreach inst [list $free_gate $free_tie] {
  $inst setLocation $free_x $free_y
  $inst setPlacementStatus PLACED
}
set free_enable [odb::dbNet_create $block free_clock_enable]
[$free_tie findITerm [lindex $tie_high 1]] connect $free_enable
[$free_gate findITerm GATE] connect $free_enable
[$free_gate findITerm SCE] connect [$block findNet scan_en]
[$free_gate findITerm CLK] connect $clock_net
set free_clock [odb::dbNet_create $block free_clk]
$free_clock setSigType CLOCK
[$free_gate findITerm GCLK] connect $free_clock
foreach iterm $free_sinks {
  $iterm disconnect
  $iterm connect $free_clock
}
detailed_placement
puts "8_cts: [llength $free_sinks] registers behind free_clock_gate"

# tree
estimate_parasitics -placement
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -sink_clustering_size $clock_cluster_size \
  -sink_clustering_max_diameter $clock_cluster_diameter \
  -distance_between_buffers $clock_buffer_distance -repair_clock_nets
puts "8_cts: [buffer_far_clock_sinks $block $clock_sink_reach $clock_sink_buffer] buffers ahead of far clock sinks"
detailed_placement
set clock_buffer_count [llength [get_cells -quiet clkbuf_*]]
puts "8_cts: $clock_buffer_count clock buffers, [llength [get_cells -quiet clkload*]] dummy loads"

estimate_parasitics -placement
read_constraints_after_tree
estimate_parasitics -placement
clock_figures 8_cts_tree
sram_clock_figures $block $report_dir/8_cts_tree_clock.txt slow

set removal [advance_sram_clocks $block $sram_clock_advance slow]
if {[llength $removal] > 0} {
  remove_buffers {*}$removal
}
puts "8_cts: [llength $removal] delay buffers taken out ahead of the SRAM clock pins"
estimate_parasitics -placement
set setup_before [sta::worst_slack -max]
set hold_before [sta::worst_slack -min]

# SRAM read capture and SRAM input hold
set sram_outputs [sram_pins $block {^A_DOUT\[}]
set sram_inputs [sram_pins $block {^[AB]_(DIN|BM|ADDR|MEN|WEN|REN)}]
set sram_report $report_dir/8_cts_sram.rpt
file delete $sram_report
report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 5 \
  -format full_clock_expanded -digits 3 > $sram_report
sram_hold_report $sram_report "SRAM inputs before hold repair"

# setup, then hold with the delay cells freed
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 10000
set cells_before_hold [llength [get_cells *]]
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 30
set_dont_use $hold_cells
set hold_buffer_count [expr {[llength [get_cells *]] - $cells_before_hold}]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement

clock_figures 8_cts
sram_clock_figures $block $report_dir/8_cts_clock.txt slow
sram_hold_report $sram_report "SRAM inputs after hold repair"
set channel [open $sram_report a]
puts $channel "== SRAM read data after repair"
close $channel
report_checks -path_delay max -scenes slow -through $sram_outputs -group_path_count 5 \
  -format full_clock_expanded -digits 3 >> $sram_report

set hold_report $report_dir/8_cts_hold.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded -digits 3 > $hold_report
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded -digits 3 >> $hold_report
foreach corner $corners {
  puts [format "8_cts: %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
puts [format "8_cts: before repair, worst setup %.3f ns, worst hold %.3f ns" \
  $setup_before $hold_before]
puts "8_cts: $hold_buffer_count cells added by hold repair, [count_masters $block {^sg13g2_dlygate}] delay cells in all"

write_stage_reports 8_cts
save_stage 8_cts
