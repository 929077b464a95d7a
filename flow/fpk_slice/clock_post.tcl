# After the clock tree: register files on the register tree, port budgets
# against the tree's mean arrival, then timing repair at both corners

source $::env(FLOW_LIB_DIR)/clock.tcl

set macro_clock_buffers {BUFx6f_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
attach_macro_clocks $::env(OBJECTS_DIR)/macro_clocks.txt $macro_clock_buffers
detailed_placement

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Shift paths in the repair
# The functional constraints hold scan_en at 0, which hides its paths to
# the scan enables. Freed here, with the shift mode's earliest arrival at
# the mean clock arrival, they get hold repair too. Its latest arrival is
# the functional budget, which the scan_en tree meets easily. The constraints
# written for the later stages keep scan_en free.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 706 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
estimate_parasitics -placement
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold

repair_timing_helper
detailed_placement
estimate_parasitics -placement

# Tree and slack after repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
