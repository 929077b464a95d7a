# Gated register-file clocks
#
# Each register-file clock pin is driven by a clock gate of its own. Before
# the tree is built, each gate's clock input leaves the clock net, so that
# the tree builder neither balances the gate nor buffers its output. After
# the tree, each gate gets a clock buffer at its pin and taps the register
# tree at the point that brings the pin's clock nearest to release 1.0's.

source $::env(FLOW_LIB_DIR)/clock.tcl

# The gate that drives a register-file clock pin, alone on its net
proc pin_gate {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        error "register-file clock pin [$iterm getName] has no net"
    }
    set driver [net_driver $net]
    if {$driver eq "" || [[$driver getMTerm] getName] ne "GCLK"} {
        error "register-file clock pin [$iterm getName] is not driven by a clock gate"
    }
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]]} {
        error "the clock gate [[$driver getInst] getName] drives more than [$iterm getName]"
    }
    return [$driver getInst]
}

# Takes the clock input of the gate of each clock pin of the masters off its
# net and writes to file, for each pin, its gate and that net.
proc detach_macro_gates {masters file} {
    set block [ord::get_db_block]
    set record [open $file w]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [iterms_where $inst "is_clock == 1"] {
            set gate [pin_gate $iterm]
            set clock_input [$gate findITerm CLK]
            set clock_net [$clock_input getNet]
            if {$clock_net eq "NULL"} {
                error "the clock gate [$gate getName] has no clock"
            }
            puts $record [list [$iterm getName] [$gate getName] [$clock_net getName]]
            $clock_input disconnect
            incr count
        }
    }
    close $record
    puts "clock: $count register-file clock gates taken off the tree"
}

# Release 1.0's arrival and transition at each register-file clock pin, as
# estimated after its clock tree, by corner
proc read_clock_targets {file} {
    set targets [dict create]
    set table [open $file]
    set columns {}
    while {[gets $table line] >= 0} {
        if {[string match #* $line]} {
            continue
        }
        if {![llength $columns]} {
            set columns [split $line ,]
            continue
        }
        set row [dict create]
        foreach column $columns value [split $line ,] {
            dict set row $column $value
        }
        if {[dict get $row kind] eq "clock"} {
            dict set targets [dict get $row name] [dict get $row corner] \
                [list [dict get $row arrival_ps] [dict get $row transition_ps]]
        }
    }
    close $table
    return $targets
}

# Arrival of the rising edge midway between early and late, and the rising
# transition, at a pin in one scene, in ps
proc scene_clock {pin_name scene} {
    set pin [get_pins $pin_name]
    with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising edge of clk arrives at $pin_name"
    }
    with_output_to_variable text {report_slews -scenes $scene -digits 3 $pin}
    if {![regexp {\^ [-0-9.]+:([-0-9.]+)} $text -> transition]} {
        error "no rising transition at $pin_name"
    }
    return [list [expr {($early + $late) / 2.0}] $transition]
}

# Nets of the ungated register tree: the clock port's net and every net
# below it through buffers
proc register_tree_nets {port_name} {
    set block [ord::get_db_block]
    set root [[$block findBTerm $port_name] getNet]
    set nets [list $root]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$inst getMaster] isBlock] || ![is_buffer $inst]} {
                continue
            }
            set output [$inst findITerm Y]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                continue
            }
            lappend nets [$output getNet]
            lappend queue [$output getNet]
        }
    }
    return $nets
}

