# ECO steps 4 and 7: the spliced layout read back and the supply pins of
# every new cell connected, with fillers in the gaps that are left at the end

source $::env(FLOW_LIB_DIR)/eco.tcl

foreach lef [eco_setting ECO_LEFS] {
    read_lef $lef
}
read_def [eco_setting ECO_IN_DEF]

if {[eco_setting ECO_FILL] == 1} {
    filler_placement [eco_setting ECO_FILL_CELLS]
}

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

check_placement -verbose
write_db [eco_setting ECO_OUT_DB]
