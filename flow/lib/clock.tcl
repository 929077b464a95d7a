# Macro clock pins on the register tree
#
# The tree builder puts macros on a tree of their own, which leaves them
# clocked well apart from the flip-flops that they talk to. Before the tree
# is built, the macros' clock pins leave their nets, and afterwards each
# macro gets a clock buffer of its own, fed from the register tree.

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

# Gives each macro of file a clock buffer of its own, next to its clock
# pins. A leaf of the register tree that also drove a macro's two clock
# pins (50 fF) and the wire to them gave the macro 160 ps of slew and a
# clock 80 ps after its flip-flops. The new buffer taps the tree one or two
# levels above the leaf nearest to the macro. Of those taps and of the
# masters given, the pair whose arrival at the slow corner comes nearest the
# mean arrival at the flip-flops that shared the macro's net is kept.
proc attach_macro_clocks {file masters} {
    set block [ord::get_db_block]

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

    estimate_parasitics -placement
    set count 0
    dict for {name iterms} $macros {
        set target [mean_late_arrival [dict get $flops $name]]
        lassign [pins_centre $iterms] x y

        # The leaf nearest to the macro, among those of its flip-flops
        set leaf ""
        foreach flop_pin [dict get $flops $name] {
            set driver [net_driver [[$block findITerm $flop_pin] getNet]]
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getAvgXY] found driver_x driver_y
            set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
            if {$leaf eq "" || $distance < $best_distance} {
                set leaf [$driver getInst]
                set best_distance $distance
            }
        }

        # Taps one and two levels above the leaf, through buffers only, so
        # that the macro keeps the polarity of the registers' clock
        set taps {}
        set level $leaf
        foreach step {1 2} {
            if {![is_buffer $level]} {
                break
            }
            set tap [[$level findITerm A] getNet]
            lappend taps $tap
            set driver [net_driver $tap]
            if {$driver eq ""} {
                break
            }
            set level [$driver getInst]
        }
        if {![llength $taps]} {
            error "the leaf [$leaf getName] nearest to $name is no buffer"
        }

        set best ""
        foreach tap $taps {
            foreach master_name $masters {
                set buffer [drive_pins $name $iterms $tap $master_name $x $y]
                estimate_parasitics -placement
                set arrival [late_arrival [get_full_name [get_pins [[lindex $iterms 0] getName]]]]
                set miss [expr {abs($arrival - $target)}]
                if {$best eq "" || $miss < $best_miss} {
                    set best [list $tap $master_name]
                    set best_miss $miss
                    set best_arrival $arrival
                }
                undrive_pins $buffer $iterms
            }
        }

        lassign $best tap master_name
        set buffer [drive_pins $name $iterms $tap $master_name $x $y]
        set_dont_touch [get_cells [$buffer getName]]
        puts [format "clock: %s on %s from %s, %.1f ps against %.1f ps at its flip-flops" \
            $name $master_name [$tap getName] $best_arrival $target]
        incr count
    }
    estimate_parasitics -placement
    puts "clock: $count macros on buffers of their own"
}

# The output pin that drives a net, or "" for a net driven by a port
proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc is_buffer {inst} {
    set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
    return [expr {$cell ne "" && [get_property $cell is_buffer]}]
}

# Centre of a group of pins, in database units
proc pins_centre {iterms} {
    set sum_x 0
    set sum_y 0
    foreach iterm $iterms {
        lassign [$iterm getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

# Late arrival of the rising clock edge at a pin, at the slow corner where
# the session has one
proc late_arrival {pin_name} {
    set scene {}
    foreach candidate [sta::scenes] {
        if {[$candidate name] eq "slow"} {
            set scene [list -scene slow]
        }
    }
    with_output_to_variable text {report_arrival {*}$scene -digits 3 [get_pins $pin_name]}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $pin_name"
    }
    return $late
}

proc mean_late_arrival {pin_names} {
    set sum 0.0
    foreach pin_name $pin_names {
        set sum [expr {$sum + [late_arrival $pin_name]}]
    }
    return [expr {$sum / [llength $pin_names]}]
}

# A new buffer of master, at x y, from the tap net to the pins
proc drive_pins {name iterms tap master_name x y} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for the macros' clock buffers"
    }
    set buffer [odb::dbInst_create $block $master "clkbuf_macro_[regsub -all {\W} $name _]"]
    set net [odb::dbNet_create $block "clknet_macro_[regsub -all {\W} $name _]"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $tap
    [$buffer findITerm Y] connect $net
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}

proc undrive_pins {buffer iterms} {
    set net [[$buffer findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
}
