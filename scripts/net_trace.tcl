# Load of named nets of the routed top, in the flat session or on the slice
# views: each net's pins, the parasitics read for it, its capacitance, and
# the worst setup path through its driver

set out $::env(TRACE_OUT)
file mkdir $out

foreach lib $::env(TRACE_LIBS) {
    read_liberty $lib
}

# The flat session as scripts/flat_timing.tcl builds it, the other as the
# top's routed timing does, on the SPEF that the routed timing wrote
if {$::env(TRACE_SESSION) eq "flat"} {
    read_verilog $::env(TRACE_TOP_NETLIST)
    read_verilog $::env(TRACE_SLICE_NETLIST)
    link_design fpk_top
    read_spef $::env(TRACE_TOP_SPEF)
    foreach slice [get_cells -filter "ref_name == fpk_slice"] {
        read_spef -path [get_full_name $slice] $::env(TRACE_SLICE_SPEF)
    }
} else {
    read_db $::env(TRACE_DB)
    read_spef $::env(TRACE_TOP_SPEF)
}

# The flat session's port budgets count from the registers that the
# timing on the slice views chose
if {[info exists ::env(TRACE_REFERENCES)]} {
    set ::flat_port_reference [dict create]
    set source [open $::env(TRACE_REFERENCES)]
    foreach line [split [string trim [read $source]] "\n"] {
        dict set ::flat_port_reference {*}$line
    }
    close $source
}

set ::clock_tree_built 1
read_sdc $::env(TRACE_SDC)
set_propagated_clock [all_clocks]

set report [open $out/$::env(TRACE_SESSION).txt w]
puts $report "session $::env(TRACE_SESSION), corner $::env(TRACE_CORNER), top SPEF [file tail $::env(TRACE_TOP_SPEF)]"
foreach pin_name $::env(TRACE_PINS) {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    puts $report "\n== net [get_full_name $net], driven by $pin_name"

    # Pins with their capacitance, and the wire's as read from the SPEF
    with_output_to_variable text {report_net -digits 2 $net}
    puts $report $text
    with_output_to_variable text {report_parasitic_annotation -report_unannotated}
    foreach line [split $text "\n"] {
        if {[string match "*[get_full_name $net]*" $line] || [string match "Found*" $line]} {
            puts $report "annotation: $line"
        }
    }
    with_output_to_variable text {report_checks -through $pin -path_delay max -fields {cap slew fanout} -digits 1}
    puts $report $text
}
close $report
