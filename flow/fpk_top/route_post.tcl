# After global routing: the balance of rst_n to qin_ready

# Setup at the slow corner and hold at the fast one leave this port-to-port
# path a window of about 10 ps, less than the delay of one buffer, because
# both ends count from one reference register whose latency takes the late
# derate at one end and the early one at the other. The later repairs left
# it up to 11 ps out on either side in earlier layouts. Its two hold
# buffers (clock_post.tcl) are sized here, after the last repair, for the
# most even split after extraction. Hold read within 2 ps of the extracted
# figure here, and setup 8 to 10 ps worse, which the split allows for.
proc rst_n_slacks {} {
    set setup [get_property [find_timing_paths -from [get_ports rst_n] -to [get_ports qin_ready] -path_delay max] slack]
    set hold [get_property [find_timing_paths -from [get_ports rst_n] -to [get_ports qin_ready] -path_delay min] slack]
    return [list $setup $hold]
}

set hold_buffers [get_cells qin_ready_hold_buffer*]
if {[llength $hold_buffers] != 2} {
    error "expected two hold buffers on qin_ready, found [llength $hold_buffers]"
}
lassign [lmap cell $hold_buffers {get_full_name $cell}] first second
unset_dont_touch $hold_buffers

lassign [rst_n_slacks] setup hold
puts [format "route: rst_n to qin_ready, setup %.1f ps, hold %.1f ps as repaired" $setup $hold]
set sizes {BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx5_ASAP7_75t_R}
set setup_allowance 9.0
set best {}
foreach first_size $sizes {
    replace_cell $first $first_size
    foreach second_size $sizes {
        replace_cell $second $second_size
        lassign [rst_n_slacks] setup hold
        set score [expr {min($setup + $setup_allowance, $hold)}]
        if {$best eq "" || $score > [lindex $best 0]} {
            set best [list $score $first_size $second_size $setup $hold]
        }
    }
}
lassign $best score first_size second_size setup hold
replace_cell $first $first_size
replace_cell $second $second_size
set_dont_touch $hold_buffers
puts [format "route: rst_n to qin_ready through %s and %s, setup %.1f ps, hold %.1f ps" \
    $first_size $second_size $setup $hold]

global_route -start_incremental
detailed_placement
global_route -end_incremental
