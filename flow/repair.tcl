# Timing repair on the clock trees, both modes at both corners

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
source $::env(FLOW_DIR)/trees.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORT_DIR)

# Port budgets count from the trees' mean arrival from here on.
set ::clock_tree_built 1
open_scenes $::env(STAGE_DIR)/../clocks/clocks.odb
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_bottom-$signal_layer_top
set block [ord::get_db_block]
propagate_clocks
estimate_parasitics -placement
reread_constraints
limit_sram_inputs
run_hooks repair

# Live SRAM inputs: every signal input of a macro whose net no tie cell drives
proc sram_inputs {} {
    set pins {}
    foreach inst [$::block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
            if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [string match *_CLK [[$iterm getMTerm] getName]]} continue
            set driver [driver_of [$iterm getNet]]
            if {$driver eq "" || [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} continue
            lappend pins $iterm
        }
    }
    return $pins
}

# Hold slack at each SRAM input in each functional scene, and the cells between the pin and the register that
# launches it
proc sram_hold_report {file} {
    set report [open $file w]
    puts $report [format "%-56s %10s %10s %10s %6s %9s %9s" pin hold_slow hold_fast setup_slow cells to_pin_um \
                      to_reg_um]
    set worst [dict create func_slow 1e9 func_fast 1e9]
    set failing [dict create func_slow 0 func_fast 0]
    foreach iterm [sram_inputs] {
        set name [pin_name $iterm]
        set row {}
        foreach scene {func_slow func_fast} {
            set path [lindex [find_timing_paths -to [get_pins $name] -path_delay min -scenes $scene] 0]
            set slack [expr {$path eq "" ? "nan" : [get_property $path slack]}]
            lappend row $slack
            if {$slack ne "nan"} {
                if {$slack < [dict get $worst $scene]} { dict set worst $scene $slack }
                if {$slack < 0} { dict incr failing $scene }
            }
        }
        set path [lindex [find_timing_paths -to [get_pins $name] -path_delay max -scenes func_slow] 0]
        lappend row [expr {$path eq "" ? "nan" : [get_property $path slack]}]

        # Repeaters between the launching cell and the pin, and how far the one nearest the launch lies from each
        set cells 0
        set first ""
        set driver [driver_of [$iterm getNet]]
        while {$driver ne "" && [regexp {^sg13g2_(buf|dlygate)} [[[$driver getInst] getMaster] getName]]} {
            incr cells
            set first [$driver getInst]
            set driver [driver_of [[[$driver getInst] findITerm A] getNet]]
        }
        set to_pin nan
        set to_reg nan
        if {$first ne "" && $driver ne ""} {
            lassign [$first getLocation] x y
            lassign [lrange [load_location $iterm] 1 2] pin_x pin_y
            lassign [[$driver getInst] getLocation] reg_x reg_y
            set dbu [$::block getDbUnitsPerMicron]
            set to_pin [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
            set to_reg [expr {(abs($x - $reg_x) + abs($y - $reg_y)) / double($dbu)}]
        }
        puts $report [format "%-56s %10s %10s %10s %6d %9s %9s" $name {*}$row $cells $to_pin $to_reg]
    }
    puts $report [format "worst hold slow %.3f fast %.3f, failing slow %d fast %d" [dict get $worst func_slow] \
                      [dict get $worst func_fast] [dict get $failing func_slow] [dict get $failing func_fast]]
    close $report
}

sram_hold_report $reports/sram_hold_before.rpt

# Port buffers
# The stitch wired scan_in and scan_out to the chains after placement had buffered the ports, so some meet a flop
# directly. Every signal port without a buffer gets one at its pin.
set core [$block getCoreArea]
set port_master [[ord::get_db] findMaster $port_buffer]
set port_buffers {}
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set logic [lmap iterm [$net getITerms] {
        if {[string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} continue
        set iterm
    }]
    if {![llength $logic]} continue
    set name [regsub -all {[][]} [$bterm getName] _]port_buffer
    set buffer [odb::dbInst_create $block $port_master $name]
    set inner [odb::dbNet_create $block ${name}_out]
    if {[$bterm getIoType] eq "INPUT"} {
        foreach iterm [$net getITerms] {
            $iterm disconnect
            $iterm connect $inner
        }
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
    } else {
        $bterm disconnect
        $bterm connect $inner
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $inner
        # An output's old net keeps the port's name, which a DEF reader takes for the port itself: two drivers and a
        # loop through the buffer. Only a release that asks for it renames the net, so earlier layouts stay as built.
        if {[info exists ::port_buffer_rename] && $::port_buffer_rename && [$net getName] eq [$bterm getName]} {
            $net rename ${name}_in
        }
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    $buffer setLocation [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax])}] \
        [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax])}]
    $buffer setPlacementStatus PLACED
    lappend port_buffers $name
}
# Later repair would take out a buffer that gains no time.
if {[llength $port_buffers]} { set_dont_touch $port_buffers }

# Tie cells of macro inputs
# Synthesis ties some 1,700 unused SRAM inputs, one tie cell each. Placement leaves the ties beside the macro
# stack, outside the capture bands, and their nets crowd the channel mouths (global routing overflowed there by
# 10,000 tracks). Each tie therefore joins its macro's band at its pin and is held there, because repair would
# otherwise move it back beside the stack.
set ties {}
set tie_nets {}
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set net [[output_of $inst] getNet]
    if {$net eq "NULL"} continue
    set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
    if {![llength $loads] || [lsearch -exact [lmap iterm $loads { [[$iterm getInst] getMaster] isBlock }] 0] >= 0} continue
    set group [$block findGroup "[[[lindex $loads 0] getInst] getName]_capture"]
    if {$group eq "NULL"} continue
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] removeInst $inst }
    $group addInst $inst
    set box [[lindex $loads 0] getBBox]
    $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    lappend ties [$inst getName]
    lappend tie_nets [$net getName]
}
detailed_placement
set_dont_touch $ties
set_dont_touch $tie_nets

# Repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
sram_hold_report $reports/sram_hold_after.rpt
report_timing_summary $reports

save_stage repair
write_def $::env(STAGE_DIR)/repair.def
write_verilog $::env(STAGE_DIR)/$design.v
