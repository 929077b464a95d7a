# Scan insertion on the database: flip-flop swap and stitching by location

# The scan twin of an ASAP7 flip-flop, or "" where there is none
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    if {[regexp {^DFFLQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFLx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match SDF* [master_of $inst]]
}

# The net on a port, made if the port has none
proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The net on an instance pin, made if the pin has none
proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

# Replaces every flip-flop by its scan twin under the same name, with the
# scan enable on the port given. Scan inputs stay open until stitching.
proc swap_scan_flops {enable_port} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [port_net $enable_port]

    set flops {}
    set plain {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[string match DFF* $name]} {
            if {[scan_twin $name] eq ""} {
                lappend plain [$inst getName]
            } else {
                lappend flops $inst
            }
        }
    }
    if {[llength $plain]} {
        error "flip-flops with no scan twin: [lrange $plain 0 9]"
    }

    foreach inst $flops {
        set name [$inst getName]
        set twin [$db findMaster [scan_twin [[$inst getMaster] getName]]]
        if {$twin eq "NULL"} {
            error "no master [scan_twin [[$inst getMaster] getName]] for $name"
        }
        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
                dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        set status [$inst getPlacementStatus]
        set location [$inst getLocation]
        set orientation [$inst getOrient]
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $twin $name]
        dict for {pin net} $nets {
            [$scan findITerm $pin] connect $net
        }
        [$scan findITerm SE] connect $enable_net
        if {$status ne "NONE"} {
            $scan setOrient $orientation
            $scan setLocation {*}$location
            $scan setPlacementStatus $status
        }
    }
    puts "scan: [llength $flops] flip-flops swapped for scan flip-flops"
    return [llength $flops]
}

# Centre of an instance in database units
proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Orders flip-flops in bands of band_height from north to south, each band
# walked in the other direction from the one before.
proc serpentine {flops band_height} {
    set rows {}
    foreach inst $flops {
        lassign [inst_centre $inst] x y
        dict lappend rows [expr {-int($y / $band_height)}] [list $x $inst]
    }
    set order {}
    set eastward 1
    foreach band [lsort -integer [dict keys $rows]] {
        set items [lsort -real -index 0 [dict get $rows $band]]
        if {!$eastward} {
            set items [lreverse $items]
        }
        foreach item $items {
            lappend order [lindex $item 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $order
}

# Splits the scan flip-flops into one chain per input port, as vertical
# strips of equal count from west to east, orders each strip in a
# serpentine and wires scan_in[i], the chain and scan_out[i]. Writes the
# chains to file, one flip-flop a line.
proc stitch_scan_chains {in_bus out_bus chains band_microns file} {
    set block [ord::get_db_block]
    set unit [[ord::get_db_tech] getDbUnitsPerMicron]

    set flops {}
    foreach inst [$block getInsts] {
        if {[is_scan_flop $inst]} {
            if {[$inst getPlacementStatus] eq "NONE"} {
                error "scan flip-flop [$inst getName] is not placed"
            }
            lappend flops [list [lindex [inst_centre $inst] 0] $inst]
        }
    }
    if {[llength $flops] < $chains} {
        error "only [llength $flops] scan flip-flops for $chains chains"
    }
    set flops [lmap item [lsort -real -index 0 $flops] {lindex $item 1}]

    set report [open $file w]
    set total [llength $flops]
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $total / $chains}]
        set last [expr {($chain + 1) * $total / $chains - 1}]
        set order [serpentine [lrange $flops $first $last] [expr {$band_microns * $unit}]]

        set previous [port_net "$in_bus\[$chain\]"]
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [pin_net $inst QN]
        }

        # The scan output port leaves its tie cell for the last flip-flop
        set out_port [$block findBTerm "$out_bus\[$chain\]"]
        set old_net [$out_port getNet]
        if {$old_net ne "NULL"} {
            $out_port disconnect
            set drivers [lmap iterm [$old_net getITerms] {$iterm getInst}]
            set tied [expr {[llength $drivers] == 1 && [string match TIE* [master_of [lindex $drivers 0]]]}]
            if {[llength [$old_net getBTerms]] == 0 && ([llength $drivers] == 0 || $tied)} {
                if {$tied} {
                    odb::dbInst_destroy [lindex $drivers 0]
                }
                odb::dbNet_destroy $old_net
            }
        }
        if {[llength [$previous getBTerms]] > 0} {
            error "the last flip-flop of chain $chain already drives a port"
        }
        $out_port connect $previous

        puts $report "chain $chain length [llength $order] from $in_bus\[$chain\] to $out_bus\[$chain\]"
        foreach inst $order {
            puts $report "  [$inst getName]"
        }
        puts "scan: chain $chain holds [llength $order] flip-flops"
    }
    close $report
}
