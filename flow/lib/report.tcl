# Timing of a saved layout at the slow corner, with estimated wires

set out $::env(REPORT_OUT)
file mkdir $out

foreach lib $::env(REPORT_LIBS) {
    read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source $::env(REPORT_RC)
estimate_parasitics -placement

# Constraints as read
check_setup -verbose > $out/check_setup.rpt
report_clock_properties > $out/clocks.rpt

# Slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt

# Worst paths, one for each endpoint: start, end, logic levels and delays
proc path_summary {path_end} {
    set points [get_property $path_end points]
    set levels 0
    foreach point [lrange $points 1 end] {
        set pin [get_property $point pin]
        if {[$pin is_driver] && ![$pin is_top_level_port]} {
            incr levels
        }
    }
    set arrival [get_property [lindex $points end] arrival]
    return [list [get_full_name [get_property $path_end startpoint]] \
                [get_full_name [get_property $path_end endpoint]] \
                $levels $arrival [get_property $path_end slack]]
}

set table [open $out/worst_paths.txt w]
puts $table [format "%8s %8s %6s  %-60s %s" slack arrival levels start end]
foreach path_end [find_timing_paths -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
    lassign [path_summary $path_end] start end levels arrival slack
    puts $table [format "%8.1f %8.1f %6d  %-60s %s" $slack $arrival $levels $start $end]
}
close $table

# Figures
# Utilization counts standard cells, taps and macros over the core.
set block [ord::get_db_block]
set unit [[ord::get_db_tech] getDbUnitsPerMicron]
set cells 0
set flops 0
set slvt 0
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isFiller]} {
        continue
    }
    set used [expr {$used + double([$master getWidth]) * [$master getHeight] / $unit / $unit}]
    if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
        continue
    }
    incr cells
    if {[regexp {^(SDF|DFF)} [$master getName]]} {
        incr flops
    }
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $unit / $unit}]

set summary [open $out/summary.txt w]
puts $summary [format "setup_wns_ps %.1f" [sta::time_sta_ui $setup_wns]]
puts $summary [format "setup_tns_ps %.1f" [sta::time_sta_ui $setup_tns]]
puts $summary [format "hold_wns_ps %.1f" [sta::time_sta_ui $hold_wns]]
puts $summary [format "hold_tns_ps %.1f" [sta::time_sta_ui $hold_tns]]
puts $summary "cells $cells"
puts $summary "flip_flops $flops"
puts $summary [format "slvt_pct %.2f" [expr {100.0 * $slvt / $cells}]]
puts $summary [format "core_area_um2 %.1f" $core_area]
puts $summary [format "utilization_pct %.1f" [expr {100.0 * $used / $core_area}]]
close $summary
report_design_area

if {[info exists ::env(REPORT_DEF)] && $::env(REPORT_DEF) ne ""} {
    write_def $::env(REPORT_DEF)
}

# Unconstrained endpoints, unclocked registers and loops stop the run
if {[file size $out/check_setup.rpt] > 0} {
    error "the constraints leave faults, listed in $out/check_setup.rpt"
}

# The report file is written last, so that make sees a finished run
set report [open $out/timing.rpt w]
puts $report "slow corner, [file tail $::env(REPORT_DB)], [file tail $::env(REPORT_SDC)]"
set source [open $out/summary.txt]
puts -nonewline $report [read $source]
close $source
close $report
