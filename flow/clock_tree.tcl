# Clock trees: a balanced tree below each domain's root mux, and the scan clock's branches to the muxes

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl
set reports $::env(REPORT_DIR)

open_scenes $::env(STAGE_DIR)/../resets/resets.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
run_hooks clock_tree

# Clock nets below a net, through the clock gates, parents first
proc gated_nets {net} {
    set nets [list $net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
            set nets [concat $nets [gated_nets [[output_of $inst] getNet]]]
        }
    }
    return $nets
}

# Loads of a clock net behind any buffers that earlier steps left on it, which are removed
proc clock_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst] && ![$inst isDoNotTouch]} {
            set output [[output_of $inst] getNet]
            set loads [concat $loads [clock_loads $output]]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

set tree_cells {}
set tree_nets {}

# Port buffers
# The clock ports get a strong buffer at their pins, which also gives every switching port its buffer. Placement
# buffered clk_scan as data, because the functional constraints do not name it. That buffer is removed first.
set core [$block getCoreArea]
foreach port [concat $scan_domains [list $scan_clock]] {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    foreach iterm [clock_loads $net] {
        if {[$iterm getNet] eq "NULL"} { $iterm connect $net }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    set name ${port}_port_buffer
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $clock_port_buffer] $name]
    set output [odb::dbNet_create $block ${name}_out]
    foreach iterm [$net getITerms] {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    $output setSigType CLOCK
    lappend tree_cells $name
    lappend tree_nets ${name}_out
}

# Trees
# Each net below a domain's root gets its own tree over its registers and macros, children first. A clock gate
# joins its parent's tree at the depth of its own tree plus three levels, because the gate takes about as long as
# three buffers at the slow corner. Balancing then delays whatever still comes early. The root mux or gate that
# drives a net is placed beside its top buffer.
set domain_roots [dict create]
set net_levels [dict create]
foreach port $scan_domains {
    set mux [root_mux $port]
    dict set domain_roots $port $mux
    set index 0
    foreach net [lreverse [gated_nets [[output_of $mux] getNet]]] {
        set sinks {}
        set joins [dict create]
        foreach iterm [clock_loads $net] {
            set inst [$iterm getInst]
            if {[is_clock_gate $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
                set below [[output_of $inst] getNet]
                set depth [expr {[dict exists $net_levels [$below getName]] ? [dict get $net_levels [$below getName]] : 0}]
                dict lappend joins [expr {$depth + $clock_gate_levels}] $iterm
            } else {
                lappend sinks $iterm
            }
        }
        if {![llength $sinks]} continue
        lassign [build_tree $net $sinks ${port}_tree_[incr index] $clock_fanout $clock_leaf_buffer $clock_tree_buffer \
                     $joins $clock_leaf_span] x y levels cells nets
        dict set net_levels [$net getName] $levels
        set tree_cells [concat $tree_cells $cells]
        set tree_nets [concat $tree_nets $nets]
        foreach name $nets { [$block findNet $name] setSigType CLOCK }
        set source [[driver_of $net] getInst]
        $source setLocation $x $y
        $source setPlacementStatus PLACED
    }
}

# Balancing
# Each domain is padded up to its latest sink, round by round. A pad buffer takes 0.1 to 0.15 ns at the slow corner
# by its load, so each round counts the longer time and pads a little short of the target, which stays that of the
# first round.
proc balance {net clock scene prefix} {
    set pins {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { set pins [concat $pins [sinks_under $iterm]] }
    }
    estimate_parasitics -placement
    set target [tcl::mathfunc::max {*}[dict values [arrivals $pins $clock $scene]]]
    # A domain with a set target is padded up to it instead, so that its mean arrival stays where the chip balances
    # its own registers. Sinks later than the target stay as they are.
    if {[info exists ::clock_balance_targets] && [dict exists $::clock_balance_targets $clock]} {
        set target [dict get $::clock_balance_targets $clock]
    }
    for {set round 0} {$round < $::clock_balance_rounds} {incr round} {
        set times [arrivals $pins $clock $scene]
        if {![pad_net $net $times $target $prefix]} break
        estimate_parasitics -placement
    }
}

global_connect
detailed_placement
propagate_clocks
dict for {port mux} $domain_roots {
    balance [[output_of $mux] getNet] $port func_slow ${port}_pad
}

# Pads ahead of a domain's mux on its functional input, where a release sets them, delay the whole domain in func
# without touching clk_scan.
if {[info exists ::clock_root_pads]} {
    dict for {port count} $::clock_root_pads {
        lappend tree_cells {*}[insert_chain [[dict get $domain_roots $port] findITerm A0] $count $clock_pad_buffer \
                                   ${port}_root_pad]
    }
}

# Scan clock
# In shift every domain runs on clk_scan through its mux. The branch to each mux is padded until the domains' mean
# arrivals meet that of the latest, since each domain is already balanced within itself. The target stays that of
# the first round, and each round pads short of it. Rounding up padded the latest domain too and raised clk_scan's
# insertion by two pads.
set_scene shift_slow
set scan_net [[output_of [$block findInst ${scan_clock}_port_buffer]] getNet]
set target ""
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    estimate_parasitics -placement
    set means [dict create]
    dict for {port mux} $domain_roots {
        set times [dict values [arrivals [sinks_under [$mux findITerm A1]] $scan_clock shift_slow]]
        dict set means $port [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    if {$target eq ""} { set target [tcl::mathfunc::max {*}[dict values $means]] }
    set added 0
    dict for {port mux} $domain_roots {
        set count [expr {int(($target - [dict get $means $port]) / $clock_pad_delay)}]
        if {$count > 0} {
            lappend tree_cells {*}[insert_chain [$mux findITerm A1] $count $clock_pad_buffer ${scan_clock}_pad]
            incr added $count
        }
    }
    if {!$added} break
}

# Clock nets keep their trees through repair.
foreach name $tree_cells {
    set net [[output_of [$block findInst $name]] getNet]
    $net setSigType CLOCK
    lappend tree_nets [$net getName]
}
set_dont_touch $tree_cells
set_dont_touch [lsort -unique $tree_nets]
global_connect
detailed_placement
check_placement -verbose

# Arrival at the registers and macros of each domain, at both corners
estimate_parasitics -placement
report_clock_trees $reports/clock_trees.rpt
set report [open $reports/clock_trees.rpt a]
puts $report "tree cells [llength $tree_cells]"
close $report

save_stage clocks
write_def $::env(STAGE_DIR)/clocks.def
write_verilog $::env(STAGE_DIR)/$design.v
