# Before global routing: names that the written netlist must keep apart

# Synthesis named the constant 0 of the tied scan outputs after scan_out[0],
# and the stitching left that net on a macro input when it gave the port a
# net of its own. Written out as Verilog, the two became one net with two
# drivers, so a net that bears the name of a port it does not carry is
# renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        set name [$net getName]
        $net rename "[regsub -all {\W} $name _]tie"
        puts "route: net $name, which is not the port's, renamed [$net getName]"
    }
}
