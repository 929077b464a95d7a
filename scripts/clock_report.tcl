# Clock insertion delay and skew at the registers, at one corner

# Settings and input files, each of which must be given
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

set out [setting CLOCK_OUT]
set design [setting CLOCK_DESIGN]
set session [setting CLOCK_SESSION]
set corner [setting CLOCK_CORNER]
set clock_names [setting CLOCK_CLOCKS]
file mkdir $out
file delete -force $out/summary.csv

# Cells and macros
foreach lib [input CLOCK_LIBS] {
    read_liberty $lib
}

# Layout and parasitics
# A level is read from its routed database, with the hardened blocks as
# their views. The flat session reads the top's netlist with the slices' own
# and puts each slice's parasitics at its instance.
set slices {}
switch $session {
    level {
        read_db [input CLOCK_DB]
        read_spef [input CLOCK_SPEF]
    }
    flat {
        read_verilog [input CLOCK_TOP_NETLIST]
        read_verilog [input CLOCK_SLICE_NETLIST]
        link_design $design
        read_spef [input CLOCK_SPEF]
        foreach slice [get_cells -filter "ref_name == fpk_slice"] {
            lappend slices [get_full_name $slice]
        }
        if {[llength $slices] != 8} {
            error "expected eight slices in the top's netlist, found [llength $slices]"
        }
        foreach slice $slices {
            read_spef -path $slice [input CLOCK_SLICE_SPEF]
        }
    }
    default {
        error "CLOCK_SESSION is $session, not level or flat"
    }
}

set ::clock_tree_built 1
read_sdc [input CLOCK_SDC]
set_propagated_clock [all_clocks]

# Registers
# A register of a clock generated from another is also counted as the
# other's by all_registers, so each register goes to the clocks whose rising
# edge reaches it, below. Clock pins of macros and hardened blocks are
# counted apart and left out.
set clock_pins {}
foreach clock_name $clock_names {
    set clock [get_clocks -quiet $clock_name]
    if {![llength $clock]} {
        error "the constraints define no clock $clock_name"
    }
    set pins [all_registers -rise_clock $clock -clock_pins]
    if {![llength $pins]} {
        error "no register on $clock_name"
    }
    foreach pin $pins {
        dict set clock_pins [get_full_name $pin] $pin
    }
}
set left_out 0
dict for {name pin} $clock_pins {
    if {![get_property [get_property $pin instance] is_sequential]} {
        dict unset clock_pins $name
        incr left_out
    }
}

set clock_sources {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_sources [get_full_name $source]
    }
}

# Parasitics of the clock network
# Every driver between a clock source and the registers must have its
# wires in the SPEF, or the insertion delay would leave them out.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set file [open $out/parasitics.rpt w]
puts $file $annotation
close $file
set unannotated {}
foreach line [split $annotation \n] {
    if {[regexp {^\s+(\S+)$} $line -> pin]} {
        dict set unannotated [string map {\\ {}} $pin] 1
    }
}
# An output pin on no net (a cell kept only as a load, such as release
# 1.0's buffer of bank 2 in the release 1.2 slice) has no wire to annotate.
# Such pins are listed apart and not counted.
set bare 0
set bare_pins {}
set open_outputs {}
foreach pin [get_fanout -from $clock_sources -flat -trace_arcs all] {
    if {[dict exists $unannotated [get_full_name $pin]]} {
        # the timer gives a pin on no net the null object
        set nets [get_nets -quiet -of_objects $pin]
        if {[get_property $pin direction] eq "output" && ($nets eq "" || $nets eq "NULL")} {
            lappend open_outputs [get_full_name $pin]
        } else {
            incr bare
            lappend bare_pins [get_full_name $pin]
        }
    }
}
set file [open $out/open_outputs.txt w]
foreach pin $open_outputs {
    puts $file $pin
}
close $file
if {[llength $open_outputs]} {
    puts "clock report: [llength $open_outputs] outputs of the clock network are on no net: $open_outputs"
}
if {$bare} {
    error "$bare drivers of the clock network have no parasitics ([lrange $bare_pins 0 4]), listed among those in $out/parasitics.rpt"
}

# Port registers
# A register stands at a port when an input other than a clock source
# reaches its D pin, or when its output reaches an output port. Both walks
# stop at the first register. The scan input of a chain's first flip-flop
# is not its D pin, so that flip-flop does not count through it.
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_sources} {
        lappend data_inputs $port
    }
}
set at_port {}
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
    if {[regexp {^(.+)/D$} [get_full_name $pin] -> instance]} {
        dict set at_port $instance 1
    }
}
foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat] {
    if {[regexp {^(.+)/[^/]+$} [get_full_name $pin] -> instance]} {
        dict set at_port $instance 1
    }
}

# Insertion delay
# A register's insertion delay is taken midway between its early and late
# arrival of the rising clock edge, as sign-off takes it.
proc spread {values} {
    set sorted [lsort -real $values]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / [llength $sorted]}]
    return [list [llength $sorted] $low $high $mean [expr {$high - $low}]]
}

set registers [open $out/registers.csv w]
puts $registers "clock,register,early_ps,late_ps,insertion_ps,port"
set groups {}
dict for {pin_name pin} $clock_pins {
    set name [get_full_name [get_property $pin instance]]
    set port [dict exists $at_port $name]
    set level top
    foreach slice $slices {
        if {[string first $slice/ $name] == 0} {
            set level slices
            break
        }
    }
    with_output_to_variable text {report_arrival -digits 3 $pin}
    set found 0
    foreach clock_name $clock_names {
        set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock_name]
        if {![regexp $pattern $text -> early late]} {
            continue
        }
        incr found
        set rise [sta::time_sta_ui [lindex [[get_clocks $clock_name] waveform] 0]]
        set insertion [expr {($early + $late) / 2 - $rise}]
        dict lappend groups [list $clock_name all] $insertion
        if {$port} {
            dict lappend groups [list $clock_name port] $insertion
        }
        if {$session eq "flat"} {
            dict lappend groups [list $clock_name $level] $insertion
        }
        puts $registers [format "%s,%s,%.1f,%.1f,%.1f,%d" $clock_name $name $early $late $insertion $port]
    }
    if {!$found} {
        error "no rising edge of $clock_names arrives at $pin_name"
    }
}
close $registers

set rows {}
foreach clock_name $clock_names {
    foreach group {all port} {
        if {![dict exists $groups [list $clock_name $group]]} {
            error "no register on $clock_name in the set '$group'"
        }
    }
    foreach group {all port top slices} {
        if {[dict exists $groups [list $clock_name $group]]} {
            lappend rows [list $clock_name $group {*}[spread [dict get $groups [list $clock_name $group]]]]
        }
    }
}

# Summary
set text [open $out/summary.txt w]
puts $text "$design, $session session, $corner corner, [file tail $::env(CLOCK_SDC)], extracted"
puts $text [format "%-8s %-7s %6s %9s %9s %9s %8s" clock set count min_ps max_ps mean_ps skew_ps]
foreach row $rows {
    puts $text [format "%-8s %-7s %6d %9.1f %9.1f %9.1f %8.1f" {*}$row]
}
puts $text "$left_out clock pins of macros and hardened blocks left out"
close $text

# The table is written last, so that make sees a finished run
set table [open $out/summary.csv w]
puts $table "design,session,corner,clock,registers,count,min_ps,max_ps,mean_ps,skew_ps"
foreach row $rows {
    puts $table [format "%s,%s,%s,%s,%s,%d,%.1f,%.1f,%.1f,%.1f" $design $session $corner {*}$row]
}
close $table
