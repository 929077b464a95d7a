# After the clock tree: port budgets against the tree's mean arrival, then
# timing repair at both corners

source $::env(FLOW_LIB_DIR)/clock.tcl

set ::clock_tree_built 1
read_sdc $::env(BLOCK_SDC)

# Shift paths in the repair
# The functional constraints hold scan_en at 0, which hides its paths to
# the scan enables of the top and the slices. Freed here, with the shift
# mode's earliest arrival at the mean clock arrival, they get hold repair
# too. Their setup is a shift matter, 10 ns a cycle, so it is left out
# here: against the functional period the repair would rebuild the whole
# scan_en tree for paths that never occur. The later stages keep this.
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -min 0 [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk] -max 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

# Register port outputs in shift
# In shift the register clock gate is held open and the register port's
# outputs count from clk's mean arrival, not from reg_clk's. The gated
# branch can arrive some 80 ps before that mean at the fast corner, which
# left 14 of these outputs up to 20 ps short of hold in shift alone. The
# functional constraints are all that the repair sees, so the outputs get
# clk's reference for hold here as well.
set_output_delay {*}[at_mean_arrival clk] -min 0 -add_delay [get_ports axi_* -filter "direction == output"]

estimate_parasitics -placement

# Tree as built
report_clock_latency
report_clock_skew -setup
report_clock_skew -hold
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == fpk_slice"] -filter "is_clock == 1"] {
    report_arrival -scene slow $pin
}
report_worst_slack -max
report_worst_slack -min

repair_timing_helper

# Hold on rst_n to qin_ready
# This port-to-port path runs through one AND gate and the port buffers,
# about 55 ps at the fast corner. Both ends count from the same reference
# register, whose latency gets the early derate at the input and the late
# one at the output, so hold asks for about 60 ps. The repair leaves the
# path a few ps short after extraction, so two buffers go in ahead of the
# output buffer, where setup has some 45 ps to spare at the slow corner.
# Their names get a number appended, so they are found by pattern. Their
# sizes are settled after global routing (route_post.tcl).
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set port_buffer [[net_driver [[$block findBTerm qin_ready] getNet]] getInst]
lassign [$port_buffer getLocation] buffer_x buffer_y
foreach step {1 2} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [[[$port_buffer findITerm A] getNet] getName] \
        -location [list [expr {$buffer_x / double($unit)}] [expr {$buffer_y / double($unit)}]] \
        -buffer_name qin_ready_hold_buffer -net_name qin_ready_held
}
set hold_buffers [get_cells qin_ready_hold_buffer*]
if {[llength $hold_buffers] != 2} {
    error "expected two hold buffers on qin_ready, found [llength $hold_buffers]"
}
set_dont_touch $hold_buffers

detailed_placement
estimate_parasitics -placement

# Tree and slack after repair
report_clock_skew -setup
report_clock_skew -hold
report_worst_slack -max
report_worst_slack -min
report_tns
