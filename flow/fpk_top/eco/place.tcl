# ECO step 2: the new cells in free sites near their loads, with every start
# cell locked, and the new flip-flop on a clock leaf and in a scan chain

source $::env(FLOW_LIB_DIR)/eco.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

read_db [eco_setting ECO_IN_DB]
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set out [eco_setting ECO_OUT_DIR]

# start places, to hold the placement to them at the end
set start_places [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
        dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
    }
}

set new_insts {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        lappend new_insts $inst
    }
}
if {[llength $new_insts] == 0} {
    error "eco: no new cell to place"
}

# Places to aim at
# Each new cell aims at the mean of the pins that share its nets, counting
# the aims of other new cells, so that a cone settles between its fixed
# ends as a compact group. The aims are found by repeated averaging, and
# nets of more than 16 pins (resets, enables) are left out of it.
set placed [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "NONE" && ![[$inst getMaster] isBlock]} {
        dict set placed $inst [eco_centre $inst]
    }
}

set is_new [dict create]
foreach inst $new_insts {
    dict set is_new $inst 1
}
set neighbours [dict create]
foreach inst $new_insts {
    set items {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
            continue
        }
        set pins [concat [$net getITerms] [$net getBTerms]]
        if {[llength $pins] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && ([dict exists $placed $owner] || [dict exists $is_new $owner])} {
                lappend items $owner
            }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            lappend items [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    dict set neighbours $inst $items
}

set start_x 0
set start_y 0
foreach point [dict values $placed] {
    incr start_x [lindex $point 0]
    incr start_y [lindex $point 1]
}
set aims [dict create]
foreach inst $new_insts {
    set fixed [lmap item [dict get $neighbours $inst] {
        expr {[dict exists $placed $item] ? [dict get $placed $item] : [llength $item] == 2 ? $item : [continue]}
    }]
    if {[llength $fixed]} {
        dict set aims $inst [list [tcl::mathop::+ {*}[lmap p $fixed {lindex $p 0}]] [tcl::mathop::+ {*}[lmap p $fixed {lindex $p 1}]]]
        dict set aims $inst [list [expr {[lindex [dict get $aims $inst] 0] / [llength $fixed]}] [expr {[lindex [dict get $aims $inst] 1] / [llength $fixed]}]]
    }
}
for {set round 0} {$round < 40} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach item [dict get $neighbours $inst] {
            if {[dict exists $placed $item]} {
                lassign [dict get $placed $item] x y
            } elseif {[dict exists $aims $item]} {
                lassign [dict get $aims $item] x y
            } elseif {[llength $item] == 2} {
                lassign $item x y
            } else {
                continue
            }
            lappend xs $x
            lappend ys $y
        }
        if {[llength $xs]} {
            dict set aims $inst [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
                [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
        }
    }
}
set left [lmap inst $new_insts {expr {[dict exists $aims $inst] ? [continue] : $inst}}]
if {[llength $left]} {
    error "eco: no place to aim at for [lmap inst $left {$inst getName}]"
}
dict for {inst aim} $aims {
    dict set placed $inst $aim
}

# Room
# Fillers within a few microns of each aim give their sites to the new
# cells, but only where no wire of another net runs on M1, V1 or M2 above
# them. Those nets stay as they are routed, and a new cell under one of
# their wires can lose the access to its pins. The rest of the start layout
# stays locked while the new cells are legalized.
set low_layers {M1 V1 M2}
set covered [dict create]
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                set layer [$box getTechLayer]
                if {$layer ne "NULL" && [$layer getName] in $low_layers} {
                    dict lappend covered [$layer getName] [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                        [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                }
            }
        } elseif {[[$shape getTechLayer] getName] in $low_layers} {
            set box [$shape getBox]
            dict lappend covered [[$shape getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
}

# wires by row, for the look-up
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]
set wires_by_row [dict create]
foreach layer [dict keys $covered] {
    foreach box [dict get $covered $layer] {
        lassign $box x0 y0 x1 y1
        for {set row [expr {$y0 / $row_height}]} {$row <= $y1 / $row_height} {incr row} {
            dict lappend wires_by_row $row [list $x0 $y0 $x1 $y1]
        }
    }
}

# A wire closer to a site than two M1 pitches counts as over it, because a
# new cell's pin there would break the spacing to the held wire.
set clearance [expr {round(0.072 * $unit)}]

proc under_wire {inst} {
    upvar wires_by_row wires_by_row row_height row_height clearance clearance
    set box [$inst getBBox]
    set row [expr {([$box yMin] + [$box yMax]) / 2 / $row_height}]
    if {![dict exists $wires_by_row $row]} {
        return 0
    }
    set x_min [expr {[$box xMin] - $clearance}]
    set x_max [expr {[$box xMax] + $clearance}]
    foreach wire [dict get $wires_by_row $row] {
        lassign $wire x0 y0 x1 y1
        if {$x0 < $x_max && $x1 > $x_min && $y0 < [$box yMax] && $y1 > [$box yMin]} {
            return 1
        }
    }
    return 0
}

set reach [expr {20 * $unit}]
set fillers_removed {}
set fillers_kept 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
        continue
    }
    lassign [eco_centre $inst] x y
    foreach new $new_insts {
        lassign [dict get $placed $new] aim_x aim_y
        if {abs($x - $aim_x) < $reach && abs($y - $aim_y) < $reach} {
            if {[under_wire $inst]} {
                incr fillers_kept
            } else {
                lappend fillers_removed [$inst getName]
                odb::dbInst_destroy $inst
            }
            break
        }
    }
}
puts "eco: $fillers_kept fillers near the aims stay under wires of other nets"

