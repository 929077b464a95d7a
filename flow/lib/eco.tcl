# Functional ECO on a routed database: cones from a new netlist, placement
# of the new cells beside fixed ones, and the nets to route again

proc eco_setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "eco: $name is not set"
    }
    return $::env($name)
}

# Register names without the cell kind that synthesis appends
proc eco_base_name {name} {
    regsub {\$_[A-Z0-9_]+_$} $name {} base
    return $base
}

proc eco_index_registers {} {
    set ::eco_registers [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match "SDF*" [[$inst getMaster] getName]]} {
            # the database escapes the brackets of bus bits
            dict set ::eco_registers [eco_base_name [string map {\\ {}} [$inst getName]]] $inst
        }
    }
}

proc eco_output_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName] has no net on $pin"
    }
    return [$iterm getNet]
}

# Record of the patch, filled by the sourced patch file
set ::eco_anchors [dict create]
set ::eco_cells {}
set ::eco_changed {}
set ::eco_protected [dict create]

proc eco_anchor {net kind args} {
    dict set ::eco_anchors $net [list $kind {*}$args]
}

proc eco_cell {name master pins} {
    lappend ::eco_cells [list $name $master $pins]
}

proc eco_register {name base master pins} {
    lappend ::eco_changed [list $name $base $master $pins]
}

# The net of the start database that stands for a net of the new netlist.
# Ports are taken behind their input buffer, as the layout buffers them.
proc eco_anchor_net {kind args} {
    set block [ord::get_db_block]
    switch $kind {
        register {
            lassign $args base pin
            set inst [eco_find_register $base]
            if {$inst eq "NULL"} {
                return NULL
            }
            return [eco_output_net $inst $pin]
        }
        d_of {
            set inst [eco_find_register [lindex $args 0]]
            if {$inst eq "NULL"} {
                error "eco: no register [lindex $args 0] in the start database"
            }
            return [eco_output_net $inst D]
        }
        port {
            set bterm [$block findBTerm [lindex $args 0]]
            if {$bterm eq "NULL"} {
                error "eco: no port [lindex $args 0]"
            }
            set net [$bterm getNet]
            set loads [$net getITerms]
            if {[llength $loads] == 1} {
                set buffer [[lindex $loads 0] getInst]
                if {[string match "BUF*" [[$buffer getMaster] getName]]} {
                    return [eco_output_net $buffer Y]
                }
            }
            return $net
        }
        instance {
            lassign $args name pin
            set inst [$block findInst $name]
            if {$inst eq "NULL"} {
                error "eco: no instance $name"
            }
            return [eco_output_net $inst $pin]
        }
    }
    error "eco: anchor kind $kind"
}

proc eco_find_register {base} {
    if {![dict exists $::eco_registers $base]} {
        return NULL
    }
    return [dict get $::eco_registers $base]
}

# A driver that no longer drives anything goes, and so on up its cone.
# Registers, macros, ports and clock gates stay.
proc eco_sweep {net} {
    set block [ord::get_db_block]
    if {[llength [$net getBTerms]] > 0 || [dict exists $::eco_protected [$net getName]]} {
        return
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm getSigType] ni {POWER GROUND}} {
            return
        }
    }
    if {$driver eq "NULL"} {
        odb::dbNet_destroy $net
        return
    }
    set master [[$driver getMaster] getName]
    if {[string match "SDF*" $master] || [string match "ICG*" $master] || [[$driver getMaster] isBlock]} {
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend inputs [$iterm getNet]
        }
    }
    lappend ::eco_removed "[$driver getName] $master"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    foreach input [lsort -unique $inputs] {
        eco_sweep $input
    }
}

# The clock gates and buffers between a sink and the clock port
proc eco_clock_path {inst clock_net} {
    set path {}
    set net [[$inst findITerm CLK] getNet]
    while {$net ne $clock_net} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL" || [llength $path] > 20} {
            error "eco: cannot trace the clock of [$inst getName]"
        }
        set cell [$driver getInst]
        lappend path [[$cell getMaster] getName]
        set input NULL
        foreach iterm [$cell getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
                set input $iterm
            }
        }
        set net [$input getNet]
    }
    return $path
}

proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc eco_write_list {file items} {
    set out [open $file w]
    foreach item $items {
        puts $out $item
    }
    close $out
}
