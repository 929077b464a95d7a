# Views of a hardened block from its saved layout: the LEF abstract, or the
# Liberty timing model of one corner. Each corner runs in a session of its
# own, because a session with several corners gives every model the slow
# clock-to-output.

foreach lib $::env(ABSTRACT_LIBS) {
    read_liberty $lib
}
read_db $::env(ABSTRACT_DB)
read_sdc $::env(ABSTRACT_SDC)
source $::env(ABSTRACT_RC)

set block [ord::get_db_block]
set placed 1
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE"} {
        set placed 0
        break
    }
}

# A routed layout is extracted, and its parasitics are handed off too
if {[info exists ::env(ABSTRACT_RULES)] && $::env(ABSTRACT_RULES) ne ""} {
    extract_parasitics -ext_model_file $::env(ABSTRACT_RULES)
    write_spef $::env(ABSTRACT_SPEF)
    read_spef $::env(ABSTRACT_SPEF)
} elseif {$placed} {
    estimate_parasitics -placement
}

# The clock is ideal until the tree is built. The model then holds the
# tree's delays, and the source latency stays with the parent.
if {[info exists ::env(ABSTRACT_PROPAGATED)] && $::env(ABSTRACT_PROPAGATED)} {
    set_propagated_clock [all_clocks]
}
set_clock_latency -source 0 [all_clocks]

set design [$block getName]
if {[info exists ::env(ABSTRACT_LIB)] && $::env(ABSTRACT_LIB) ne ""} {
    write_timing_model -library_name ${design}_$::env(ABSTRACT_CORNER) $::env(ABSTRACT_LIB)
    puts "abstract: $::env(ABSTRACT_CORNER) model in $::env(ABSTRACT_LIB)"
}
if {[info exists ::env(ABSTRACT_LEF)] && $::env(ABSTRACT_LEF) ne ""} {
    write_abstract_lef -bloat_occupied_layers $::env(ABSTRACT_LEF)
    puts "abstract: LEF in $::env(ABSTRACT_LEF)"
}
