# Metal-only ECO on a routed database with spare cells: design review O2
#
# The start-event mark of fe_ingest goes onto the spares of the cluster nearest its logic. Cells and places stay as
# they are, fill included, and only the nets whose pins change are routed again.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/report.tcl
source flow/changes.tcl
set reports $::env(REPORT_DIR)

set ::clock_tree_built 1
open_scenes $::env(METAL_START_DB)
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top -clock $clock_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
propagate_clocks
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

set before [record_layout $block]
run_hooks metal
set status [dict create]
foreach inst [$block getInsts] {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} { error "metal ECO: no cell $name" }
    return $inst
}
proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} { error "metal ECO: [$inst getName]/$pin is open" }
    return $net
}
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}
proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    return $loads
}
proc master_of {iterm} { [[$iterm getInst] getMaster] getName }
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} { expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])} }
proc expect {what condition} {
    if {![uplevel 1 [list expr $condition]]} { error "metal ECO: $what does not hold" }
}

# Nets of the fix, from release 3.0's netlist. Each is checked against its cells before it is used.
set pending_flop [find_inst {u_fe_ingest.descriptor_pending$_DFFE_PN0P_}]
set pending [pin_net $pending_flop Q]
set window_logic [find_inst u_fe_ingest._0670_]
set lost_logic [find_inst u_fe_ingest._0667_]
set stop_ack [pin_net [find_inst {u_fe_ingest.fe_stop_ack$_DFF_PN0_}] Q]
expect "window_load's D is a 3-input NOR" {[[$window_logic getMaster] getName] eq "sg13g2_nor3_1"}
expect "window_load's D comes from u_fe_ingest._0670_" \
    {[[driver_of [pin_net [find_inst {u_fe_ingest.window_load$_DFF_PN0_}] D]] getInst] eq $window_logic}
expect "the NOR takes fe_stop_ack on A" {[pin_net $window_logic A] eq $stop_ack}
set event_late [pin_net $window_logic B]
expect "the lost flag's OAI takes fe_stop_ack and the late bit" \
    {[pin_net $lost_logic A1] eq $stop_ack && [pin_net $lost_logic A2] eq $event_late}
expect "the late bit feeds only the lost flag" {[llength [loads_of $event_late]] == 2}
set late_inputs {}
foreach iterm [[[driver_of $event_late] getInst] getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} continue
    foreach input [[$driver getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend late_inputs [[$input getNet] getName] }
    }
}
expect "the late bit is the start queue's word bit 40" {[llength [lsearch -all -glob $late_inputs *storage*40*]] == 4}

# Empty: the AND of the three pointer-bit compares of the start queue
set take_or [find_inst u_fe_ingest._0499_]
expect "take's OR reads descriptor_pending" {[pin_net $take_or B] eq $pending}
set start_empty [pin_net $take_or C]
set empty_and [[driver_of $start_empty] getInst]
expect "start_empty is an AND of three compares" {[string match sg13g2_and3_* [[$empty_and getMaster] getName]]}
foreach pin {A B C} {
    set compare [[driver_of [pin_net $empty_and $pin]] getInst]
    set names [lmap p {A B} { [pin_net $compare $p] getName }]
    expect "start_empty's compare $pin reads the start queue's pointers" \
        {[llength [lsearch -all -glob $names u_start_queue.*]] == 2}
}

# Full: the descriptor queue's full flag, which holds a pending descriptor
set write_logic [[driver_of [pin_net [find_inst {u_fe_ingest.desc_wr_en$_DFF_PN0_}] D]] getInst]
expect "desc_wr_en's D is pending and not full" {[[$write_logic getMaster] getName] eq "sg13g2_nor2b_1" &&
    [pin_net $write_logic B_N] eq $pending}
set desc_full [pin_net $write_logic A]

