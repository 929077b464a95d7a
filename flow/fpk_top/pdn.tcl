# Top power grid: M8 and M9 mesh over the whole block, M5 and M6 straps over
# the top's own rows, via stacks down to the slices' M5 supply pins

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Mesh and the top's own cells
# The M9 straps are the supply pins, where the bumps land. M8 runs
# across the slices' vertical M5 supply pins, one pair every 10.8 um,
# which gives each slice pin a via stack about every 11 um of its height.
# Widths stay under 0.5 um, above which the spacing table asks for
# 0.5 um between the two nets of a pair.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M8 -width 0.48 -spacing 0.48 -pitch 10.8 -offset 2.7 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 0.48 -spacing 0.48 -pitch 10.8 -offset 2.7 -extend_to_boundary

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
