source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
source $::env(FLOW_DIR)/engine/extraction.tcl
load_corners $::env(ENGINE_DIR)/12_eco.odb
set block [ord::get_db_block]
set output_dir $::env(ENGINE_DIR)
set report_dir $output_dir/reports

# In the repair session, check_power_grid after the router and the fill
# rejected its own -error_file (STA-0562), so the grid is checked here.
check_power_grid -net VDD -error_file $report_dir/12_final_vdd.rpt
check_power_grid -net VSS -error_file $report_dir/12_final_vss.rpt

# written ahead of the extraction, which drops the router's patches
write_db $output_dir/final.odb
write_def $output_dir/final.def
write_verilog -remove_cells $fill_cells $output_dir/final.v

# one set of parasitics a corner
extract_corners $output_dir/final
read_constraints_after_tree

# timing with extracted parasitics
report_checks -path_delay max -scenes slow -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/12_final_setup_slow.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $report_dir/12_final_hold_fast.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -format full_clock_expanded \
  -digits 3 > $report_dir/12_final_hold_slow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/12_final_electrical.rpt
report_clock_skew -setup -digits 3 > $report_dir/12_final_clock.txt
report_clock_latency -digits 3 >> $report_dir/12_final_clock.txt

set channel [open $report_dir/12_final_timing.txt w]
foreach corner $corners {
  set line [format "12_final: %s setup worst %.3f ns tns %.3f ns, hold worst %.3f ns tns %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  puts $line
  puts $channel $line
}
lassign [::clock_arrival::measure clk] name pins means
foreach corner [dict keys $means] {
  set low 1e9
  set high -1e9
  dict for {pin times} $pins {
    set time [dict get $times $corner]
    set low [expr {min($low, $time)}]
    set high [expr {max($high, $time)}]
  }
  set line [format "12_final: %s register clock arrival %.3f ns mean, %.3f to %.3f ns" \
    $corner [expr {[dict get $means $corner] * 1e9}] [expr {$low * 1e9}] [expr {$high * 1e9}]]
  puts $line
  puts $channel $line
}
close $channel

# SRAM inputs behind a hold cell
set sram_inputs 0
set sram_held 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [regexp {CLK$} [[$iterm getMTerm] getName]]} {
      continue
    }
    incr sram_inputs
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal] && [regexp {^sg13g2_dlygate} [[[$other getInst] getMaster] getName]]} {
        incr sram_held
      }
    }
  }
}
puts "12_final: $sram_held of $sram_inputs connected SRAM inputs are driven by a delay cell"

set summary [cell_summary $block]
puts [format "12_final: %d cells, %.0f um2 of cells, %d clock buffers, %d delay cells, %d antenna diodes" \
  [dict get $summary cells] [dict get $summary cell_area] [llength [get_cells -quiet clkbuf_*]] \
  [count_masters $block {^sg13g2_dlygate}] [count_masters $block "^$antenna_diode\$"]]
