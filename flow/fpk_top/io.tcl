# Top pins: the four wide interfaces on the north edge on M7, in the order
# of north_pins.txt, and the rest on the west edge on M6

source $::env(FLOW_LIB_DIR)/floorplan.tcl

set block [ord::get_db_block]
lassign [core_box] core_llx core_lly core_urx core_ury

# North edge order
set north {}
set file [open $::env(TOP_NORTH_PINS)]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {[$block findBTerm $line] eq "NULL"} {
        error "north_pins.txt names $line, which is no port"
    }
    if {$line in $north} {
        error "north_pins.txt names $line twice"
    }
    lappend north $line
}
close $file

set missing {}
foreach name [ports_matching {qin_* kill_* wb_* vd_*}] {
    if {$name ni $north} {
        lappend missing $name
    }
}
if {[llength $missing]} {
    error "ports of the north interfaces missing from north_pins.txt: $missing"
}

# West edge order, north to south
# rst_n stands at the north-west corner, next to qin_ready, because it
# gates qin_ready and wb_ready within one cycle. The scan chain ends
# follow, because each chain starts and ends at top flip-flops in the
# north strip. The clock, scan enable and test mode enter next, between
# the clock pins of the two slice rows, and the register port fills the
# rest of the edge beside the west column.
proc scan_pairs {first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
    }
    return $names
}

set west [concat \
    [ports_matching {rst_n reg_phase}] \
    [scan_pairs 0 15] \
    [ports_matching {clk scan_en test_mode}] \
    [ports_matching {axi_awvalid axi_awready axi_awaddr* axi_awprot* axi_wvalid axi_wready axi_wdata* axi_wstrb*}] \
    [ports_matching {axi_bvalid axi_bready axi_bresp*}] \
    [ports_matching {axi_arvalid axi_arready axi_araddr* axi_arprot* axi_rvalid axi_rready axi_rdata* axi_rresp*}]]

set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni $north && $name ni $west} {
        lappend unplaced $name
    }
}
if {[llength $unplaced]} {
    error "top ports with no place on an edge: $unplaced"
}

# North pins, evenly over the edge on whole M7 pitches
lassign [track_grid M7] m7_pitch m7_offset
set pitch [snap_down [expr {($core_urx - $core_llx - 2.0) / ([llength $north] - 1)}] $m7_pitch]
set span [expr {$pitch * ([llength $north] - 1)}]
set x_start [snap_down [expr {($core_llx + $core_urx - $span) / 2.0}] $m7_pitch $m7_offset]
puts [format "%d pins on the north edge, %.3f um apart from x = %.3f" [llength $north] $pitch $x_start]
place_pins_north $north M7 $x_start $pitch

# West pins, evenly over the edge on whole M6 pitches, from the north
lassign [track_grid M6] m6_pitch m6_offset
set pitch [snap_down [expr {($core_ury - $core_lly - 2.0) / ([llength $west] - 1)}] $m6_pitch]
set span [expr {$pitch * ([llength $west] - 1)}]
set y [snap_down [expr {($core_lly + $core_ury + $span) / 2.0}] $m6_pitch $m6_offset]
puts [format "%d pins on the west edge, %.3f um apart from y = %.3f" [llength $west] $pitch $y]
foreach name $west {
    place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
