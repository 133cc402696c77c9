# Scan stitch by location, eight chains each inside one clock domain, and the scan enable's buffer tree

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../global/global.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
set db [ord::get_db]

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# Clock domain of a clock pin: back through buffers, inverters, clock gates and clock muxes to the functional clock
# port. The scan clock is the other arm of every mux, so it never names a domain.
set clock_ports $scan_domains
proc domain_of {iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} { return "" }
    if {[dict exists $::net_domain [$net getName]]} { return [dict get $::net_domain [$net getName]] }
    set domain ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $::clock_ports} { set domain [$bterm getName] }
    }
    set driver [driver_of $net]
    if {$domain eq "" && $driver ne ""} {
        foreach input [[$driver getInst] getITerms] {
            if {[[$input getMTerm] getName] ni {A A0 A1 CLK}} continue
            if {![$input isInputSignal]} continue
            set found [domain_of $input]
            if {$found ne ""} { set domain $found; break }
        }
    }
    dict set ::net_domain [$net getName] $domain
    return $domain
}
set net_domain [dict create]

# Synchronizer first stages: registers named as such in the synchronizer wrappers, and any register whose data
# comes from a register of another domain.
proc first_stage {inst domain} {
    foreach pattern $::sync_first_stage {
        if {[string match $pattern [$inst getName]]} { return 1 }
    }
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} { return 0 }
    set driver [driver_of $net]
    while {$driver ne "" && [[[$driver getInst] getMaster] getName] in {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}} {
        set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
    }
    if {$driver eq "" || ![[[$driver getInst] getMaster] isSequential]} { return 0 }
    set source [[$driver getInst] findITerm CLK]
    if {$source eq "NULL"} { return 0 }
    expr {[domain_of $source] ne $domain}
}

# Scan flops by domain
set flops [dict create]
foreach domain $clock_ports { dict set flops $domain {} }
set unassigned {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} continue
    set domain [domain_of [$inst findITerm CLK]]
    if {$domain eq ""} { lappend unassigned [$inst getName]; continue }
    dict lappend flops $domain $inst
}
if {[llength $unassigned]} { error "scan flops with no functional clock: [lrange $unassigned 0 9]" }

# Chains for each domain: one each, and the rest one at a time to the domain with the longest chains.
set chain_count $scan_chain_count
set scan_chains [dict create]
foreach domain $clock_ports { dict set scan_chains $domain 1 }
for {set k [llength $clock_ports]} {$k < $chain_count} {incr k} {
    set longest ""
    foreach domain $clock_ports {
        set length [expr {double([llength [dict get $flops $domain]]) / [dict get $scan_chains $domain]}]
        if {$longest eq "" || $length > $longest_length} { set longest $domain; set longest_length $length }
    }
    dict incr scan_chains $longest
}

# Order by location along strips that snake up the die, then cut into chains of equal length.
proc snake {insts strip} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set band [expr {int($y / $strip)}]
        set key [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $key $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set strip [expr {round($scan_strip * [[ord::get_db_tech] getDbUnitsPerMicron])}]
set chains {}
dict for {domain count} $scan_chains {
    set ordered [snake [dict get $flops $domain] $strip]
    set total [llength $ordered]
    if {$total < $count} { error "$domain has $total scan flops for $count chains" }
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        set chain [lrange $ordered $first $last]
        # No chain may end on a synchronizer's first stage: the nearest earlier register that is none takes its place.
        for {set end [expr {[llength $chain] - 1}]} {$end >= 0} {incr end -1} {
            if {![first_stage [lindex $chain $end] $domain]} break
        }
        if {$end < 0} { error "a $domain chain holds only synchronizer first stages" }
        set chain [concat [lreplace $chain $end $end] [list [lindex $chain $end]]]
        lappend chains [list $domain $chain]
    }
}

# Scan ports by place: each chain takes the free scan input nearest its first flop.
proc bterm_location {bterm} {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set free_inputs {}
for {set k 0} {$k < $chain_count} {incr k} { lappend free_inputs $k }

proc net_of {bterm} {
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$bterm getName]]
        $bterm connect $net
    }
    return $net
}
proc q_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_q"]
        $q connect $net
    }
    return $net
}

