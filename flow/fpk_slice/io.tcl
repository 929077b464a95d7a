# Slice pins, all on the north edge on M5

source $::env(FLOW_LIB_DIR)/floorplan.tcl

# West to east: clock, reset and scan at the north-west corner, then the
# quad intake and kill items over the west half and the writeback lookup
# over the east half, in the order in which the top's strip meets them.
set order [ports_matching {
    clk rst_n scan_en test_mode scan_in* scan_out*
    quad_valid* quad_data0* quad_data1* quad_credit
    kill_valid* kill_item0* kill_item1* kill_return*
    wb_valid* wb_data0* wb_data1* vd_pixels0* vd_pixels1*
}]

set unplaced {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getName] ni $order} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "slice ports with no place on the north edge: $unplaced"
}

# Spread the pins evenly over the core's width, on whole M5 pitches
lassign [core_box] core_llx core_lly core_urx core_ury
lassign [track_grid M5] m5_pitch m5_offset
set span [expr {$core_urx - $core_llx - 2.0}]
set pitch [snap_down [expr {$span / ([llength $order] - 1)}] $m5_pitch]
set x_start [snap_up [expr {$core_llx + 1.0}] $m5_pitch $m5_offset]
puts [format "%d pins on the north edge, %.3f um apart" [llength $order] $pitch]

place_pins_north $order M5 $x_start $pitch
