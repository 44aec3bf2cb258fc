source $::env(FLOW_DIR)/common/load.tcl
source $::env(FLOW_DIR)/engine/config.tcl
source $::env(FLOW_DIR)/engine/config_back_end.tcl
source $::env(FLOW_DIR)/engine/extraction.tcl
load_corners $::env(ENGINE_DIR)/11_fill.odb

# The extraction rewrites the wires it reads and drops the router's patches,
# so it runs in a session of its own, and the repair session routes from the
# database as written.
extract_corners $::env(ENGINE_DIR)/12_eco_parasitics
read_constraints_after_tree
foreach corner $corners {
  puts [format "12_eco: extracted, %s worst setup %.3f ns, worst hold %.3f ns" $corner \
    [sta::worst_slack -scene $corner -max] [sta::worst_slack -scene $corner -min]]
}
