# Slice power grid: M1 and M2 rails, M5 straps, supply pins on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M5 straps run the whole height of the core, over the macros too,
# and end at the die edge as the pins that the top's grid lands on. A pair
# about every 2.7 um (10 rows, 56 M5 tracks) takes some 13% of the M5
# tracks.
#
# Sign-off draws a register file's current, about 9.6 mA with its clock
# pins, from the middle of the macro, and the slice may spend 0.5% of the
# supply on drop. The pitch is the distance between the middles of the two
# macro stacks over a whole number of pairs near 2.7 um, and the first pair
# stands over the middle of the west stack, so that three pairs cross every
# macro, one of them over its middle.
source $::env(FLOW_LIB_DIR)/floorplan.tcl
set unit [dbu_per_micron]
set centres {}
foreach macro [instances_of fakeregfile_64x64] {
    set box [$macro getBBox]
    lappend centres [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
}
set centres [lsort -real -unique $centres]
if {[llength $centres] != 2} {
    error "the register files should stand in two stacks, not at x = $centres"
}
lassign $centres west_centre east_centre
set pairs [expr {round(($east_centre - $west_centre) / 2.7)}]
set strap_pitch [expr {round(($east_centre - $west_centre) / $pairs * 1000) / 1000.0}]
lassign [core_box] core_llx
set pair_half [expr {(0.12 + 0.072) / 2}]
set strap_offset [expr {fmod($west_centre - $pair_half - $core_llx, $strap_pitch)}]
set strap_offset [expr {round($strap_offset * 1000) / 1000.0}]
puts [format "pdn: M5 pairs every %.3f um, over the macros' middles at %.3f and %.3f um" \
    $strap_pitch $west_centre $east_centre]

define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset \
    -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# The register files have their supply pins on M4, in rows across the
# whole macro, which the straps above meet through V4.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 1.08 2.0 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
