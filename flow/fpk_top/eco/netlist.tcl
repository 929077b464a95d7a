# ECO step 1: the changed registers' cones of the new netlist, copied into
# the routed release 1.0 top, and the dead gates of the old cones removed

source $::env(FLOW_LIB_DIR)/eco.tcl

read_db [eco_setting ECO_START_DB]
set db [ord::get_db]
set block [ord::get_db_block]
eco_index_registers
source [eco_setting ECO_PATCH_TCL]
set ::eco_removed {}

# Start D inputs
# Where the new netlist keeps a changed register's D input of the start
# layout as a net of its own, that net of the start layout stays with its
# logic and becomes an input of the new cone.
set nets [dict create]
set anchor_nets {}
dict for {net anchor} $::eco_anchors {
    lassign $anchor kind base
    if {$kind eq "start_d_of"} {
        set inst [eco_find_register $base]
        if {$inst eq "NULL"} {
            error "eco: no register $base in the start layout"
        }
        set target [eco_output_net $inst D]
        dict set nets $net $target
        dict set ::eco_protected [$target getName] 1
        lappend anchor_nets [$target getName]
    }
}

# Old cones
# The changed registers leave their D nets, and every gate that then drives
# nothing goes. Their sites are filled again, so that the placement of the
# new cells judges them like every other free site.
set old_nets {}
foreach register $::eco_changed {
    lassign $register name base master pins
    set inst [eco_find_register $base]
    if {$inst eq "NULL"} {
        continue
    }
    set d_pin [$inst findITerm D]
    set old [$d_pin getNet]
    if {$old ne "NULL"} {
        $d_pin disconnect
        lappend old_nets $old
    }
}
foreach net $old_nets {
    eco_sweep $net
}
filler_placement [eco_setting ECO_FILL_CELLS]

# New registers
# A register that the start database lacks is made as the scan twin of its
# synthesized cell. Its clock and scan pins are joined after placement.
source $::env(FLOW_LIB_DIR)/scan.tcl
set new_registers {}
foreach register $::eco_changed {
    lassign $register name base master pins
    if {[eco_find_register $base] ne "NULL"} {
        continue
    }
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "eco: no scan twin for $master of $name"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict set ::eco_registers $base $inst
    lappend new_registers $inst
    puts "eco: new register $name ($twin)"
}

# Anchors
# Each net at the edge of a cone stands for a net of the start database.
dict for {net anchor} $::eco_anchors {
    lassign $anchor kind base pin
    if {$kind eq "start_d_of"} {
        continue
    }
    if {$kind eq "register" && [eco_find_register $base] in $new_registers} {
        set target [odb::dbNet_create $block "eco$net"]
        [[eco_find_register $base] findITerm $pin] connect $target
    } else {
        set target [eco_anchor_net {*}$anchor]
        lappend anchor_nets [$target getName]
    }
    dict set nets $net $target
}

# Cone cells and their nets
set added {}
foreach cell $::eco_cells {
    lassign $cell name master pins
    set master_object [$db findMaster $master]
    if {$master_object eq "NULL"} {
        error "eco: no master $master"
    }
    set inst [odb::dbInst_create $block $master_object "eco$name"]
    foreach {pin net} $pins {
        if {![dict exists $nets $net]} {
            dict set nets $net [odb::dbNet_create $block "eco$net"]
        }
        [$inst findITerm $pin] connect [dict get $nets $net]
    }
    lappend added "[$inst getName] $master"
}

# Changed registers take the new cone on D
foreach register $::eco_changed {
    lassign $register name base master pins
    set inst [eco_find_register $base]
    set d_net [dict get $pins D]
    if {![dict exists $nets $d_net]} {
        error "eco: the cone of $name does not reach its D net $d_net"
    }
    [$inst findITerm D] connect [dict get $nets $d_net]
    if {[[$inst findITerm QN] getNet] eq "NULL"} {
        error "eco: $name has no output net"
    }
}

# The nets that the ECO touches: every net of a new cell, and the anchors
set touched {}
foreach inst [$block getInsts] {
    if {[string match "eco_*" [$inst getName]] || $inst in $new_registers} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                lappend touched [$net getName]
            }
        }
    }
}
foreach register $::eco_changed {
    set inst [eco_find_register [lindex $register 1]]
    lappend touched [[[$inst findITerm D] getNet] getName]
}
set touched [lsort -unique $touched]

set out [eco_setting ECO_OUT_DIR]
eco_write_list $out/cells_added.txt [concat $added [lmap inst $new_registers {list [$inst getName] [[$inst getMaster] getName]}]]
eco_write_list $out/cells_removed.txt $::eco_removed
eco_write_list $out/nets_touched.txt $touched
eco_write_list $out/new_registers.txt [lmap inst $new_registers {$inst getName}]
puts "eco: [llength $added] cells and [llength $new_registers] registers added,\
    [llength $::eco_removed] cells removed, [llength $touched] nets touched"

write_db [eco_setting ECO_OUT_DB]
