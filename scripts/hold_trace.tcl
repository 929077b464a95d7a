# Hold path and its clock nets, on one routed layout at one corner
#
# Reads a routed database with its extracted wires and the functional
# constraints, and writes for each TRACE_PAIRS pair (startpoint and
# endpoint) the hold path with both clock paths expanded, and for each net
# of those clock paths its driver, its loads, its pin and wire capacitance
# and its routed length. Run once on each layout, with the same pairs, so
# that the two reports can be set side by side.
#
# TRACE_DB, TRACE_LIBS, TRACE_SDC, TRACE_RULES, TRACE_CORNER, TRACE_OUT:
# database, Liberty files, constraints, extraction rules, corner name and
# report file. TRACE_WORST: how many of the worst hold endpoints to list.
# TRACE_PAIRS: a file of startpoint and endpoint pin names, one pair a
# line, and comment lines that start with #. Where it does not exist, the TRACE_COUNT worst hold paths of this
# layout are written to it and traced, so that a second run on the other
# layout traces the same pairs.

foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
}
read_db $::env(TRACE_DB)
extract_parasitics -ext_model_file $::env(TRACE_RULES)
set spef [file rootname $::env(TRACE_OUT)].spef
write_spef $spef
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set out [open $::env(TRACE_OUT) w]
puts $out "layout [file tail $::env(TRACE_DB)], corner $::env(TRACE_CORNER), extracted"
puts $out [format "worst hold slack %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out

# The worst hold endpoints, one path each
report_checks -path_delay min -group_path_count $::env(TRACE_WORST) -endpoint_path_count 1 \
    -format end -digits 1 >> $::env(TRACE_OUT)

# Length of a routed net in um, from its wire's segments
proc routed_length {net} {
    set wire [$net getWire]
    if {$wire == "NULL"} {
        return 0.0
    }
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double([$wire getLength]) / $units}]
}

if {![file exists $::env(TRACE_PAIRS)]} {
    set pairs [open $::env(TRACE_PAIRS) w]
    foreach path_end [find_timing_paths -path_delay min -group_path_count $::env(TRACE_COUNT) -endpoint_path_count 1] {
        puts $pairs "[get_full_name [get_property $path_end startpoint]] [get_full_name [get_property $path_end endpoint]]"
    }
    close $pairs
}
set pairs [open $::env(TRACE_PAIRS)]
set pair_list {}
foreach line [split [read $pairs] "\n"] {
    if {[string match "#*" [string trim $line]]} {
        continue
    } elseif {[llength $line] == 2} {
        lappend pair_list $line
    } elseif {[string trim $line] ne ""} {
        error "hold_trace: unread line in $::env(TRACE_PAIRS): $line"
    }
}
close $pairs
if {[llength $pair_list] == 0} {
    error "hold_trace: no pair to trace in $::env(TRACE_PAIRS)"
}

set seen {}
foreach pair $pair_list {
    lassign $pair from to
    set out [open $::env(TRACE_OUT) a]
    puts $out "\n=== hold path $from -> $to"
    close $out
    report_checks -path_delay min -from [get_pins $from] -to [get_pins $to] -format full_clock_expanded \
        -fields {slew cap fanout net} -digits 1 >> $::env(TRACE_OUT)

    # The clock nets that reach both registers: from each register's clock
    # pin back to the clock port, driver by driver
    foreach register_pin [list $from $to] {
        set instance [get_property [get_pins $register_pin] instance]
        set clock_pin ""
        foreach pin [get_pins -of_objects $instance] {
            if {[get_property $pin is_register_clock]} {
                set clock_pin $pin
            }
        }
        if {$clock_pin eq ""} {
            error "hold_trace: [get_full_name $instance] has no clock pin"
        }
        set pin $clock_pin
        while {1} {
            set net [get_nets -of_objects $pin]
            if {$net eq ""} {
                break
            }
            set net_name [get_full_name $net]
            if {$net_name ni $seen} {
                lappend seen $net_name
                set db_net [$block findNet $net_name]
                set out [open $::env(TRACE_OUT) a]
                puts $out [format "\n--- clock net %s: routed length %.1f um, %d loads" $net_name \
                    [routed_length $db_net] [expr {[$db_net getITermCount] - 1}]]
                close $out
                report_net -digits 2 $net >> $::env(TRACE_OUT)
            }
            set driver ""
            foreach net_pin [get_pins -of_objects $net] {
                if {[get_property $net_pin direction] eq "output"} {
                    set driver $net_pin
                }
            }
            if {$driver eq ""} {
                break
            }
            set driver_instance [get_property $driver instance]
            # A clock gate is followed through its clock input
            set next ""
            foreach input [get_pins -of_objects $driver_instance] {
                if {[get_property $input direction] eq "input"
                    && ($next eq "" || [get_property $input lib_pin_name] eq "CLK")} {
                    set next $input
                }
            }
            if {$next eq ""} {
                break
            }
            set pin $next
        }
    }
}
