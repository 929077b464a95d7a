# ECO steps 1 and 2 on release 1.0's routed slice: each register-file clock
# pin gets the clock gate of the patched netlist and a buffer at the pin, in
# place of release 1.0's buffer for both pins of the macro, and each gate
# taps the register tree where the pin's clock comes nearest release 1.0's.

source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(LP_FLOW_DIR)/gated_clocks.tcl

define_corners slow fast
foreach lib [eco_setting ECO_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [eco_setting ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_db [eco_setting ECO_START_DB]
set db [ord::get_db]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set out [eco_setting ECO_OUT_DIR]

# Gates of the patched netlist
# Synthesis names each gate after its place in the RTL, which the final
# netlist must keep. The read gate takes the read enable, the write gate
# the write enable.
set netlist [read [open [eco_setting ECO_NETLIST]]]
set gate_master [eco_setting ECO_GATE_MASTER]
set gates [regexp -all -inline "$gate_master \\\\(u_claim\\.g_bank\\\[\\d\\\]\\.u_ram\\.u_(?:read|write)_gate\\.u_icg) " $netlist]
set gate_names [lsort [lmap {match name} $gates {set name}]]
if {[llength $gate_names] != 8} {
    error "eco: expected eight register-file clock gates in [eco_setting ECO_NETLIST], found [llength $gate_names]"
}
puts "eco: [llength $gate_names] register-file clock gates in the patched netlist"

# Start layout, timed on its extracted wires
extract_parasitics -ext_model_file [eco_setting ECO_RULES]
write_spef $out/start.spef
read_spef $out/start.spef
set ::clock_tree_built 1
read_sdc [eco_setting ECO_SDC]
set_propagated_clock [all_clocks]

# Port registers
# The top's paths to and from the slice end at the registers that a port
# reaches without a register between. Their clocks must not move, so a net
# of the tree that leads to one of them is tapped only with care (below).
set port_registers [dict create]
foreach port [concat [all_inputs] [all_outputs]] {
    if {[get_full_name $port] in {clk scan_en test_mode}} {
        continue
    }
    if {[get_property $port direction] eq "input"} {
        set ends [get_fanout -from $port -endpoints_only -flat]
    } else {
        set ends [get_fanin -to $port -startpoints_only -flat]
    }
    foreach pin $ends {
        set cell [get_property $pin instance]
        if {[get_property $cell is_sequential]} {
            dict set port_registers [get_full_name $cell] 1
        }
    }
}

# Port registers below each clock net, through buffers, inverters and gates
set below_memo [dict create]
proc port_registers_below {net} {
    global port_registers below_memo
    set name [$net getName]
    if {[dict exists $below_memo $name]} {
        return [dict get $below_memo $name]
    }
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[dict exists $port_registers [string map {\\ {}} [$inst getName]]]} {
            incr count
            continue
        }
        set master [[$inst getMaster] getName]
        if {[[$inst getMaster] isBlock] || ![regexp {^(BUF|INV|ICG)} $master]} {
            continue
        }
        foreach output {Y GCLK} {
            set pin [$inst findITerm $output]
            if {$pin ne "NULL" && [$pin getNet] ne "NULL"} {
                incr count [port_registers_below [$pin getNet]]
            }
        }
    }
    dict set below_memo $name $count
    return $count
}

# Release 1.0's register-file clocks
set targets [dict create]
foreach macro [instances_of fakeregfile_64x64] {
    foreach pin {rclk wclk} {
        set name "[string map {\\ {}} [$macro getName]]/$pin"
        foreach scene {slow fast} {
            dict set targets $name $scene [scene_clock $name $scene]
        }
    }
}

# Taps
# A tap is a net of the ungated register tree. One that leads to a port
# register takes only a delay buffer placed at its driver, so that its load
# grows by one input pin and its sinks keep their clock. The tap's routed
# arrival, taken here, corrects the estimate that the choice below rests
# on, so only the new cells and wires are estimated.
set taps {}
set routed_arrival [dict create]
set tap_port_registers [dict create]
foreach net [register_tree_nets clk] {
    set driver [net_driver $net]
    if {$driver eq "" || [string match clkbuf_macro_* [[$driver getInst] getName]]} {
        continue
    }
    dict set tap_port_registers [$net getName] [port_registers_below $net]
    set driver_name [string map {\\ {}} [[$driver getInst] getName]]/Y
    foreach scene {slow fast} {
        dict set routed_arrival [$net getName] $scene [lindex [scene_clock $driver_name $scene] 0]
    }
    lappend taps $net
}
puts "eco: [llength $taps] nets of the register tree, [llength [lmap {net count} $tap_port_registers {expr {$count ? [continue] : $net}}]] of them lead to no port register"

