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

# Mesh and the top's own cells
# The M9 straps are the supply pins, where the bumps land. M8 runs
# across the slices' vertical M5 supply pins, one pair every 10.8 um,
# which gives each slice pin a via stack about every 11 um of its height.
# M8 and M9 straps are 1.6 um wide, so that the mesh carries the whole
# block's current from the bump sites within the top's share of the drop.
# From 1 um of width the spacing table asks for 1 um between the two
# nets of a pair. The offset of 2.0 um keeps the stacks from M5 to M8
# clear of the M6 pairs: at 2.7 um and above, the stacks of one net were
# all left out, and the top's own rows lost that supply. It also keeps the
# M8 pairs 0.65 um or more from the slices' pin edges. At 1.4 um the
# stacks in the channel stood on the back row's north edge, and the router
# ended with 24 spacing faults among the slices' M5 pins there.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 2.0 -extend_to_boundary

# The via arrays above M6 are spaced by hand, because the default arrays
# put the cuts closer than the rules allow.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.16 0.16}

# Slices
# Each slice brings its supply up on full-height M5 straps, which the
# mesh meets through V5 to V7 stacks under every M8 strap, and the top's
# M6 straps through V5 where they cross.
define_pdn_grid -name slices -voltage_domains CORE -macro -cells fpk_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}
add_pdn_connect -grid slices -layers {M5 M8} -cut_pitch {0.34 0.08}
