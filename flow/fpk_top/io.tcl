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
# gates qin_ready and wb_ready within one cycle. The scan inputs of the
# front-row slices (chains 0 to 7) follow, close to those slices' scan pins
# at the strip, and then every scan output, because each chain ends at top
# flip-flops in the strip. The clock, scan enable and test mode enter next,
# between the clock pins of the two slice rows, and the register port fills
# the rest of the edge beside the west column. The scan inputs of the back
# row (chains 8 to 15) stand level with the channel between the slice rows,
# where those slices' scan pins are. Each of these ports drives a slice's
# chain directly, so its wire to the slice is all that the port's budget
# covers.
proc scan_ports {bus first last} {
    set names {}
    for {set chain $first} {$chain <= $last} {incr chain} {
        lappend names "$bus\[$chain\]"
    }
    return $names
}

set back_row_scan [scan_ports scan_in 8 15]
set west [concat \
    [ports_matching {rst_n reg_phase}] \
    [scan_ports scan_in 0 7] \
    [scan_ports scan_out 0 15] \
    [ports_matching {clk scan_en test_mode}] \
    [ports_matching {axi_awvalid axi_awready axi_awaddr* axi_awprot* axi_wvalid axi_wready axi_wdata* axi_wstrb*}] \
    [ports_matching {axi_bvalid axi_bready axi_bresp*}] \
    [ports_matching {axi_arvalid axi_arready axi_araddr* axi_arprot* axi_rvalid axi_rready axi_rdata* axi_rresp*}]]

set unplaced {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] ni {POWER GROUND} && $name ni [concat $north $west $back_row_scan]} {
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

# West pins, evenly over the edge on whole M6 pitches, from the north.
# The back row of slices stands on the south edge of the core, so its
# scan pins are at the core's south edge plus the slice height.
lassign [track_grid M6] m6_pitch m6_offset
set count [expr {[llength $west] + [llength $back_row_scan]}]
set pitch [snap_down [expr {($core_ury - $core_lly - 2.0) / ($count - 1)}] $m6_pitch]
set span [expr {$pitch * ($count - 1)}]
set y_start [snap_down [expr {($core_lly + $core_ury + $span) / 2.0}] $m6_pitch $m6_offset]

set slice_master [[lindex [instances_of fpk_slice] 0] getMaster]
set back_row_pins [expr {$core_lly + [$slice_master getHeight] / double([dbu_per_micron])}]
set slot [expr {round(($y_start - $back_row_pins) / $pitch) - [llength $back_row_scan] / 2}]
set west [linsert $west $slot {*}$back_row_scan]
puts [format "%d pins on the west edge, %.3f um apart from y = %.3f, back-row scan inputs from y = %.3f" \
    [llength $west] $pitch $y_start [expr {$y_start - $slot * $pitch}]]

set y $y_start
foreach name $west {
    place_pin -pin_name $name -layer M6 -location [list 0 $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
}
