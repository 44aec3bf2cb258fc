source $::env(FLOW_DIR)/load.tcl
estimate_parasitics -placement

# port buffers, electrical repair and tie cells near their loads
set spare_masters [spare_flop_masters]
buffer_ports -inputs -outputs -buffer_cell sg13g2_buf_4
repair_design -max_wire_length 400 -slew_margin 10 -cap_margin 10
repair_tie_fanout -separation 5.0 sg13g2_tielo/L_LO
repair_tie_fanout -separation 5.0 sg13g2_tiehi/L_HI
puts "6_detail_place: [restore_spare_flops $spare_masters] spare flops given back their size"
legalize -max_displacement {1500 800}
estimate_parasitics -placement

# setup repair at the slow corner
repair_timing -setup -setup_margin 0.0 -repair_tns 100
puts "6_detail_place: [restore_spare_flops $spare_masters] spare flops given back their size after setup repair"
legalize -max_displacement {1500 800}
check_placement -verbose
estimate_parasitics -placement

set reports $::env(REPORT_DIR)
report_worst_slack -max -digits 3 > $reports/6_worst_slack.txt
report_tns -digits 3 >> $reports/6_worst_slack.txt
report_checks -path_delay max -format end -group_path_count 30 -digits 3 > $reports/6_endpoints.txt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -sort_by_slack -fields {slew capacitance fanout} -digits 3 > $reports/6_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.txt
cell_summary $reports/6_cells.txt
puts [exec cat $reports/6_worst_slack.txt]

write_db $::env(RESULT_DIR)/6_detail_place.odb
write_def $::env(RESULT_DIR)/6_detail_place.def
