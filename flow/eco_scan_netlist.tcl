# Scan netlist of the ECO: the patched RTL's synthesized netlist with the release database's scan flops and chains
#
# The netlist that the layout takes on must differ from the routed design only where the RTL changed, so every
# register gets its scan twin and its chain neighbour exactly as routed, and the scan outputs their last flops.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl

read_libraries
read_physical_libraries
read_verilog $::env(ECO_SYNTH_NETLIST)
link_design $::env(DESIGN_TOP)
set block [ord::get_db_block]
set db [ord::get_db]

# The netlist holds the units as modules, and linking joins each unit's names to its instance with a slash.
# Synthesis joins them with a dot in the flat netlist that the routed design came from.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first / $name] >= 0} { $inst rename [regsub {/} $name .] }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string first / $name] >= 0} { $net rename [regsub {/} $name .] }
}

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan_en drives nothing in the synthesized netlist" }

proc net_of {kind name pin} {
    global block
    if {$kind eq "port"} {
        set net [[$block findBTerm $name] getNet]
    } else {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} { error "register $name is not in the synthesized netlist" }
        set net [[$inst findITerm $pin] getNet]
    }
    if {$net eq "NULL"} { error "$kind $name has no net on $pin" }
    return $net
}

# A net that held a scan output low goes, with the buffers and tie cell behind it once they drive nothing else.
proc remove_constant {net} {
    if {[llength [$net getBTerms]]} return
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set master [[$driver getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_tie* $master]} {
        error "a scan output was driven by $master ([$driver getName])"
    }
    set input [$driver findITerm A]
    set next [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
    if {$next ne "NULL"} { remove_constant $next }
}

set records {}
set in [open $::env(ECO_SCAN_TSV)]
while {[gets $in line] >= 0} { lappend records [split $line \t] }
close $in

# Scan twins, built anew under the flop's own name as in the scan swap
set swapped 0
foreach record $records {
    lassign $record kind name scan_master
    if {$kind ne "flop"} continue
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { error "scan flop $name of the release database is not in the synthesized netlist" }
    set twin [odb::dbInst_create $block [$db findMaster $scan_master] "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    odb::dbInst_destroy $inst
    $twin rename $name
    incr swapped
}

# Chain data and the scan outputs, with the tie cells that held the outputs low removed
set stitched 0
foreach record $records {
    lassign $record kind name scan_master source_kind source_name source_pin
    if {$kind eq "flop"} {
        [[$block findInst $name] findITerm SCD] connect [net_of $source_kind $source_name $source_pin]
    } else {
        set port [$block findBTerm $name]
        set old [$port getNet]
        $port disconnect
        remove_constant $old
        $port connect [net_of $source_kind $source_name $source_pin]
    }
    incr stitched
}

# Flops left without a twin would drop out of their chains.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![$master isBlock] && ![string match sg13g2_sdf* [$master getName]]
        && ![string match *lgcp* [$master getName]]} {
        puts "plain register: [$inst getName] ([$master getName])"
    }
}

# The changed units' gates and nets get names of their own. Synthesis numbers them afresh, so a name shared with
# the routed design says nothing about the function there, and the layout must pair them by function alone.
proc changed {name} {
    foreach unit $::env(ECO_CHANGED_UNITS) {
        if {[string match "$unit.*" $name]} { return 1 }
    }
    return 0
}
set renamed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock] || [string match *lgcp* [$master getName]]} continue
    if {![changed [$inst getName]]} continue
    $inst rename "eco_[$inst getName]"
    incr renamed
}
foreach net [$block getNets] {
    if {[llength [$net getBTerms]] || ![changed [$net getName]]} continue
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver ne "" && ([[$driver getMaster] isSequential] || [[$driver getMaster] isBlock])} continue
    $net rename "eco_[$net getName]"
}

write_verilog $::env(ECO_SCAN_NETLIST)
puts "eco scan netlist: $swapped scan twins, $stitched chain links and outputs, $renamed gates renamed"