set locked {}
foreach inst [$block getInsts] {
    if {$inst ni $new_insts && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
foreach inst $new_insts {
    lassign [dict get $placed $inst] x y
    set master [$inst getMaster]
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

set moves {}
foreach inst $new_insts {
    lassign [dict get $placed $inst] aim_x aim_y
    lassign [eco_centre $inst] x y
    lappend moves [expr {(abs($x - $aim_x) + abs($y - $aim_y)) / double($unit)}]
}
puts [format "eco: %d new cells placed, at most %.1f um from their aims, %d fillers removed" \
    [llength $new_insts] [tcl::mathfunc::max {*}$moves] [llength $fillers_removed]]

# Clock and scan of the new flip-flops
# Each takes the clock net of the nearest flip-flop that is clocked from the
# clk port without a clock gate, so it sits on an existing leaf of the tree.
# It joins one of the chains that are shorter than the longest, after the
# flip-flop of those chains nearest to it, and takes that link's scan enable.
set clock_net [[$block findBTerm clk] getNet]
set chains [eco_setting ECO_SCAN_CHAINS]
set touched {}
set new_registers [lmap name [split [string trim [read [open [eco_setting ECO_NEW_REGISTERS]]]] "\n"] {$block findInst $name}]

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Top flip-flops of a chain, each with the flip-flop after it
proc chain_links {chain} {
    set block [ord::get_db_block]
    set links {}
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set next_pin ""
    while {1} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq "NULL"} {
            error "eco: chain $chain has an undriven link [$net getName]"
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isBlock]} {
            break
        }
        if {[is_scan_flop $inst]} {
            lappend links [list $inst $next_pin]
            set next_pin [$inst findITerm SI]
            set net [$next_pin getNet]
        } else {
            set net [[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? $iterm : [continue]}}] 0] getNet]
        }
    }
    return $links
}

