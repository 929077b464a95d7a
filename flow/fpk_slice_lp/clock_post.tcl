# After the clock tree: register-file clock gates on the register tree,
# port budgets against the tree's mean arrival, then timing repair at both
# corners

source $::env(LP_FLOW_DIR)/gated_clocks.tcl

# A buffer at each pin, from BUFx4f up, and taps within 40 um of the pin
set pin_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R \
    BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
attach_macro_gates $::env(OBJECTS_DIR)/macro_gates.txt $::env(LP_CLOCK_TARGETS) $pin_buffers 40
detailed_placement
report_macro_gates $::env(OBJECTS_DIR)/macro_gates.txt $::env(LP_CLOCK_TARGETS)

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Shift paths in the repair
# The functional constraints hold scan_en at 0, which hides its paths to
# the scan enables. Freed here, with the shift mode's earliest arrival at
# the mean clock arrival, they get hold repair too.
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

# Tree, register-file clocks and slack after repair
report_clock_skew -setup
report_clock_skew -hold
report_macro_gates $::env(OBJECTS_DIR)/macro_gates.txt $::env(LP_CLOCK_TARGETS)
report_worst_slack -max
report_worst_slack -min
