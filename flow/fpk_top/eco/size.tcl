# ECO step 5, on the routed patch: the new cells sized again on extracted
# wires at the slow corner. Every start cell and net stays as it is, and the
# nets of each new cell that changes are routed once more.

source $::env(FLOW_LIB_DIR)/eco.tcl

foreach lib [eco_setting ECO_SLOW_LIBS] {
    read_liberty $lib
}
read_db [eco_setting ECO_IN_DB]
set block [ord::get_db_block]

extract_parasitics -ext_model_file [eco_setting ECO_RULES]
set ::clock_tree_built 1
read_sdc [eco_setting ECO_SDC]
set_propagated_clock [all_clocks]

set new_names [dict create]
foreach line [split [string trim [read [open [eco_setting ECO_CELLS]]]] "\n"] {
    dict set new_names [lindex $line 0] 1
}
set before [dict create]
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $new_names $name]} {
        dict set before $name [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        continue
    }
    $inst setDoNotTouch 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
if {[dict size $before] != [dict size $new_names]} {
    error "eco: [expr {[dict size $new_names] - [dict size $before]}] new cells are missing"
}
set new_nets [dict create]
foreach name [dict keys $new_names] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}

report_worst_slack -max
repair_timing -setup -sequence size -skip_cell_moves -setup_margin [eco_setting ECO_SETUP_MARGIN] -verbose
report_worst_slack -max

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# The resized cells go back onto legal sites among the locked ones, in the
# room that the placement step freed and that is filled only at the end.
detailed_placement
foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

set changed {}
set nets {}
dict for {name place} $before {
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [[$inst getMaster] getName]] ne $place} {
        lappend changed "$name [lindex $place 2] [[$inst getMaster] getName]"
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] 1
            }
        }
    }
}
foreach name [dict keys $nets] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] new cells resized or moved, [dict size $nets] nets to route again"
eco_write_list [eco_setting ECO_OUT_DIR]/cells_resized.txt $changed
eco_write_list [eco_setting ECO_NETS_OUT] [lsort [dict keys $nets]]

write_db [eco_setting ECO_OUT_DB]
write_def [eco_setting ECO_OUT_DEF]