set chain_report {}
foreach register $new_registers {
    set here [eco_centre $register]

    set best ""
    foreach inst [$block getInsts] {
        if {$inst eq $register || ![is_scan_flop $inst] || [$inst findITerm CLK] eq "NULL"} {
            continue
        }
        set clock [[$inst findITerm CLK] getNet]
        if {$clock eq "NULL"} {
            continue
        }
        set d [distance [eco_centre $inst] $here]
        if {$best eq "" || $d < [lindex $best 0]} {
            if {[lsearch -glob [eco_clock_path $inst $clock_net] "ICG*"] < 0} {
                set best [list $d $inst]
            }
        }
    }
    set neighbour [lindex $best 1]
    set leaf [[$neighbour findITerm CLK] getNet]
    [$register findITerm CLK] connect $leaf
    lappend touched [$leaf getName]
    puts "eco: [$register getName] on clock net [$leaf getName] of [$neighbour getName]"

    set best ""
    foreach chain $chains {
        set links [chain_links $chain]
        foreach link $links {
            lassign $link inst next_pin
            if {$next_pin eq ""} {
                continue
            }
            set d [distance [eco_centre $inst] $here]
            if {$best eq "" || $d < [lindex $best 0]} {
                set best [list $d $chain $inst $next_pin [llength $links]]
            }
        }
    }
    lassign $best d chain previous next_pin top_count
    set link_net [$next_pin getNet]
    set enable [[$previous findITerm SE] getNet]
    $next_pin disconnect
    [$register findITerm SI] connect $link_net
    $next_pin connect [[$register findITerm QN] getNet]
    [$register findITerm SE] connect $enable
    lappend touched [$link_net getName] [$enable getName] [[[$register findITerm QN] getNet] getName]
    set after [[$next_pin getInst] getName]
    lappend chain_report "chain $chain: [$register getName] between [$previous getName] and $after,\
        [expr {$top_count + 1}] top flip-flops"
    puts "eco: [lindex $chain_report end]"
}
eco_write_list $out/scan.txt $chain_report

# Sizes of the new cells
# The cones come from synthesis sized for its own wire estimate. They are
# sized again on the placed wires, at the slow corner, with every start cell
# and net under dont_touch so that only new cells change.
define_corners slow fast
foreach lib [eco_setting ECO_SLOW_LIBS] {
    read_liberty -corner slow $lib
}
foreach lib [eco_setting ECO_FAST_LIBS] {
    read_liberty -corner fast $lib
}
read_sdc [eco_setting ECO_SDC]
source [eco_setting ECO_RC]
set_propagated_clock [all_clocks]

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}
# Sizing can still push a neighbour aside to make room, so every start cell
# is locked in place as well.
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        $inst setDoNotTouch 1
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
}
set new_nets [dict create]
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$iterm isOutputSignal]} {
            dict set new_nets [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]]} {
        $net setDoNotTouch 1
    }
}
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
estimate_parasitics -placement
repair_timing -setup -sequence size -skip_cell_moves -setup_margin [eco_setting ECO_SETUP_MARGIN] -verbose
repair_timing -hold -skip_cell_moves -hold_margin [eco_setting ECO_HOLD_MARGIN] -verbose

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# new hold buffers are legalized like the cells of the cones
set hold_buffers {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend hold_buffers $inst
    }
}
set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && $inst ni $hold_buffers && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "eco: [llength $hold_buffers] hold buffers"
foreach inst $hold_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend touched [$net getName]
        }
    }
}
eco_write_list $out/hold_buffers.txt [lmap inst $hold_buffers {list [$inst getName] [[$inst getMaster] getName]}]

# No start cell may have moved, changed its size or gone, but for the
# removed gates and fillers
set moved {}
dict for {name place} $start_places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco: start cell $name is gone"
    }
    if {[list {*}[$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]] ne $place} {
        lappend moved $name
    }
}
if {[llength $moved]} {
    error "eco: [llength $moved] start cells moved or changed: [lrange $moved 0 9]"
}

# The touched nets lose their wires, to be routed again
set touched_file [eco_setting ECO_NETS]
set touched [lsort -unique [concat [split [string trim [read [open $touched_file]]] "\n"] $touched]]
eco_write_list $touched_file $touched
foreach name $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
eco_write_list $out/fillers_removed.txt $fillers_removed

# supply pins of the new cells
global_connect

write_db [eco_setting ECO_OUT_DB]
write_def [eco_setting ECO_OUT_DEF]
