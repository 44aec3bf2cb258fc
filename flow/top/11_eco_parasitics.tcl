source $::env(FLOW_DIR)/back_end.tcl
source flow/engine/extraction.tcl
load_stage $::env(INPUT_ODB)

# The extraction rewrites the wires that it reads, so it runs in a session of
# its own and the repair session routes from the database as written.
extract_corners $result_dir/11_eco_parasitics
read_constraints_after_tree
puts [stage_timing "11_eco_parasitics: routed"]
