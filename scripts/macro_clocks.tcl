# Clock arrival and transition at each register-file clock pin, with the
# claim loop and the hold of the register files' inputs, at one corner

proc setting {name} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        error "missing setting $name"
    }
    return $::env($name)
}

proc input {name} {
    foreach file [setting $name] {
        if {![file isfile $file] || [file size $file] == 0} {
            error "missing input $file ($name)"
        }
    }
    return $::env($name)
}

set out [setting MACRO_OUT]
set corner [setting MACRO_CORNER]
set master_name [setting MACRO_MASTER]
file mkdir [file dirname $out]
file delete -force $out

foreach lib [input MACRO_LIBS] {
    read_liberty $lib
}
read_db [input MACRO_DB]

# A routed layout is timed on the parasitics that its routed timing
# extracted. A layout before routing is estimated as the clock step
# estimates it, with clock wires on M5.
if {[info exists ::env(MACRO_SPEF)] && $::env(MACRO_SPEF) ne ""} {
    read_spef [input MACRO_SPEF]
} else {
    source [input MACRO_RC]
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}

set ::clock_tree_built 1
read_sdc [input MACRO_SDC]
set_propagated_clock [all_clocks]

# Register-file pins
set clock_pins {}
set data_pins {}
set read_data_pins {}
foreach cell [get_cells -hierarchical -filter "ref_name == $master_name"] {
    foreach pin [get_pins -of_objects $cell] {
        set direction [get_property $pin direction]
        if {[get_property $pin is_clock]} {
            lappend clock_pins $pin
        } elseif {$direction eq "input"} {
            lappend data_pins $pin
        } elseif {[string match */rdata_out* [get_full_name $pin]]} {
            lappend read_data_pins $pin
        }
    }
}
if {[llength $clock_pins] != 8} {
    error "expected eight clock pins of $master_name, found [llength $clock_pins]"
}

# Arrival of the rising edge, early and late, and the rising transition.
# The arrival taken is midway between the two, as sign-off takes insertion
# delay.
proc rise_arrival {pin} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising edge of clk arrives at [get_full_name $pin]"
    }
    return [list $early $late]
}

# Driver of the net on a pin, with its cell
proc pin_driver {pin} {
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        return "[get_full_name $driver] [get_property [get_property $driver instance] ref_name]"
    }
    return "port -"
}

# Worst slack of the paths through or to some pins, in ps
proc worst_slack {delay option pins} {
    set paths [find_timing_paths -path_delay $delay $option $pins -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} {
        error "no $delay path $option the register files"
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] \
                [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

set table [open $out.new w]
puts $table "corner,kind,name,early_ps,late_ps,arrival_ps,transition_ps,slack_ps,driver,cell"
foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $clock_pins] {
    lassign [rise_arrival $pin] early late
    set transition [get_property $pin slew_max_rise]
    set arrival [expr {($early + $late) / 2.0}]
    lassign [pin_driver $pin] driver cell
    puts $table [format "%s,clock,%s,%.1f,%.1f,%.1f,%.1f,,%s,%s" $corner [get_full_name $pin] $early $late \
        $arrival $transition $driver $cell]
}

# The claim loop starts at rclk and runs through the read data into stage B.
# The write and read ports' inputs need 50 ps of hold at every corner.
lassign [worst_slack max -through $read_data_pins] slack start end
puts $table [format "%s,claim_loop_setup,%s,,,,,%.1f,%s," $corner $end $slack $start]
lassign [worst_slack min -to $data_pins] slack start end
puts $table [format "%s,macro_input_hold,%s,,,,,%.1f,%s," $corner $end $slack $start]
lassign [worst_slack max -to $data_pins] slack start end
puts $table [format "%s,macro_input_setup,%s,,,,,%.1f,%s," $corner $end $slack $start]
close $table
file rename $out.new $out
puts "macro clocks: [llength $clock_pins] clock pins at the $corner corner in $out"
