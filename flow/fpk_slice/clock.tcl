# Before the clock tree: the register files leave the tree builder's hands

source $::env(FLOW_LIB_DIR)/clock.tcl

# Clock wires are priced on M5, where the tree's trunks run, instead of the
# platform's average (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

detach_macro_clocks fakeregfile_64x64 $::env(OBJECTS_DIR)/macro_clocks.txt