# The cluster that adds the least wire, with a free flop, AOI21, NOR2 and OR2. Each net that the fix reads is priced
# by its pin nearest the cluster, and each cell that it drives by its place.
proc nearest_pin {net place} {
    set best ""
    foreach iterm [$net getITerms] {
        set gap [distance [centre [$iterm getInst]] $place]
        if {$best eq "" || $gap < $best} { set best $gap }
    }
    return $best
}
proc wire_cost {place} {
    set cost 0
    foreach net [list $::pending $::desc_full $::start_empty $::event_late] {
        set cost [expr {$cost + [nearest_pin $net $place]}]
    }
    foreach inst [list $::window_logic $::lost_logic] {
        set cost [expr {$cost + [distance [centre $inst] $place]}]
    }
    return $cost
}
proc unused {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} { return 0 }
        if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_c*_low_* [$net getName]])} { return 0 }
    }
    return 1
}
set best ""
foreach inst [$block getInsts] {
    if {![regexp {^(spare_c\d+)_flop_\d+$} [$inst getName] -> cluster] || ![unused $inst]} continue
    set parts [dict create flop $inst]
    foreach kind {a21oi nor2 or2} {
        foreach candidate [$block getInsts] {
            if {[string match ${cluster}_${kind}_* [$candidate getName]] && [unused $candidate]} {
                dict set parts $kind $candidate
                break
            }
        }
    }
    if {[dict size $parts] < 4} continue
    set cost [wire_cost [centre $inst]]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $parts] }
}
if {$best eq ""} { error "metal ECO: no cluster has the spares that the fix needs" }
lassign $best cost spares
set flop [dict get $spares flop]
set flop_place [centre $flop]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
puts [format "metal ECO: cluster of %s, %.1f um of wire to the fix's nets and loads" [$flop getName] \
          [expr {$cost / $dbu}]]

# Tree nets are dont_touch for the router's repairs, so the mark comes off while a pin moves.
proc rewire {inst pin net} {
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    foreach touched [list $old $net] {
        if {$touched ne "NULL" && [$touched isDoNotTouch]} {
            $touched setDoNotTouch 0
            lappend ::untouched $touched
        }
    }
    if {$old ne "NULL"} { $iterm disconnect }
    $iterm connect $net
    foreach touched $::untouched { $touched setDoNotTouch 1 }
    set ::untouched {}
}
set ::untouched {}
proc new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} { error "metal ECO: net $name exists" }
    return $net
}
# Leaves for the flop: the nearest net of each tree with at most seven loads. The clock leaf must be ungated and
# must clock no port register, and the reset leaf must be the front end's.
set max_leaf_loads 7
proc is_port_register {inst} {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getBTerms]]} { return 1 }
        foreach other [$net getITerms] {
            set master [[[$other getInst] getMaster] getName]
            if {[string match sg13g2_buf_* $master] && [regexp {^(input|output)\d+$} [[$other getInst] getName]]} {
                return 1
            }
        }
    }
    return 0
}
# Walks a tree down from a net through buffers and inverters, stopping at clock gates; returns the leaves, each with
# its driver and loads.
proc tree_leaves {root} {
    set leaves {}
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        set sinks 0
        foreach iterm [loads_of $net] {
            set master [master_of $iterm]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                lappend queue [pin_net [$iterm getInst] [expr {[string match *buf* $master] ? "X" : "Y"}]]
            } elseif {![string match *lgcp* $master]} {
                incr sinks
            }
        }
        if {$sinks} { lappend leaves $net }
    }
    return $leaves
}
proc nearest_leaf {leaves place max_loads what accept} {
    set best ""
    foreach net $leaves {
        set loads [loads_of $net]
        if {[llength $loads] > $max_loads || ![{*}$accept $net]} continue
        set driver [driver_of $net]
        if {$driver eq "NULL"} continue
        set far [distance [centre [$driver getInst]] $place]
        if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $net] }
    }
    if {$best eq ""} { return {} }
    return $best
}
# A leaf within reach with room takes the flop. Otherwise the nearest leaf is split: the spare buffer hangs on it
# and takes over its load nearest the flop, and the flop.
proc leaf_for {leaves place what accept reach name} {
    set found [nearest_leaf $leaves $place $::max_leaf_loads $what $accept]
    if {[llength $found] && [lindex $found 0] <= $reach} {
        lassign $found far net
        puts [format "metal ECO: %s leaf %s, %d loads, driver %.1f um away" $what [$net getName] \
                  [llength [loads_of $net]] [expr {$far / $::dbu}]]
        return $net
    }
    set full [nearest_leaf $leaves $place 1000 $what $accept]
    if {![llength $full]} { error "metal ECO: no $what leaf" }
    lassign $full far net
    set nearest ""
    foreach iterm [loads_of $net] {
        set gap [distance [centre [$iterm getInst]] $place]
        if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $iterm] }
    }
    set moved [lindex $nearest 1]
    set buffer [next_buffer]
    set split [new_net $name]
    rewire $buffer A $net
    rewire $buffer X $split
    rewire [$moved getInst] [[$moved getMTerm] getName] $split
    puts [format "metal ECO: %s leaf %s (driver %.1f um away) split by %s, which takes %s and the flop" $what \
              [$net getName] [expr {$far / $::dbu}] [$buffer getName] [[$moved getInst] getName]]
    return $split
}
proc clock_leaf_ok {net} {
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] ne "CLK" || [is_port_register [$iterm getInst]]} { return 0 }
    }
    return 1
}
proc reset_leaf_ok {net} {
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] ne "RESET_B"} { return 0 }
    }
    return 1
}
proc scan_leaf_ok {net} {
    foreach iterm [loads_of $net] {
        if {[[$iterm getMTerm] getName] ne "SCE"} { return 0 }
    }
    return 1
}

