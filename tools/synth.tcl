# Synthesis of one level with gatesyn, driven by tools.mk through the environment

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "synth.tcl: $name is not set"
    }
    return $::env($name)
}

set top [setting SYNTH_TOP]
set out [setting SYNTH_OUT]
file mkdir $out

# Libraries, standard cells first because the first file sets the time unit
foreach lib [setting SYNTH_CELL_LIBS] {
    read_liberty $lib
}
foreach lib [setting SYNTH_MACRO_LIBS] {
    read_liberty $lib
}
foreach lef [setting SYNTH_LEFS] {
    read_lef $lef
}
set_dont_use [setting SYNTH_DONT_USE]
set_thread_count [setting SYNTH_THREADS]

# Registers stay as written so that the RTL check can pair them by name
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs [setting SYNTH_RESET]

read_rtl -top $top {*}[setting SYNTH_SOURCES]
read_sdc -read_dir [setting SYNTH_SDC_DIR] [setting SYNTH_SDC]

synthesize -stages $out/stages

write_netlist $out/$top.v
report_results > $out/results.rpt
report_cell_usage -flat > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_estimate -path_count 20 > $out/estimate.rpt

# Cell count, flip-flops and threshold shares
set counts [dict create]
set total 0
foreach cell [get_cells *] {
    dict incr counts [get_property $cell ref_name]
    incr total
}
set flops 0
set gates 0
set shares [dict create R 0 L 0 SL 0 other 0]
dict for {name count} $counts {
    if {[regexp {^(DFF|SDF)} $name]} {
        incr flops $count
    }
    if {[regexp {^ICG} $name]} {
        incr gates $count
    }
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavour]} {
        dict incr shares $flavour $count
    } else {
        dict incr shares other $count
    }
}
set slvt_pct [expr {$total ? 100.0 * [dict get $shares SL] / $total : 0.0}]

set summary [open $out/summary.txt w]
puts $summary "cells $total"
puts $summary "flip_flops $flops"
puts $summary "clock_gates $gates"
dict for {flavour count} $shares {
    puts $summary "vt_$flavour $count"
}
puts $summary [format "slvt_pct %.2f" $slvt_pct]
close $summary

# The specification caps SLVT at 28% of cells
set slvt_limit [setting SYNTH_SLVT_MAX_PCT]
if {$slvt_pct > $slvt_limit} {
    error [format "synth.tcl: SLVT is %.2f%% of %d cells, above %s%%" $slvt_pct $total $slvt_limit]
}
puts [format "synth.tcl: %d cells, %d flip-flops, %d clock gates, SLVT %.2f%%" $total $flops $gates $slvt_pct]
