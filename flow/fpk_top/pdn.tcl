# Top power grid: M8 and M9 mesh over the whole block, M5 and M6 straps over
# the top's own rows, via stacks down to the slices' M5 supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# M5 strap pairs between the slices' pins
# The slices' signal pins leave their north edges on M5 at a fixed pitch,
# and the top's M5 straps cross the channel and the strip right above
# them. A strap next to a pin column left the router 24 spacing faults
# there, and a pair between two pin columns still 16, so each strap stands
# midway between two pin columns on its own, VDD and VSS in neighbouring
# gaps, and the pairs repeat every ten pin pitches. The slice columns are
# 104.88 um apart, which is no whole number of pin pitches, so the straps
# take the mean of the slices' phases.
source $::env(FLOW_LIB_DIR)/floorplan.tcl
set unit [dbu_per_micron]
set slices [instances_of fpk_slice]
set slice_master [[lindex $slices 0] getMaster]
set pin_centres {}
foreach mterm [$slice_master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend pin_centres [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
set pin_centres [lsort -integer -unique $pin_centres]
set pin_pitch [lindex $pin_centres end]
foreach left [lrange $pin_centres 0 end-1] right [lrange $pin_centres 1 end] {
    set pin_pitch [expr {min($pin_pitch, $right - $left)}]
}
lassign [core_box] core_llx
set phases {}
foreach slice $slices {
    lassign [$slice getLocation] slice_x
    set gap_centre [expr {$slice_x + [lindex $pin_centres 0] + $pin_pitch / 2}]
    lappend phases [expr {fmod($gap_centre - $core_llx * $unit, $pin_pitch)}]
}
set phases [lsort -real $phases]
if {[lindex $phases end] - [lindex $phases 0] > $pin_pitch / 4} {
    error "the slices' pin columns are too far out of step for one strap pitch: $phases"
}
set phase [expr {([lindex $phases 0] + [lindex $phases end]) / 2.0}]
set m5_width 0.12
set m5_spacing [expr {$pin_pitch / double($unit) - $m5_width}]
set m5_pitch [expr {10 * $pin_pitch / double($unit)}]
set m5_offset [expr {round(($phase / $unit - $m5_width / 2) * 1000) / 1000.0}]
while {$m5_offset < 0} {
    set m5_offset [expr {$m5_offset + $m5_pitch}]
}
puts [format "pdn: M5 pairs every %.3f um at offset %.3f um, pin pitch %.3f um" \
    $m5_pitch $m5_offset [expr {$pin_pitch / double($unit)}]]

# M8 pairs over the slices
# Sign-off draws each slice's current at the two ends and the middle of
# every M5 supply pin, and the current reaches those points along the
# 0.12 um pin from the nearest via stack under an M8 strap, at about 4 ohm
# per um. With pairs every 10.8 um that run was up to 9 um, and it took 4
# to 6 mV of the drop. The pairs now repeat every 5.8 um or so, an even
# number of them to the pitch of the two slice rows, so that both rows see
# the same pattern. At no less than 5.6 um, the gap between two pairs holds
# an M6 pair with room on both sides. The north edge of each slice row,
# where the slices' signal pins are, lies midway between two pairs: stacks
# closer than 0.65 um to those pins left the router spacing faults there.
# With this slice that puts the VSS strap over the south end of every pin
# and the VDD strap close to the middle.
set mesh_width 1.6
set mesh_spacing 1.0
set pin_clearance 0.65
set rows [lsort -real -unique [lmap slice $slices {expr {[lindex [$slice getLocation] 1] / double($unit)}}]]
if {[llength $rows] != 2} {
    error "expected two rows of slices, found rows at $rows"
}
lassign $rows back_y front_y
set slice_height [expr {[$slice_master getHeight] / double($unit)}]
set row_pitch [expr {$front_y - $back_y}]
set m8_pitch [expr {$row_pitch / (2 * floor($row_pitch / 11.2))}]
set pair_span [expr {2 * $mesh_width + $mesh_spacing}]
set gap [expr {$m8_pitch - $pair_span}]
if {$gap < 2 * $pin_clearance} {
    error [format "M8 pairs every %.3f um leave %.3f um between pairs, less than twice %.2f um" \
        $m8_pitch $gap $pin_clearance]
}
lassign [core_box] core_llx core_lly
set north_edge [expr {$back_y + $slice_height - $core_lly}]
set m8_offset [expr {fmod($north_edge - $gap / 2 - $pair_span + $mesh_width / 2, $m8_pitch)}]
if {$m8_offset < 0} {
    set m8_offset [expr {$m8_offset + $m8_pitch}]
}

# M6 pairs for the top's own cells, in every other gap between the M8
# pairs, away from the slices' north edges. A stack from M5 to M8 is left
# out where its M8 strap covers an M6 strap of the other net, which at one
# M6 pair per M8 pair in step cut every VSS stack in the strip.
set m6_width 0.288
set m6_spacing 0.096
set m6_pitch [expr {2 * $m8_pitch}]
set m6_offset [expr {fmod($north_edge + $m8_pitch - ($m6_width + $m6_spacing) / 2, $m6_pitch)}]
if {$m6_offset < 0} {
    set m6_offset [expr {$m6_offset + $m6_pitch}]
}
puts [format "pdn: M8 pairs every %.4f um at offset %.4f um, M6 pairs every %.4f um at offset %.4f um" \
    $m8_pitch $m8_offset $m6_pitch $m6_offset]

# Mesh and the top's own cells
# The M9 straps are the supply pins, where the bumps land, every 5.4 um,
# so that a 16 um bump pad covers two or three straps of its rail. M8 and
# M9 straps are 1.6 um wide, and from 1 um of width the spacing table asks
# for 1 um between the two nets of a pair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing $mesh_spacing -pitch $m8_pitch -offset $m8_offset \
    -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing $mesh_spacing -pitch 5.4 -offset 2.0 -extend_to_boundary

# The via arrays above M6 are spaced by hand, because the default arrays
# put the cuts closer than the rules allow. A stack from M5 to M8 takes at
# most 7 rows of cuts: under a 1.6 um strap it had 20, whose M6 pad was
# 1.57 um tall against M6's maximum width of 0.64 um, and where a strap
# only partly covered a pin the V7 array got one row more than the V6
# array below it, which left the last V7 cut without M7 around it.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.16 0.16}

# Slices
# Each slice brings its supply up on full-height M5 straps, which the
# mesh meets through V5 to V7 stacks under every M8 strap, and the top's
# M6 straps through V5 where they cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fpk_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08} -max_rows 7
