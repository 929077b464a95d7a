# Slices in two rows of four, all in R0, and rows for the top's own logic

source $::env(FLOW_LIB_DIR)/floorplan.tcl

set slices [instances_of fpk_slice]
if {[llength $slices] != 8} {
    error "the top should hold eight fpk_slice blocks, not [llength $slices]"
}

set unit [dbu_per_micron]
set master [[lindex $slices 0] getMaster]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
lassign [core_box] core_llx core_lly core_urx core_ury
set row_height [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight] / double($unit)}]
puts [format "slice outline %.3f x %.3f um" $width $height]

# Columns
# The west column holds the register file, the clock gate, the reset
# pipeline and scan control. Slice origins sit on the M5 pitch, so that
# the slices' M5 pins fall on the top's M5 tracks.
set column_width $::env(TOP_WEST_COLUMN)
set channel_limit $::env(TOP_CHANNEL_LIMIT)
lassign [track_grid M5] m5_pitch m5_offset
set first_x [snap_up [expr {$core_llx + $column_width}] $m5_pitch]
set step_x [snap_down [expr {$width + $channel_limit}] $m5_pitch]
set last_east [expr {$first_x + 3 * $step_x + $width}]
set east_gap [expr {$core_urx - $last_east}]
set site_width [expr {[[[lindex [[ord::get_db_block] getRows] 0] getSite] getWidth] / double($unit)}]
if {$east_gap < -1e-6 || $east_gap > $site_width} {
    error [format "the fourth slice column ends %.3f um from the east edge of the core; the die no longer fits the slice" $east_gap]
}

# Rows
# The back row stands on the south edge of the core. The north strip
# keeps its rows for the port registers, the quad distributor, the kill
# merge and the verdict ordering, and the channel between the slice rows
# takes what is left.
set strip_rows $::env(TOP_STRIP_ROWS)
set back_y $core_lly
set front_y [snap_down [expr {$core_ury - $strip_rows * $row_height - $height}] $row_height $core_lly]
set row_channel [expr {$front_y - $back_y - $height}]
# Below 5 um the channel has too few rows for the back row's repeaters.
if {$row_channel < 5.0 || $row_channel > $channel_limit + 1e-6} {
    error [format "the channel between the slice rows is %.3f um, outside 5 to %.1f um" $row_channel $channel_limit]
}
puts [format "channels %.3f um between columns, %.3f um between rows" [expr {$step_x - $width}] $row_channel]

# Slices 0 to 3 stand in the front row and 4 to 7 in the back row, each
# row from west to east. All pins are on a slice's north edge, so the
# front row faces the strip and the back row faces the channel.
set places {}
foreach row [list $front_y $back_y] {
    for {set column 0} {$column < 4} {incr column} {
        lappend places [list [expr {$first_x + $column * $step_x}] $row]
    }
}
foreach inst $slices place $places {
    lassign $place x y
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
    $inst setPlacementStatus FIRM
    puts [format "slice %s at (%.3f, %.3f) R0" [$inst getName] $x $y]
}

# Rows between slice columns
# The column channels would only hold rows about 11 um long beside a
# slice on each side, which the tap rule cannot serve, so those pieces
# are removed and the channels carry routes and supply only. Repeaters
# stand in the strip, the channel between the rows and the west column.
cut_rows -halo_width_x $::env(MACRO_ROWS_HALO_X) -halo_width_y $::env(MACRO_ROWS_HALO_Y)

set block [ord::get_db_block]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_llx [expr {[$box xMin] / double($unit)}]
    set row_urx [expr {[$box xMax] / double($unit)}]
    set row_lly [expr {[$box yMin] / double($unit)}]
    set row_ury [expr {[$box yMax] / double($unit)}]
    set beside_slice_row 0
    foreach y [list $front_y $back_y] {
        if {$row_lly >= $y - 1e-6 && $row_ury <= $y + $height + 1e-6} {
            set beside_slice_row 1
        }
    }
    if {$beside_slice_row && $row_llx > $first_x + $width - 1e-6 && $row_urx < $last_east - $width + 1e-6} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "$removed row pieces removed from the channels between slice columns"

# Channel between the slice rows
# The top's logic and its port registers stand in the strip and the west
# column. A soft blockage keeps global placement out of the channel, while
# repair and legalization may still put the back row's repeaters there.
set channel_box [list $first_x [expr {$back_y + $height}] $core_urx $front_y]
create_blockage -region $channel_box -soft
puts [format "soft placement blockage over the channel, (%.3f, %.3f) to (%.3f, %.3f)" {*}$channel_box]
