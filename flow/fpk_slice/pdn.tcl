# Slice power grid: M1 and M2 rails, M5 straps, supply pins on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells
# The M5 straps run the whole height of the core, over the macros too,
# and end at the die edge as the pins that the top's grid lands on.
# A pair every 5.4 um (20 rows, 100 M5 tracks) keeps any rail within
# 2.7 um of a strap and takes 5% of the M5 tracks.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Macros
# The register files have their supply pins on M4, in rows across the
# whole macro, which the straps above meet through V4.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeregfile_64x64 -halo {2.0 1.08 2.0 1.08}
add_pdn_connect -grid macros -layers {M4 M5}