set report [open $reports/chains.rpt w]
puts $report [format "%-6s %-10s %6s  %-40s %s" chain domain flops first last]
foreach item $chains {
    lassign $item domain chain
    lassign [[lindex $chain 0] getLocation] x y
    set best ""
    set best_distance ""
    foreach k $free_inputs {
        lassign [bterm_location [$block findBTerm "scan_in\[$k\]"]] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$best eq "" || $distance < $best_distance} { set best $k; set best_distance $distance }
    }
    set free_inputs [lsearch -all -inline -not -exact $free_inputs $best]

    set previous [net_of [$block findBTerm "scan_in\[$best\]"]]
    foreach inst $chain {
        set scan_data [$inst findITerm SCD]
        $scan_data disconnect
        $scan_data connect $previous
        set previous [q_net $inst]
    }

    # The scan output is tied low in the RTL: it leaves its tie cell for the chain's last flop.
    set output [$block findBTerm "scan_out\[$best\]"]
    set tied [$output getNet]
    if {$tied ne "NULL"} {
        $output disconnect
        set driver [driver_of $tied]
        if {[llength [$tied getITerms]] == 1 && [llength [$tied getBTerms]] == 0} {
            if {$driver ne ""} { odb::dbInst_destroy [$driver getInst] }
            odb::dbNet_destroy $tied
        }
    }
    $output connect $previous
    puts $report [format "%-6d %-10s %6d  %-40s %s" $best $domain [llength $chain] [[lindex $chain 0] getName] \
                      [[lindex $chain end] getName]]
}
close $report

# Scan enable tree: loads split by place into groups of at most the fan-out, a buffer at the middle of each,
# level by level up to the port.
set enable_net [[$block findBTerm scan_en] getNet]

# Buffers that placement put on the enable go first, so the tree follows the stitched flops alone.
proc enable_leaves {net} {
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            set leaves [concat $leaves [enable_leaves [[$inst findITerm [expr {[string match *inv* [[$inst getMaster] getName]] ? "Y" : "X"}]] getNet]]]
            lappend ::enable_buffers $inst
        } else {
            lappend leaves $iterm
        }
    }
    return $leaves
}
set enable_buffers {}
set leaves [enable_leaves $enable_net]
foreach inst $enable_buffers {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net eq $enable_net} continue
        if {[$net getSigType] eq "SIGNAL"} { odb::dbNet_destroy $net }
    }
    odb::dbInst_destroy $inst
}
foreach iterm $leaves {
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $enable_net
}
set buffer_master [$db findMaster $scan_buffer]
set buffer_count 0
proc split_loads {loads} {
    if {[llength $loads] <= $::scan_fanout} { return [list $loads] }
    set xs [lmap item $loads { lindex $item 1 }]
    set ys [lmap item $loads { lindex $item 2 }]
    set span_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set span_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$span_x >= $span_y ? 1 : 2}]
    set sorted [lsort -integer -index $axis $loads]
    # Cut at a multiple of the fan-out, so that all groups but one are full.
    set groups [expr {([llength $sorted] + $::scan_fanout - 1) / $::scan_fanout}]
    set half [expr {min([llength $sorted] - 1, (($groups + 1) / 2) * $::scan_fanout)}]
    concat [split_loads [lrange $sorted 0 [expr {$half - 1}]]] [split_loads [lrange $sorted $half end]]
}
proc load_location {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    list $iterm [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set loads [lmap iterm [$enable_net getITerms] { load_location $iterm }]
set level 0
while {[llength $loads] > $scan_fanout} {
    set next {}
    foreach group [split_loads $loads] {
        set name "scan_en_buffer_${level}_$buffer_count"
        set buffer [odb::dbInst_create $block $buffer_master $name]
        set net [odb::dbNet_create $block "${name}_out"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach item $group {
            lassign $item iterm x y
            $iterm disconnect
            $iterm connect $net
            incr sum_x $x
            incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $enable_net
        lappend next [load_location [$buffer findITerm A]]
        incr buffer_count
    }
    set loads $next
    incr level
}
set report [open $reports/scan_enable.rpt w]
puts $report "loads [llength $leaves] removed [llength $enable_buffers] buffers $buffer_count levels $level"
close $report
global_connect

# The new buffers, and any cell that placement left off the rows, go to legal sites.
detailed_placement

# Constraint checks on the stitched netlist
check_setup -verbose > $reports/check_setup.rpt

save_stage stitch
write_def $::env(STAGE_DIR)/stitch.def
write_verilog $::env(STAGE_DIR)/$design.v