source [eco_setting ECO_RC]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set bias [dict create]
foreach net $taps {
    set driver_name [string map {\\ {}} [[[net_driver $net] getInst] getName]]/Y
    foreach scene {slow fast} {
        set estimate [lindex [scene_clock $driver_name $scene] 0]
        dict set bias [$net getName] $scene [expr {$estimate - [dict get $routed_arrival [$net getName] $scene]}]
    }
}

# Test enable of the gates: the test_mode net of the nearest clock gate
proc test_enable_net {x y} {
    set best ""
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || [[$inst findITerm SE] getNet] eq "NULL"} {
            continue
        }
        lassign [eco_centre $inst] gate_x gate_y
        set distance [expr {abs($gate_x - $x) + abs($gate_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best [[$inst findITerm SE] getNet]
            set best_distance $distance
        }
    }
    return $best
}

# Netlist
# Release 1.0's buffer of each macro goes, with its net. Each macro gets a
# delay buffer, and each of its pins the gate and a clock buffer, all placed
# at the pins for now.
set touched {}
set removed {}
# Banks whose old buffer stays on its tap as a load (ECO_KEEP_LOAD_BANKS,
# bank numbers or "none")
set keep_load_banks [eco_setting ECO_KEEP_LOAD_BANKS]
if {$keep_load_banks eq "none"} {
    set keep_load_banks {}
}
set kept_loads {}
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}
set first_buffer [$db findMaster [lindex [eco_setting ECO_PIN_BUFFERS] 0]]
set macros {}
foreach macro [instances_of fakeregfile_64x64] {
    set macro_name [string map {\\ {}} [$macro getName]]
    # database names keep the escapes of the netlist's brackets
    set bank [string map {.u_macro {}} [$macro getName]]
    set clock_net [[$macro findITerm rclk] getNet]
    if {$clock_net ne [[$macro findITerm wclk] getNet] || [llength [$clock_net getITerms]] != 3} {
        error "eco: $macro_name is not on a buffer of its own"
    }
    set old_buffer [[net_driver $clock_net] getInst]
    set old_tap [[$old_buffer findITerm A] getNet]
    $clock_net setDoNotTouch 0
    if {[regexp {g_bank\\?\[(\d+)\\?\]} [$macro getName] -> bank_index] && $bank_index in $keep_load_banks} {
        # The buffer stays where it was, on its tap, with its output left
        # open, so that the tap net keeps release 1.0's load and wiring and
        # is not routed again.
        $old_buffer setDoNotTouch 0
        [$old_buffer findITerm Y] disconnect
        $old_buffer setDoNotTouch 1
        lappend kept_loads "[$old_buffer getName] [[$old_buffer getMaster] getName] [$old_tap getName]"
    } else {
        lappend touched [$old_tap getName]
        lappend removed "[$old_buffer getName] [[$old_buffer getMaster] getName]"
        $old_buffer setDoNotTouch 0
        odb::dbInst_destroy $old_buffer
    }
    odb::dbNet_destroy $clock_net

    # one delay buffer serves both gates of the macro
    set suffix [regsub -all {\W} $macro_name _]
    set delay [odb::dbInst_create $block $first_buffer "clkbuf_gate_delay_$suffix"]
    set delay_net [odb::dbNet_create $block "clknet_gate_delay_$suffix"]
    $delay_net setSigType CLOCK
    [$delay findITerm Y] connect $delay_net

    set entries {}
    foreach {pin enable kind} {rclk ren_in read wclk wen_in write} {
        set gate_name "$bank.u_${kind}_gate.u_icg"
        if {[string map {\\ {}} $gate_name] ni $gate_names} {
            error "eco: the patched netlist has no gate $gate_name"
        }
        set iterm [$macro findITerm $pin]
        lassign [$iterm getAvgXY] found x y
        set suffix [regsub -all {\W} "$macro_name/$pin" _]

        set gate [odb::dbInst_create $block [$db findMaster $gate_master] $gate_name]
        set buffer [odb::dbInst_create $block $first_buffer "clkbuf_gate_$suffix"]
        set gate_net [odb::dbNet_create $block "clknet_gate_$suffix"]
        set pin_net [odb::dbNet_create $block "$bank.${kind}_clk"]
        foreach net [list $gate_net $pin_net] {
            $net setSigType CLOCK
        }
        [$gate findITerm GCLK] connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $pin_net
        $iterm connect $pin_net

        set enable_net [[$macro findITerm $enable] getNet]
        [$gate findITerm ENA] connect $enable_net
        set test_net [test_enable_net $x $y]
        [$gate findITerm SE] connect $test_net
        lappend touched [$enable_net getName] [$test_net getName]

        foreach inst [list $gate $buffer] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        lappend entries [list "$macro_name/$pin" $gate $buffer $x $y]
    }
    lassign [lindex $entries 0] name gate buffer x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    lappend macros [list $macro_name $delay $entries]
}