# clk_fe's tree starts behind the domain's test clock multiplexer.
set clock_mux [find_inst u_fe_clock_mux.u_mux]
set leaf_reach [expr {$::env(SPARE_DISTANCE) * $dbu}]
set split_buffers {}
set buffers_used {}
foreach kind {buf4 buf1} {
    regexp {^(spare_c\d+)_} [$flop getName] -> cluster
    set buffer [$block findInst ${cluster}_${kind}_0]
    if {$buffer ne "NULL" && [unused $buffer]} { lappend split_buffers $buffer }
}
proc next_buffer {} {
    if {![llength $::split_buffers]} { error "metal ECO: the cluster has no free buffer for a split" }
    set buffer [lindex $::split_buffers 0]
    set ::split_buffers [lrange $::split_buffers 1 end]
    lappend ::buffers_used $buffer
    return $buffer
}
set clock_leaf [leaf_for [tree_leaves [pin_net $clock_mux X]] $flop_place clock clock_leaf_ok $leaf_reach \
                    u_fe_ingest.start_held_clock]

# The front end's reset tree, from the root that feeds descriptor_pending's leaf
set net [pin_net $pending_flop RESET_B]
while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![regexp {^sg13g2_(buf|inv)_\d+$} [master_of $driver]]} break
    set net [pin_net [$driver getInst] A]
}
set reset_leaf [leaf_for [tree_leaves $net] $flop_place reset reset_leaf_ok $leaf_reach \
                    u_fe_ingest.start_held_reset]

set scan_root [[[$block findBTerm scan_en] getNet] getName]
set scan_leaf [leaf_for [tree_leaves [$block findNet $scan_root]] $flop_place scan-enable scan_leaf_ok $leaf_reach \
                   u_fe_ingest.start_held_scan_en]

# Every net of clk_fe's tree, behind its gates too
proc clock_nets {root} {
    set nets [dict create]
    set queue [list $root]
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        dict set nets [$net getName] 1
        foreach iterm [loads_of $net] {
            set master [master_of $iterm]
            if {[regexp {^sg13g2_(buf|inv)_\d+$} $master]} {
                lappend queue [pin_net [$iterm getInst] [expr {[string match *buf* $master] ? "X" : "Y"}]]
            } elseif {[string match *lgcp* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend queue [pin_net [$iterm getInst] GCLK]
            }
        }
    }
    return $nets
}
set fe_clock_nets [clock_nets [pin_net $clock_mux X]]

