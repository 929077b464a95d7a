# Macro clock pins on the register tree
#
# The tree builder puts macros on a tree of their own, which leaves them
# clocked well apart from the flip-flops that they talk to. Before the tree
# is built, the macros' clock pins leave their nets, and afterwards they
# join a leaf net of the register tree.

# Database pins of an instance that pass the filter of get_pins
proc iterms_where {inst filter} {
    set found {}
    foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter $filter] {
        lappend found [[ord::get_db_block] findITerm [get_full_name $pin]]
    }
    return $found
}

# Takes the clock pins of every macro of the masters off their nets and
# writes to file, for each pin, the flip-flop clock pins that shared its net.
proc detach_macro_clocks {masters file} {
    set block [ord::get_db_block]
    set record [open $file w]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ni $masters} {
            continue
        }
        foreach iterm [iterms_where $inst "is_clock == 1"] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            set neighbours {}
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst ne $inst && ![[$other_inst getMaster] isBlock] \
                        && [llength [iterms_where $other_inst "is_register_clock == 1"]]} {
                    lappend neighbours [$other getName]
                }
            }
            if {![llength $neighbours]} {
                error "macro pin [$iterm getName] shares its net [$net getName] with no flip-flop"
            }
            puts $record [list [$iterm getName] [$net getName] $neighbours]
            $iterm disconnect
            incr count
        }
    }
    close $record
    puts "clock: $count macro clock pins taken off the tree"
}

# Puts the clock pins of each macro of file on the leaf net, among those of
# the flip-flops that shared their net, whose buffer stands nearest, so that
# the macro sees the latency of its neighbours. A macro's two clock pins load 50 fF, more than a leaf buffer
# sized for flip-flops drives well (a BUFx2 leaf reached 480 ps of slew), so
# a smaller leaf buffer is swapped for the master given.
proc attach_macro_clocks {file leaf_master} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set strong [$db findMaster $leaf_master]
    if {$strong eq "NULL"} {
        error "no master $leaf_master for the leaf buffers of the macros"
    }

    # Clock pins and their flip-flops, by macro
    set record [open $file]
    set macros [dict create]
    while {[gets $record line] >= 0} {
        lassign $line pin_name net_name neighbours
        set iterm [$block findITerm $pin_name]
        set inst [[$iterm getInst] getName]
        dict lappend macros $inst $iterm
        dict set flops $inst $neighbours
    }
    close $record

    set count 0
    dict for {name iterms} $macros {
        lassign [[lindex $iterms 0] getAvgXY] found x y
        set best ""
        foreach flop_pin [dict get $flops $name] {
            set net [[$block findITerm $flop_pin] getNet]
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} {
                    continue
                }
                lassign [$driver getAvgXY] found driver_x driver_y
                set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $net
                    set best_distance $distance
                }
            }
        }
        set leaf_net $best
        foreach iterm $iterms {
            $iterm connect $leaf_net
        }

        foreach driver [$leaf_net getITerms] {
            if {![$driver isOutputSignal]} {
                continue
            }
            set leaf [$driver getInst]
            set cell [lindex [get_lib_cells */[[$leaf getMaster] getName]] 0]
            if {[get_property $cell is_buffer] && [[$leaf getMaster] getWidth] < [$strong getWidth]} {
                $leaf swapMaster $strong
            }
        }
        incr count
    }
    puts "clock: $count macros on the leaves of the register tree"
}