# The sites of release 1.0's buffers are filled, so that a new cell takes
# one only where no other net's wire runs above it, as for every other site.
filler_placement [eco_setting ECO_FILL_CELLS]

# Choice of tap, delay and pin buffers
# The pins' arrival is estimated, less the tap's own estimate error against
# its routed arrival. Each pin buffer is chosen first with the gates on a
# fixed tap, then the tap and the delay, with or without a delay buffer,
# for the pin buffers' own delays. The choice that misses release 1.0's
# arrival least, at the worse pin and corner, is kept, among those whose
# transition at each pin is no worse than release 1.0's. A tap that leads to
# a port register pays a penalty, and takes the delay buffer at its driver.
proc pin_clock {name} {
    estimate_parasitics -placement
    return [list {*}[scene_clock $name slow] {*}[scene_clock $name fast]]
}

proc hang_gates {gates delay tap delay_master} {
    set delay_input [$delay findITerm A]
    set delay_net [[$delay findITerm Y] getNet]
    if {[$delay_input getNet] ne "NULL"} {
        $delay_input disconnect
    }
    foreach gate $gates {
        set clock_input [$gate findITerm CLK]
        if {[$clock_input getNet] ne "NULL"} {
            $clock_input disconnect
        }
        if {$delay_master eq "none"} {
            $clock_input connect $tap
        } else {
            $clock_input connect $delay_net
        }
    }
    if {$delay_master ne "none"} {
        $delay swapMaster [[ord::get_db] findMaster $delay_master]
        $delay_input connect $tap
    }
}

# The delay buffer stands at the pins or at the tap's driver
proc place_delay {delay tap place x y} {
    if {$place eq "tap"} {
        lassign [[net_driver $tap] getAvgXY] found x y
    }
    $delay setLocation $x $y
}

# Kinds of structure on a tap. The delay net of a macro chosen before can
# serve as a tap too, so that two macros share one delay buffer and add
# only one pin to the tree. A delay buffer at a tap's driver drives a long
# wire, whose estimate ran 15 to 20 ps short when routed 56 um, so it is
# taken only within a shorter reach.
proc structures {tap x y} {
    global tap_port_registers shared_nets unit
    if {[dict exists $shared_nets [$tap getName]]} {
        return {{none pin}}
    }
    set kinds {}
    lassign [[net_driver $tap] getAvgXY] found tap_x tap_y
    if {abs($tap_x - $x) + abs($tap_y - $y) <= [eco_setting ECO_DELAY_REACH_UM] * $unit} {
        foreach delay_master [eco_setting ECO_DELAY_BUFFERS] {
            lappend kinds [list $delay_master tap]
        }
    }
    if {[dict get $tap_port_registers [$tap getName]] == 0} {
        lappend kinds {none pin}
        foreach delay_master [eco_setting ECO_DELAY_BUFFERS] {
            lappend kinds [list $delay_master pin]
        }
    }
    return $kinds
}

# Miss of the pins of the macros that share a macro's delay buffer, on
# their chosen pin buffers
proc sharers_miss {macro_name tap} {
    global sharers targets bias
    lassign [eco_setting ECO_CLOCK_AIM_PS] slow_offset fast_offset
    set miss 0.0
    if {![dict exists $sharers $macro_name]} {
        return $miss
    }
    foreach entry [dict get $sharers $macro_name] {
        lassign $entry name
        lassign [eco_setting ECO_SHARED_BIAS_PS] shared_slow shared_fast
        set slow [expr {[lindex [scene_clock $name slow] 0] - [dict get $bias [$tap getName] slow] + $shared_slow}]
        set fast [expr {[lindex [scene_clock $name fast] 0] - [dict get $bias [$tap getName] fast] + $shared_fast}]
        set slow_aim [expr {[lindex [dict get $targets $name slow] 0] + $slow_offset}]
        set fast_aim [expr {[lindex [dict get $targets $name fast] 0] + $fast_offset}]
        set miss [expr {max($miss, abs($slow - $slow_aim), abs($fast - $fast_aim))}]
    }
    return $miss
}

