# ECO step 3, in a scratch session read from DEF: the touched nets are
# routed while every other net is held as special wiring, which the router
# neither moves nor rips up. Only the touched nets' wiring is taken back.

source $::env(FLOW_LIB_DIR)/eco.tcl

foreach lef [eco_setting ECO_LEFS] {
    read_lef $lef
}
read_def [eco_setting ECO_IN_DEF]
set block [ord::get_db_block]

set touched [dict create]
foreach name [split [string trim [read [open [eco_setting ECO_NETS]]]] "\n"] {
    dict set touched $name 1
}

# Held nets
# Each wire shape becomes a special box on its layer, and each via a
# special via at the same place.
set shape [odb::dbShape]
set iterator [odb::dbWireShapeItr]
set held 0
set boxes 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $touched [$net getName]]} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            set box [$shape getBox]
            odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        }
        incr boxes
    }
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $boxes shapes"

foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco: no net $name in the scratch session"
    }
    if {[$net getWire] ne "NULL"} {
        error "eco: touched net $name still has wires"
    }
}

# Routing, with the layers and adjustments of the release 1.0 route
set_global_routing_layer_adjustment [eco_setting MIN_ROUTING_LAYER]-[eco_setting MAX_ROUTING_LAYER] 0.25
set_routing_layers -clock [eco_setting MIN_CLK_ROUTING_LAYER]-[eco_setting MAX_ROUTING_LAYER]
set_routing_layers -signal [eco_setting MIN_ROUTING_LAYER]-[eco_setting MAX_ROUTING_LAYER]
global_route -verbose
detailed_route -output_drc [eco_setting ECO_OUT_DIR]/route_drc.rpt -droute_end_iter 64 -verbose 1

set unrouted {}
foreach name [dict keys $touched] {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted]} {
    error "eco: [llength $unrouted] touched nets without wires: [lrange $unrouted 0 9]"
}
write_def [eco_setting ECO_OUT_DEF]
