# Design, one corner's libraries, constraints and parasitics, as the environment names them

foreach lib $::env(CHECK_LIBS) { read_liberty $lib }
if {[string match *.odb $::env(CHECK_DB)]} {
    read_db $::env(CHECK_DB)
} else {
    foreach lef $::env(CHECK_LEFS) { read_lef $lef }
    read_def $::env(CHECK_DB)
}
read_sdc $::env(CHECK_SDC)
source $::env(CHECK_RC)
set_propagated_clock [all_clocks]

# Parasitics: the flow's SPEF, an extraction of the routed wires, or estimates from placement
set parasitics $::env(CHECK_PARASITICS)
if {$parasitics eq "auto"} {
    set parasitics placement
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} { set parasitics extract; break }
    }
}
switch -glob -- $parasitics {
    spef:* {
        read_spef [string range $parasitics 5 end]
    }
    extract {
        set spef $::env(CHECK_OUT).spef
        extract_parasitics -ext_model_file $::env(CHECK_RULES)
        write_spef $spef
        read_spef $spef
    }
    placement {
        estimate_parasitics -placement
    }
    default {
        error "unknown parasitics $parasitics"
    }
}
puts "parasitics: $parasitics"