proc choose_macro {macro pass} {
    global taps bias targets unit choices_made tap_port_registers shared_nets sharers port_taps_used
    lassign $macro macro_name delay entries
    set gates [lmap entry $entries {lindex $entry 1}]
    lassign [lindex $entries 0] name gate buffer x y
    lassign [eco_setting ECO_CLOCK_AIM_PS] slow_offset fast_offset

    # On legal places the tap and the delay's place stay
    if {$pass eq "legalized"} {
        lassign [dict get $choices_made $macro_name] chosen_tap chosen_place
        set candidates [list $chosen_tap]
    } else {
        set reach [expr {[eco_setting ECO_TAP_REACH_UM] * $unit}]
        set most [eco_setting ECO_TAP_MAX_PORT_REGISTERS]
        set candidates {}
        foreach tap [concat $taps [lmap name [dict keys $shared_nets] {[ord::get_db_block] findNet $name}]] {
            lassign [[net_driver $tap] getAvgXY] found tap_x tap_y
            if {[dict exists $port_taps_used [$tap getName]]} {
                continue
            }
            if {abs($tap_x - $x) + abs($tap_y - $y) <= $reach && [dict get $tap_port_registers [$tap getName]] <= $most} {
                lappend candidates $tap
            }
        }
        if {![llength $candidates]} {
            error "eco: no tap within reach of $macro_name"
        }
    }

    # Pin buffers, from the gate's clock input to the pin
    hang_gates $gates $delay [lindex $candidates 0] none
    set stages [dict create]
    foreach entry $entries {
        lassign $entry name gate buffer
        lassign [dict get $targets $name slow] slow_target slow_limit
        lassign [dict get $targets $name fast] fast_target fast_limit
        set clock_pin [string map {\\ {}} [$gate getName]]/CLK
        set buffers {}
        foreach master_name [eco_setting ECO_PIN_BUFFERS] {
            $buffer swapMaster [[ord::get_db] findMaster $master_name]
            lassign [pin_clock $name] slow slow_transition fast fast_transition
            if {$slow_transition > $slow_limit || $fast_transition > $fast_limit} {
                continue
            }
            set slow_clock [lindex [scene_clock $clock_pin slow] 0]
            set fast_clock [lindex [scene_clock $clock_pin fast] 0]
            lappend buffers [list $master_name [expr {$slow - $slow_clock}] [expr {$fast - $fast_clock}]]
        }
        if {![llength $buffers]} {
            error "eco: no pin buffer keeps the transition at $name within release 1.0's"
        }
        dict set stages $name $buffers
    }

    # Tap and delay, for the gates' clock inputs
    set penalty [eco_setting ECO_PORT_TAP_PENALTY_PS]
    lassign [eco_setting ECO_SHARED_BIAS_PS] shared_slow shared_fast
    set best ""
    foreach tap $candidates {
        foreach kind [structures $tap $x $y] {
            lassign $kind delay_master place
            if {$pass eq "legalized" && $place ne $chosen_place} {
                continue
            }
            hang_gates $gates $delay $tap $delay_master
            if {$pass ne "legalized"} {
                place_delay $delay $tap $place $x $y
            }
            estimate_parasitics -placement
            set miss 0.0
            set masters {}
            foreach entry $entries {
                lassign $entry name gate
                set clock_pin [string map {\\ {}} [$gate getName]]/CLK
                set slow_aim [expr {[lindex [dict get $targets $name slow] 0] + $slow_offset}]
                set fast_aim [expr {[lindex [dict get $targets $name fast] 0] + $fast_offset}]
                set slow_clock [expr {[lindex [scene_clock $clock_pin slow] 0] - [dict get $bias [$tap getName] slow]}]
                set fast_clock [expr {[lindex [scene_clock $clock_pin fast] 0] - [dict get $bias [$tap getName] fast]}]
                if {[dict exists $shared_nets [$tap getName]]} {
                    set slow_clock [expr {$slow_clock + $shared_slow}]
                    set fast_clock [expr {$fast_clock + $shared_fast}]
                }
                set pin_best ""
                foreach stage [dict get $stages $name] {
                    lassign $stage master_name slow_stage fast_stage
                    set pin_miss [expr {max(abs($slow_clock + $slow_stage - $slow_aim), abs($fast_clock + $fast_stage - $fast_aim))}]
                    if {$pin_best eq "" || $pin_miss < $pin_best} {
                        set pin_best $pin_miss
                        set pin_master $master_name
                    }
                }
                set miss [expr {max($miss, $pin_best)}]
                lappend masters $pin_master
            }
            set miss [expr {max($miss, [sharers_miss $macro_name $tap])}]
            if {[dict get $tap_port_registers [$tap getName]] > 0} {
                set miss [expr {$miss + $penalty}]
            }
            if {$best eq "" || $miss < $best_miss} {
                set best [list $tap $delay_master $place $masters]
                set best_miss $miss
            }
        }
    }

    lassign $best tap delay_master place masters
    hang_gates $gates $delay $tap $delay_master
    if {$pass ne "legalized"} {
        place_delay $delay $tap $place $x $y
    }
    dict set choices_made $macro_name [list $tap $place]
    if {$pass ne "legalized" && [dict get $tap_port_registers [$tap getName]] > 0} {
        dict set port_taps_used [$tap getName] 1
    }
    if {$pass ne "legalized" && $delay_master ne "none"} {
        set delay_net [[$delay findITerm Y] getNet]
        dict set shared_nets [$delay_net getName] $macro_name
        dict set tap_port_registers [$delay_net getName] 0
        dict set bias [$delay_net getName] [dict get $bias [$tap getName]]
    }
    if {$pass ne "legalized" && [dict exists $shared_nets [$tap getName]]} {
        dict lappend sharers [dict get $shared_nets [$tap getName]] {*}$entries
    }
    set lines {}
    foreach entry $entries master_name $masters {
        lassign $entry name gate buffer
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
    }
    foreach entry $entries master_name $masters {
        lassign $entry name gate buffer
        lassign [dict get $targets $name slow] slow_target slow_limit
        lassign [dict get $targets $name fast] fast_target fast_limit
        lassign [pin_clock $name] slow slow_transition fast fast_transition
        set slow [expr {$slow - [dict get $bias [$tap getName] slow]}]
        set fast [expr {$fast - [dict get $bias [$tap getName] fast]}]
        set line [format "%s (%s): tap %s (%d port registers below), delay %s at the %s, pin buffer %s, %.1f and %.1f ps against %.1f and %.1f (slow, fast), transition %.1f and %.1f against %.1f and %.1f" \
            $name $pass [$tap getName] [dict get $tap_port_registers [$tap getName]] $delay_master $place $master_name \
            $slow $fast $slow_target $fast_target $slow_transition $fast_transition $slow_limit $fast_limit]
        puts "eco: $line"
        lappend lines $line
    }
    return $lines
}