# The chain link of clk_fe that the flop joins with the shortest detour: it goes between A and B, where B's scan
# input reads A's output directly.
set scan_flops {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2}
set best ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_flops || [string match spare_* [$inst getName]]} continue
    set net [[$inst findITerm SCD] getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q"} continue
    set previous [$driver getInst]
    if {[[$previous getMaster] getName] ni $scan_flops} continue
    if {![dict exists $fe_clock_nets [[pin_net $inst CLK] getName]] ||
        ![dict exists $fe_clock_nets [[pin_net $previous CLK] getName]]} continue
    set far [expr {[distance [centre $previous] $flop_place] + [distance $flop_place [centre $inst]] -
                   [distance [centre $previous] [centre $inst]]}]
    if {$best eq "" || $far < [lindex $best 0]} { set best [list $far $previous $inst] }
}
if {$best eq ""} { error "metal ECO: no clk_fe chain link found" }
lassign $best far chain_from chain_to
puts [format "metal ECO: chain link %s -> %s, %.1f um longer" [$chain_from getName] [$chain_to getName] \
          [expr {$far / $dbu}]]

# The fix, as the RTL patch gives it:
#   start_held <= ~start_empty & (start_held | (descriptor_pending & desc_full))
#   lost = event_late | fe_stop_ack | start_held, with event_late | start_held in place of the late bit
set aoi [dict get $spares a21oi]
set nor [dict get $spares nor2]
set or [dict get $spares or2]
set held [new_net u_fe_ingest.start_held]
set held_next [new_net u_fe_ingest.start_held_next]
set held_keep [new_net u_fe_ingest.start_held_keep_n]
set late_or_held [new_net u_fe_ingest.event_late_or_held]
set chain_net [pin_net $chain_from Q]

rewire $flop Q $held
rewire $flop D $held_next
rewire $flop CLK $clock_leaf
rewire $flop RESET_B $reset_leaf
rewire $flop SCE $scan_leaf
rewire $flop SCD $chain_net
rewire $chain_to SCD $held
rewire $aoi A1 $pending
rewire $aoi A2 $desc_full
rewire $aoi B1 $held
rewire $aoi Y $held_keep
rewire $nor A $start_empty
rewire $nor B $held_keep
rewire $nor Y $held_next
rewire $or A $event_late
rewire $or B $held
rewire $or X $late_or_held
rewire $window_logic B $late_or_held
rewire $lost_logic A2 $late_or_held

set ::metal_route_args [list -bottom_routing_layer $signal_layer_bottom -top_routing_layer $signal_layer_top \
                            -output_drc $reports/route_drc.rpt -verbose 1]
run_hooks metal_route
if {![info exists ::metal_route_result]} { error "metal ECO: the routing hook did not run" }
# The router's incremental session takes fill out. The same fill cells go back on their own sites, so that the base
# layers stay release 3.1's.
set db [ord::get_db]
set restored 0
dict for {name record} [lindex $before 0] {
    lassign $record master x y orient
    if {![string match sg13g2_fill_* $master] || [$block findInst $name] ne "NULL"} continue
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    incr restored
}
global_connect
puts "metal ECO: $restored fill cells back in place"
foreach inst [$block getInsts] {
    set name [$inst getName]
    $inst setPlacementStatus [expr {[dict exists $status $name] ? [dict get $status $name] : "PLACED"}]
}
check_placement -verbose

# Cells, fill included, must be as they were.
set counts [report_changes $block $before $reports/metal_changes.rpt none]
puts "metal ECO: $counts"
foreach kind {added removed resized moved} {
    if {[dict get $counts $kind] > 0} { error "metal ECO: [dict get $counts $kind] cells $kind" }
}
report_timing_summary $reports

# The spares used, their RTL register, and the chains with clk_fe's one flop longer
set used [open $reports/spares_used.tsv w]
foreach inst [concat [list $flop $aoi $nor $or] $::buffers_used] { puts $used [$inst getName] }
close $used
set registers [open $reports/registers.tsv w]
puts $registers "u_fe_ingest.start_held\t[$flop getName]"
close $registers
set chains_in [open $::env(METAL_CHAINS)]
set chains_out [open $reports/chains.rpt w]
while {[gets $chains_in line] >= 0} {
    if {[regexp {^(\d+)(\s+)clk_fe(\s+)(\d+)(.*)$} $line -> chain gap1 gap2 count rest]} {
        set line [format "%-6s %-11s %5d%s" $chain clk_fe [expr {$count + 1}] $rest]
    }
    puts $chains_out $line
}
close $chains_in
close $chains_out

save_stage metal
write_def $::env(STAGE_DIR)/metal.def
write_verilog -remove_cells $fill_cells $::env(STAGE_DIR)/$design.v
