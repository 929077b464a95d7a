# Before the clock tree

# Clock wires are priced on M5, where the tree's trunks run, instead of the
# platform's average (51 ohm/um against 19 on M5).
set_wire_rc -clock -layer M5

# Slice clock pins
# The slices' clock pins stay on the register tree. Their models carry the
# slice's own insertion delay (max_clock_tree_path), which the tree builder
# counts as part of each pin's latency, so a slice's pin is reached earlier
# than the top's flip-flops by about that delay.
set slice_clock_pins [get_pins -of_objects [get_cells -filter "ref_name == fpk_slice"] -filter "is_clock == 1"]
if {[llength $slice_clock_pins] != 8} {
    error "expected the clock pins of eight slices, found [llength $slice_clock_pins]"
}
foreach pin $slice_clock_pins {
    puts "clock: sink [get_full_name $pin] on net [get_full_name [get_nets -of_objects $pin]]"
}