# The macros are taken in the order of the banks given, the one that no
# tap without port registers reaches in time first, so that the others can
# share its delay buffer or find taps of their own. A tap that leads to
# port registers takes one delay buffer at most.
set choices_made [dict create]
set shared_nets [dict create]
set sharers [dict create]
set port_taps_used [dict create]
set ordered {}
foreach bank [eco_setting ECO_BANK_ORDER] {
    foreach macro $macros {
        if {[string first "g_bank\[$bank\]" [lindex $macro 0]] >= 0} {
            lappend ordered $macro
        }
    }
}
if {[llength $ordered] != [llength $macros]} {
    error "eco: the bank order [eco_setting ECO_BANK_ORDER] does not name each macro once"
}
set macros $ordered
foreach macro $macros {
    choose_macro $macro at_pin
}

# Room
# Fillers near the new cells give their sites to them where no wire of
# another net runs on M1, V1 or M2 above them, and every start cell stays
# locked while the new cells are legalized.
set new_cells {}
foreach macro $macros {
    lassign $macro macro_name delay entries
    if {[[$delay findITerm A] getNet] ne "NULL"} {
        lappend new_cells $delay
    }
    foreach entry $entries {
        lassign $entry name gate buffer
        lappend new_cells $gate $buffer
    }
}
set aims [lsort -unique [lmap inst $new_cells {list {*}[$inst getLocation]}]]
set reach [expr {round([eco_setting ECO_ROOM_UM] * $unit)}]

