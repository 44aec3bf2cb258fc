source $::env(FLOW_DIR)/back_end.tcl
source flow/engine/extraction.tcl
load_stage $::env(INPUT_ODB)
set block [ord::get_db_block]

# written ahead of the extraction, which drops the router's patches
write_db $result_dir/final.odb
write_def $result_dir/final.def
write_verilog -remove_cells $fill_cells $result_dir/final.v

# one set of parasitics a corner
extract_corners $result_dir/final
read_constraints_after_tree

clock_figures 12_final
stage_reports 12_final
report_clock_skew -hold -digits 3 >> $report_dir/12_final_clock.txt
