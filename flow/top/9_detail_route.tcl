source $::env(FLOW_DIR)/back_end.tcl
load_stage $::env(INPUT_ODB)
set_thread_count $::env(ROUTE_THREADS)

detailed_route -droute_end_iter $route_end_iteration -drc_report_iter_step 5 \
  -output_drc $report_dir/9_detail_route_drc.rpt -verbose 1

# markers left in the router's last report
set markers 0
if {[file exists $report_dir/9_detail_route_drc.rpt]} {
  set channel [open $report_dir/9_detail_route_drc.rpt r]
  set markers [regexp -all -line {^\s*violation type} [read $channel]]
  close $channel
}
puts "9_detail_route: $markers router markers"

check_antennas -report_file $report_dir/9_detail_route_antennas.txt
save_stage 9_detail_route