set low_layers {M1 V1 M2}
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set covered {}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL" || [$net getName] in $touched} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        set boxes {}
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] via_x via_y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $low_layers} {
                    lappend boxes [list [expr {$via_x + [$box xMin]}] [expr {$via_y + [$box yMin]}] \
                        [expr {$via_x + [$box xMax]}] [expr {$via_y + [$box yMax]}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $low_layers} {
            set box [$shape getBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            foreach aim $aims {
                lassign $aim aim_x aim_y
                if {$x1 > $aim_x - 2 * $reach && $x0 < $aim_x + 2 * $reach && $y1 > $aim_y - 2 * $reach && $y0 < $aim_y + 2 * $reach} {
                    lappend covered $box
                    break
                }
            }
        }
    }
}
set clearance [expr {round(0.072 * $unit)}]
set fillers_removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [eco_centre $inst] x y
    set near 0
    foreach aim $aims {
        lassign $aim aim_x aim_y
        if {abs($x - $aim_x) < $reach && abs($y - $aim_y) < $reach} {
            set near 1
            break
        }
    }
    if {!$near} {
        continue
    }
    set box [$inst getBBox]
    set free 1
    foreach wire $covered {
        lassign $wire x0 y0 x1 y1
        if {$x0 < [$box xMax] + $clearance && $x1 > [$box xMin] - $clearance && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            set free 0
            break
        }
    }
    if {$free} {
        odb::dbInst_destroy $inst
        incr fillers_removed
    }
}
puts "eco: $fillers_removed fillers removed near the new cells"

proc legalize {new_cells} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {$inst ni $new_cells && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# The masters are chosen again on legal places, and the cells legalized
# once more.
legalize $new_cells
set choices {}
foreach macro $macros {
    lappend choices {*}[choose_macro $macro legalized]
}

# Delay buffers that no choice uses go
foreach macro $macros {
    lassign $macro macro_name delay entries
    if {[[$delay findITerm A] getNet] eq "NULL"} {
        set net [[$delay findITerm Y] getNet]
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $net
    }
}
legalize $new_cells
check_placement -verbose

# The result once more, on the final places
set final {}
foreach macro $macros {
    lassign $macro macro_name delay entries
    lassign [dict get $choices_made $macro_name] tap
    lappend touched [$tap getName]
    foreach entry $entries {
        lassign $entry name gate buffer
        lassign [pin_clock $name] slow slow_transition fast fast_transition
        set slow [expr {$slow - [dict get $bias [$tap getName] slow]}]
        set fast [expr {$fast - [dict get $bias [$tap getName] fast]}]
        lassign [dict get $targets $name slow] slow_target
        lassign [dict get $targets $name fast] fast_target
        lappend final [format "%s: tap %s, %.1f and %.1f ps against release 1.0's %.1f and %.1f, transition %.1f and %.1f" \
            $name [$tap getName] $slow $fast $slow_target $fast_target $slow_transition $fast_transition]
        puts "eco: [lindex $final end]"
    }
}

# No start cell may have moved or changed, but for release 1.0's buffers
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        if {![string match clkbuf_macro_* $name]} {
            error "eco: start cell $name is gone"
        }
        continue
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}

# Nets to route: every net of a new cell, and the taps that lost release
# 1.0's buffers
set new_cells {}
foreach inst [$block getInsts] {
    if {![dict exists $start_places [$inst getName]] && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        lappend new_cells $inst
    }
}
foreach inst $new_cells {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
        }
    }
}
set touched [lsort -unique $touched]
foreach name $touched {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}

global_connect

eco_write_list $out/cells_added.txt [lmap inst $new_cells {list [$inst getName] [[$inst getMaster] getName]}]
eco_write_list $out/cells_removed.txt $removed
eco_write_list $out/loads_kept.txt $kept_loads
eco_write_list $out/nets_touched.txt $touched
eco_write_list $out/clocks.txt [concat $choices $final]
eco_write_list $out/targets.txt [lmap name [lsort [dict keys $targets]] {
    list $name {*}[dict get $targets $name slow] {*}[dict get $targets $name fast]
}]
puts "eco: [llength $new_cells] cells added, [llength $removed] removed, [llength $touched] nets to route"

write_db [eco_setting ECO_OUT_DB]
write_def [eco_setting ECO_OUT_DEF]
