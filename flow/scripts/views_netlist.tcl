# Netlist of the routed block

read_db $::env(VIEWS_DB)

# Leave out the cells without signal pins
# The final stage's 6_final.v also leaves out the antenna diodes, whose pins its extraction names and whose
# input capacitance loads the nets, so the netlist is written here with them kept.
set removed {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend removed [$master getName]
        }
    }
}
puts "views-netlist: leaving out [join $removed {, }]"
write_verilog -remove_cells $removed $::env(VIEWS_NETLIST)
