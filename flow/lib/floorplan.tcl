# Floorplan helpers shared by the top and the slice

# Database units per micron
proc dbu_per_micron {} {
    return [[ord::get_db_tech] getDbUnitsPerMicron]
}

# Core box in microns: {llx lly urx ury}
proc core_box {} {
    set box [[ord::get_db_block] getCoreArea]
    set unit [dbu_per_micron]
    return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# Die box in microns: {llx lly urx ury}
proc die_box {} {
    set box [[ord::get_db_block] getDieArea]
    set unit [dbu_per_micron]
    return [list [expr {[$box xMin] / double($unit)}] [expr {[$box yMin] / double($unit)}] \
                [expr {[$box xMax] / double($unit)}] [expr {[$box yMax] / double($unit)}]]
}

# The smallest value at or above value that lies on offset + k * pitch
proc snap_up {value pitch {offset 0.0}} {
    set steps [expr {ceil(($value - $offset) / $pitch - 1e-9)}]
    return [expr {$offset + $steps * $pitch}]
}

# The largest value at or below value that lies on offset + k * pitch
proc snap_down {value pitch {offset 0.0}} {
    set steps [expr {floor(($value - $offset) / $pitch + 1e-9)}]
    return [expr {$offset + $steps * $pitch}]
}

# Pitch and offset of a layer's tracks across its direction, in microns
proc track_grid {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no tracks on $layer_name"
    }
    set unit [dbu_per_micron]
    if {[$layer getDirection] eq "VERTICAL"} {
        set starts [$grid getGridX]
    } else {
        set starts [$grid getGridY]
    }
    set offset [expr {[lindex $starts 0] / double($unit)}]
    set pitch [expr {([lindex $starts 1] - [lindex $starts 0]) / double($unit)}]
    return [list $pitch $offset]
}

# Instances of one master, sorted by name
proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            dict set found [$inst getName] $inst
        }
    }
    return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Ports whose names match any of the patterns, each bus in bit order
proc ports_matching {patterns} {
    set found {}
    foreach pattern $patterns {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
            }
        }
        foreach name [lsort -dictionary $names] {
            if {$name ni $found} {
                lappend found $name
            }
        }
    }
    return $found
}

# Puts the named ports on the north edge in the given order, one every
# pitch microns from x_start, on the nearest free track of the layer.
proc place_pins_north {names layer x_start pitch} {
    lassign [die_box] die_llx die_lly die_urx die_ury
    set x $x_start
    foreach name $names {
        if {$x > $die_urx} {
            error "pin $name falls off the north edge at x = $x"
        }
        place_pin -pin_name $name -layer $layer -location [list $x $die_ury] -force_to_die_boundary
        set x [expr {$x + $pitch}]
    }
}
