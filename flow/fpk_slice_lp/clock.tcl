# Before the clock tree: the register files' clock gates leave the tree builder's hands

source $::env(LP_FLOW_DIR)/gated_clocks.tcl

# Clock wires are priced on M5, where the tree's trunks run
set_wire_rc -clock -layer M5

detach_macro_gates fakeregfile_64x64 $::env(OBJECTS_DIR)/macro_gates.txt

# Port buffer on scan_en
# Placement buffers no input under case analysis, so scan_en gets a buffer
# of its own just inside the core below its pin, as in release 1.0.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_box [[$block findBTerm scan_en] getBBox]
set buffer_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $unit}]
set buffer_y [expr {[[$block getCoreArea] yMax] / double($unit) - 1.0}]
insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -net scan_en -location [list $buffer_x $buffer_y] \
    -buffer_name scan_en_port_buffer -net_name scan_en_buffered
