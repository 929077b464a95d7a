# Owner-tag macros: two stacks of two against the south edge

source $::env(FLOW_LIB_DIR)/floorplan.tcl

set macros [instances_of fakeregfile_64x64]
if {[llength $macros] != 4} {
    error "the slice should hold four fakeregfile_64x64 macros, not [llength $macros]"
}

set unit [dbu_per_micron]
set master [[lindex $macros 0] getMaster]
set width [expr {[$master getWidth] / double($unit)}]
set height [expr {[$master getHeight] / double($unit)}]
lassign [core_box] core_llx core_lly core_urx core_ury
set site [[lindex [[ord::get_db_block] getRows] 0] getSite]
set site_width [expr {[$site getWidth] / double($unit)}]

# Signal pins are on the macro's west edge, on M4 at twice the track
# pitch. A macro whose origin is a whole number of M4 pitches above the
# track offset less its first pin's centre keeps every pin on a track.
lassign [track_grid M4] m4_pitch m4_offset
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL"} {
        set first_pin [$mterm getBBox]
        break
    }
}
set pin_y [expr {([$first_pin yMin] + [$first_pin yMax]) / 2.0 / $unit}]

# The macros' M4 obstructions cover their whole height and count as wide
# metal, which needs 0.072 um to the next shape, so the upper macro of a
# stack keeps that much space before it is snapped to the track grid.
# Snapped straight onto the grid, the two stood 0.032 um apart.
set wide_m4_spacing 0.072
set lower_y [expr {[snap_up [expr {$core_lly + $pin_y}] $m4_pitch $m4_offset] - $pin_y}]
set upper_y [expr {[snap_up [expr {$lower_y + $height + $wide_m4_spacing + $pin_y}] $m4_pitch $m4_offset] - $pin_y}]

# Flush with the core's west and east edges, so that no short rows are
# left outside the stacks
set west_x $core_llx
set east_x [snap_down [expr {$core_urx - $width}] $site_width $core_llx]

# Banks 0 and 1 stand in the west stack, mirrored so that their pins face
# east. Banks 2 and 3 stand in the east stack and face west. The claim
# logic fills the 83 um between the two pin edges.
set places [list \
    [list $west_x $lower_y MY] \
    [list $west_x $upper_y MY] \
    [list $east_x $lower_y R0] \
    [list $east_x $upper_y R0]]

foreach inst $macros place $places {
    lassign $place x y orientation
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %s at (%.3f, %.3f) %s" [$inst getName] $x $y $orientation]
}
