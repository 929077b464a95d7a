# Before global routing: names that the written netlist must keep apart

# A net that bears the name of a port it does not carry (a constant that
# synthesis named after a tied scan output, say) would merge with the
# port's net once written as Verilog, so it is renamed.
set block [ord::get_db_block]
foreach net [$block getNets] {
    set port [$block findBTerm [$net getName]]
    if {$port ne "NULL" && [$port getNet] ne $net} {
        set name [$net getName]
        $net rename "[regsub -all {\W} $name _]tie"
        puts "route: net $name, which is not the port's, renamed [$net getName]"
    }
}
