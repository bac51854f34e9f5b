# Netlist with supply pins

read_db $::env(HANDOFF_DB)

# Leave out cells without a signal pin, as the final netlist does
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach term [$master getMTerms] {
            if {[$term getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -include_pwr_gnd -remove_cells $physical $::env(HANDOFF_NETLIST_OUT)
puts "handoff: wrote $::env(HANDOFF_NETLIST_OUT) without [llength $physical] physical cell types"
