# Scan connections of the release database, for the ECO's scan netlist
#
# Each scan flop's SCD and each scan_out port is traced back through buffers to the register output or scan_in
# port that feeds it, because only those names are shared with a netlist from synthesis.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl

read_libraries
read_db $::env(ECO_START_DB)
set block [ord::get_db_block]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Repair may have put inverter pairs on a chain, so inverters are passed in pairs.
proc source_of {net} {
    set start [$net getName]
    set inverted 0
    while 1 {
        set source ""
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { set source "port [$bterm getName] -" }
        }
        if {$source eq ""} {
            set driver [driver_of $net]
            if {$driver eq ""} { error "[$net getName] has no driver" }
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_buf_* $master] || [string match sg13g2_dlygate* $master]} {
                set net [[$inst findITerm A] getNet]
                continue
            }
            if {[string match sg13g2_inv_* $master]} {
                set inverted [expr {!$inverted}]
                set net [[$inst findITerm A] getNet]
                continue
            }
            if {![[$inst getMaster] isSequential]} { error "[$net getName] is driven by $master ([$inst getName])" }
            set source "register [$inst getName] [[$driver getMTerm] getName]"
        }
        if {$inverted} { error "$start takes $source inverted" }
        return $source
    }
}

set out [open $::env(ECO_SCAN_TSV) w]
set flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_sdf* $master]} continue
    set data [[$inst findITerm SCD] getNet]
    puts $out [join [list flop [$inst getName] $master {*}[source_of $data]] \t]
    incr flops
}
set ports 0
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    puts $out [join [list scan_out [$bterm getName] - {*}[source_of [$bterm getNet]]] \t]
    incr ports
}
close $out
puts "scan record: $flops scan flops, $ports scan outputs"
