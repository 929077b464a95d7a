# Sixteen scan chains, stitched by location after a first global placement.
# Chain i runs from scan_in[i] through a share of the top's flip-flops and
# chain i mod 2 of slice i / 2 to scan_out[i]. Every top flip-flop inverts,
# because the chain runs from QN to SI.

source $::env(FLOW_LIB_DIR)/floorplan.tcl
source $::env(FLOW_LIB_DIR)/scan.tcl

global_placement -density $::env(PLACE_DENSITY) -skip_io

set block [ord::get_db_block]
set unit [dbu_per_micron]
set chains 16

# Slices by column, west to east, and in each column from north to south
set slices [instances_of fpk_slice]
if {[llength $slices] * 2 != $chains} {
    error "[llength $slices] slices for $chains chains"
}
set columns [dict create]
foreach inst $slices {
    lassign [$inst getLocation] x y
    dict lappend columns $x [list $y [$inst getName]]
}
set column_slices {}
foreach x [lsort -integer [dict keys $columns]] {
    lappend column_slices [lmap item [lsort -integer -decreasing -index 0 [dict get $columns $x]] {lindex $item 1}]
}

# Chains of each slice, in the order of its column list
proc slice_chains {slice_name} {
    if {![regexp {u_slice(\d+)$} $slice_name -> index]} {
        error "cannot tell the chains of $slice_name"
    }
    return [list [expr {2 * $index}] [expr {2 * $index + 1}]]
}

# The top's scan flip-flops, west to east
set flops {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst]} {
        if {[$inst getPlacementStatus] eq "NONE"} {
            error "scan flip-flop [$inst getName] is not placed"
        }
        lappend flops [list {*}[inst_centre $inst] $inst]
    }
}
set total [llength $flops]
set flops [lsort -integer -index 0 $flops]

# Equal shares, in the order in which the chains are met: column by
# column from the west, and in each column from north to south. Each
# column takes a vertical strip of the top's flip-flops, which is cut from
# north to south among its chains.
set walk {}
foreach column $column_slices {
    foreach slice_name $column {
        lappend walk {*}[slice_chains $slice_name]
    }
}
set sizes {}
for {set k 0} {$k < $chains} {incr k} {
    lappend sizes [expr {($k + 1) * $total / $chains - $k * $total / $chains}]
}

set assigned [dict create]
set taken 0
set k 0
foreach column $column_slices {
    set column_chains [lrange $walk $k [expr {$k + 2 * [llength $column] - 1}]]
    set column_sizes [lrange $sizes $k [expr {$k + 2 * [llength $column] - 1}]]
    set count [tcl::mathop::+ {*}$column_sizes]
    set strip [lsort -integer -decreasing -index 1 [lrange $flops $taken [expr {$taken + $count - 1}]]]
    set first 0
    foreach chain $column_chains size $column_sizes {
        dict set assigned $chain [lmap item [lrange $strip $first [expr {$first + $size - 1}]] {lindex $item 2}]
        incr first $size
    }
    incr taken $count
    incr k [llength $column_chains]
}

# Wiring
# A chain's top flip-flops are split into a head before the slice and a
# tail after it, alternately from west to east, so that both port ends of
# the chain are top flip-flops near the west end of the chain's band. The
# slice's own scan ports sit behind long wires inside the slice, and would
# leave the 60% port budget of scan_in and scan_out no room for the run to
# the west edge. The head runs west to east and the tail back east to west.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
for {set chain 0} {$chain < $chains} {incr chain} {
    set slice_name "u_slice[expr {$chain / 2}]"
    set slice_chain [expr {$chain % 2}]
    set slice [$block findInst $slice_name]
    if {$slice eq "NULL"} {
        error "no slice $slice_name for chain $chain"
    }
    set slice_in [$slice findITerm "scan_in\[$slice_chain\]"]
    set slice_out [$slice findITerm "scan_out\[$slice_chain\]"]
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set out_net [$slice_out getNet]
    if {$out_net eq "NULL" || $out_port ni [$out_net getBTerms]} {
        error "$slice_name scan_out\[$slice_chain\] does not drive scan_out\[$chain\]"
    }

    set flops {}
    foreach inst [dict get $assigned $chain] {
        lappend flops [list [lindex [inst_centre $inst] 0] $inst]
    }
    set head {}
    set tail {}
    foreach {first second} [lmap item [lsort -integer -index 0 $flops] {lindex $item 1}] {
        lappend head $first
        if {$second ne ""} {
            lappend tail $second
        }
    }
    set tail [lreverse $tail]

    # scan_in, head, slice
    set previous [port_net "scan_in\[$chain\]"]
    foreach inst $head {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    $slice_in disconnect
    $slice_in connect $previous

    # slice, tail, scan_out
    $slice_out disconnect
    $out_port disconnect
    if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
        odb::dbNet_destroy $out_net
    }
    set previous [odb::dbNet_create $block "scan_link_$chain"]
    $slice_out connect $previous
    foreach inst $tail {
        [$inst findITerm SI] connect $previous
        set previous [pin_net $inst QN]
    }
    $out_port connect $previous

    puts $report "chain $chain: scan_in\[$chain\], [llength $head] top flip-flops,\
        $slice_name chain $slice_chain, [llength $tail] top flip-flops, scan_out\[$chain\]"
    foreach inst $head {
        puts $report "  [$inst getName]"
    }
    puts $report "  $slice_name chain $slice_chain"
    foreach inst $tail {
        puts $report "  [$inst getName]"
    }
    puts "scan: chain $chain holds [llength $head] top flip-flops, $slice_name chain $slice_chain, [llength $tail] top flip-flops"
}
close $report
