# After the clock tree: register files on the register tree, port budgets
# against the tree's mean arrival, then timing repair

source $::env(FLOW_LIB_DIR)/clock.tcl

attach_macro_clocks $::env(OBJECTS_DIR)/macro_clocks.txt BUFx6f_ASAP7_75t_R

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