# Gives each recorded gate a clock buffer at its pin and a tap on the
# register tree. The gate and the buffer stand at the pin, where the
# enable logic of the bank ends too, so that the gate drives only a short
# wire. Taps come from the tree's nets whose driver stands within reach of
# the pin and whose arrival leaves room for the gate and the buffer. Of
# those taps and of the masters given, the pair whose arrival at the pin
# comes nearest release 1.0's at both corners is kept, among those whose
# transition is no worse than release 1.0's at either corner.
proc attach_macro_gates {file target_file masters reach_um} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]
    set targets [read_clock_targets $target_file]
    set tree [register_tree_nets clk]
    estimate_parasitics -placement

    # Drivers of the tree's nets, with their place and their arrival
    set taps {}
    foreach net $tree {
        set driver [net_driver $net]
        if {$driver eq ""} {
            set bterm [lindex [$net getBTerms] 0]
            lassign [$bterm getFirstPinLocation] found x y
            set arrival 0.0
        } else {
            lassign [$driver getAvgXY] found x y
            lassign [scene_clock [$driver getName] slow] arrival
        }
        lappend taps [list $net $x $y $arrival]
    }

    set record [open $file]
    set count 0
    while {[gets $record line] >= 0} {
        lassign $line pin_name gate_name
        set iterm [$block findITerm $pin_name]
        set gate [$block findInst $gate_name]
        set plain_name [string map {\\ {}} $pin_name]
        if {![dict exists $targets $plain_name slow] || ![dict exists $targets $plain_name fast]} {
            error "no release 1.0 clock of $plain_name in $target_file"
        }
        lassign [dict get $targets $plain_name slow] slow_target slow_limit
        lassign [dict get $targets $plain_name fast] fast_target fast_limit
        lassign [$iterm getAvgXY] found x y

        # The buffer drives the pin's own net, and the gate a new net to the buffer
        set suffix [regsub -all {\W} $pin_name _]
        set pin_net [$iterm getNet]
        set gate_output [$gate findITerm GCLK]
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $masters 0]] "clkbuf_gate_$suffix"]
        set gate_net [odb::dbNet_create $block "clknet_gate_$suffix"]
        $gate_net setSigType CLOCK
        $pin_net setSigType CLOCK
        $gate_output disconnect
        $gate_output connect $gate_net
        [$buffer findITerm A] connect $gate_net
        [$buffer findITerm Y] connect $pin_net
        foreach inst [list $buffer $gate] {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }

        # Taps within reach, early enough for the gate and the buffer
        set candidates {}
        foreach tap $taps {
            lassign $tap net tap_x tap_y arrival
            set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($unit)}]
            if {$distance <= $reach_um && $arrival < $slow_target - 20.0 && $arrival > $slow_target - 200.0} {
                lappend candidates $net
            }
        }
        if {![llength $candidates]} {
            error "no tap of the register tree within $reach_um um of $pin_name"
        }

        set clock_input [$gate findITerm CLK]
        set best ""
        foreach net $candidates {
            $clock_input connect $net
            foreach master_name $masters {
                $buffer swapMaster [[ord::get_db] findMaster $master_name]
                estimate_parasitics -placement
                lassign [scene_clock $pin_name slow] slow_arrival slow_transition
                lassign [scene_clock $pin_name fast] fast_arrival fast_transition
                if {$slow_transition > $slow_limit || $fast_transition > $fast_limit} {
                    continue
                }
                set miss [expr {max(abs($slow_arrival - $slow_target), abs($fast_arrival - $fast_target))}]
                if {$best eq "" || $miss < $best_miss} {
                    set best [list $net $master_name $slow_arrival $fast_arrival $slow_transition $fast_transition]
                    set best_miss $miss
                }
            }
            $clock_input disconnect
        }
        if {$best eq ""} {
            error "no tap and buffer keep the transition at $pin_name within release 1.0's"
        }

        lassign $best net master_name slow_arrival fast_arrival slow_transition fast_transition
        $clock_input connect $net
        $buffer swapMaster [[ord::get_db] findMaster $master_name]
        set_dont_touch [get_cells [$buffer getName]]
        set_dont_touch [get_cells $gate_name]
        puts [format "clock: %s on %s from %s, %.1f and %.1f ps against %.1f and %.1f (slow, fast), transition %.1f and %.1f against %.1f and %.1f" \
            $plain_name $master_name [$net getName] $slow_arrival $fast_arrival $slow_target $fast_target \
            $slow_transition $fast_transition $slow_limit $fast_limit]
        incr count
    }
    close $record
    estimate_parasitics -placement
    puts "clock: $count register-file clock gates on the register tree, each with a buffer at its pin"
}

# Arrival and transition at each register-file clock pin against release
# 1.0's, once more after the cells have been legalized
proc report_macro_gates {file target_file} {
    set targets [read_clock_targets $target_file]
    estimate_parasitics -placement
    set record [open $file]
    while {[gets $record line] >= 0} {
        lassign $line pin_name
        set row {}
        foreach scene {slow fast} {
            lassign [scene_clock $pin_name $scene] arrival transition
            lassign [dict get $targets [string map {\\ {}} $pin_name] $scene] target limit
            lappend row [format "%s %.1f against %.1f, transition %.1f against %.1f" $scene $arrival $target $transition $limit]
        }
        puts "clock: [string map {\\ {}} $pin_name] [join $row {; }]"
    }
    close $record
}
