# ECO step 5, on the routed patch: the delay and pin buffers sized again on
# extracted wires, where the estimate that chose them was short. Every
# other cell and wire stays as it is, and the nets of each buffer that
# changes are routed once more.

source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(LP_FLOW_DIR)/gated_clocks.tcl

define_corners slow fast
foreach lib [eco_setting ECO_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [eco_setting ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [eco_setting ECO_IN_DB]
set db [ord::get_db]
set block [ord::get_db_block]
set out [eco_setting ECO_OUT_DIR]

extract_parasitics -ext_model_file [eco_setting ECO_RULES]
write_spef $out/trim.spef
read_spef $out/trim.spef
set ::clock_tree_built 1
read_sdc [eco_setting ECO_SDC]
set_propagated_clock [all_clocks]

# Release 1.0's arrival and transition at each pin
set targets [dict create]
foreach line [split [string trim [read [open [eco_setting ECO_TARGETS]]]] "\n"] {
    lassign $line name slow slow_limit fast fast_limit
    dict set targets $name [list $slow $slow_limit $fast $fast_limit]
}

# Each pin's buffer, and the delay buffer ahead of its gate
set groups [dict create]
set pin_buffers [dict create]
foreach name [dict keys $targets] {
    set pin [get_pins $name]
    set buffer_pin [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [get_cells -of_objects $buffer_pin]
    dict set pin_buffers $name [$block findInst [get_full_name $buffer]]
    set gate_net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    set gate [get_cells -of_objects [get_pins -of_objects $gate_net -filter "direction == output"]]
    set clock_net [get_nets -of_objects [get_pins -of_objects $gate -filter "name == CLK"]]
    set driver [get_cells -of_objects [get_pins -of_objects $clock_net -filter "direction == output"]]
    if {[string match clkbuf_gate_delay_* [get_full_name $driver]]} {
        dict lappend groups [get_full_name $driver] $name
    } else {
        dict lappend groups {} $name
    }
}

# Worst miss of some pins against release 1.0, each on its best pin buffer
proc group_miss {names} {
    global targets pin_buffers db
    set worst 0.0
    set masters {}
    foreach name $names {
        lassign [dict get $targets $name] slow_target slow_limit fast_target fast_limit
        set buffer [dict get $pin_buffers $name]
        set best ""
        foreach master_name [eco_setting ECO_PIN_BUFFERS] {
            $buffer swapMaster [$db findMaster $master_name]
            lassign [scene_clock $name slow] slow slow_transition
            lassign [scene_clock $name fast] fast fast_transition
            if {$slow_transition > $slow_limit || $fast_transition > $fast_limit} {
                continue
            }
            set miss [expr {max(abs($slow - $slow_target), abs($fast - $fast_target))}]
            if {$best eq "" || $miss < $best} {
                set best $miss
                set chosen $master_name
            }
        }
        if {$best eq ""} {
            error "eco: no pin buffer keeps the transition at $name within release 1.0's"
        }
        $buffer swapMaster [$db findMaster $chosen]
        lappend masters $chosen
        set worst [expr {max($worst, $best)}]
    }
    return [list $worst $masters]
}

set before [dict create]
foreach inst [concat [dict values $pin_buffers] [lmap name [dict keys $groups] {expr {$name eq "" ? [continue] : [$block findInst $name]}}]] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}

set report {}
dict for {delay_name names} $groups {
    if {$delay_name eq ""} {
        lassign [group_miss $names] miss masters
    } else {
        set delay [$block findInst $delay_name]
        set best ""
        foreach delay_master [eco_setting ECO_DELAY_BUFFERS] {
            $delay swapMaster [$db findMaster $delay_master]
            lassign [group_miss $names] miss masters
            if {$best eq "" || $miss < $best_miss} {
                set best [list $delay_master $masters]
                set best_miss $miss
            }
        }
        lassign $best delay_master masters
        $delay swapMaster [$db findMaster $delay_master]
        foreach name $names master_name $masters {
            [dict get $pin_buffers $name] swapMaster [$db findMaster $master_name]
        }
    }
}
foreach name [lsort [dict keys $targets]] {
    lassign [dict get $targets $name] slow_target slow_limit fast_target fast_limit
    lassign [scene_clock $name slow] slow slow_transition
    lassign [scene_clock $name fast] fast fast_transition
    lappend report [format "%s: %s, %.1f and %.1f ps against release 1.0's %.1f and %.1f, transition %.1f and %.1f" \
        $name [[[dict get $pin_buffers $name] getMaster] getName] $slow $fast $slow_target $fast_target $slow_transition $fast_transition]
    puts "eco: [lindex $report end]"
}

# Resized buffers go back onto legal sites among the locked cells, in the
# room that the placement step freed and that is filled only at the end.
set changed {}
dict for {name master_name} $before {
    set inst [$block findInst $name]
    if {[[$inst getMaster] getName] ne $master_name} {
        lappend changed $inst
    }
}
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
dict for {name place} $places {
    set inst [$block findInst $name]
    if {$inst ni $changed && [list {*}[$inst getLocation] [$inst getOrient]] ne $place} {
        error "eco: $name moved while the buffers were legalized"
    }
}

set nets {}
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets [$net getName]
        }
    }
}
set nets [lsort -unique $nets]
foreach name $nets {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] buffers resized, [llength $nets] nets to route again"
eco_write_list $out/cells_resized.txt [lmap inst $changed {list [$inst getName] [dict get $before [$inst getName]] [[$inst getMaster] getName]}]
eco_write_list $out/clocks_trimmed.txt $report
eco_write_list [eco_setting ECO_NETS_OUT] $nets

write_db [eco_setting ECO_OUT_DB]
write_def [eco_setting ECO_OUT_DEF]
