# Scan capture timing of a routed database at one corner: the worst setup and hold paths by class, and at the slow
# corner the capture constraints as the timer applied them. One corner a session, so that no corner's delays or
# latencies leak into another's.

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set corner $::env(CAPTURE_CORNER)
set folder $::env(STAGE_DIR)

foreach lib $::env(CAPTURE_LIBS) { read_liberty $lib }
read_db $::env(CAPTURE_DB)
set ::clock_tree_built 1
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(CAPTURE_SPEF)
# The port budgets follow the trees' mean arrival, so the constraints are read again once the wires are known.
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Domain of each clocked instance: the clock mux whose tree reaches its clock pin, through buffers, inverters and
# clock gates. In capture all four trees carry clk_scan, so this is the only way to tell the domains apart. The
# database escapes the brackets of bus names, which the timer's names do not.
set domain_roots {
    core u_core_clock_mux.u_mux
    fe   u_fe_clock_mux.u_mux
    bus  u_bus_clock_mux.u_mux
    ncr  u_ncr_clock_mux.u_mux
}
set tree_masters {^sg13g2_(buf|inv|slgcp|dlygate)}
array set domain {}
foreach {name root} $domain_roots {
    set inst [$block findInst $root]
    if {$inst eq "NULL"} { error "capture timing: no clock mux $root" }
    set nets [list [[$inst findITerm X] getNet]]
    while {[llength $nets]} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} continue
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[regexp $tree_masters $master]} {
                foreach output [$sink getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
                if {[string match sg13g2_slgcp* $master]} { set domain([string map {\\ {}} [$sink getName]]) $name }
            } elseif {[[$sink getMaster] isBlock]} {
                # A two-port SRAM has a clock for each port, which may come from two domains: A_CLK and B_CLK.
                set port [string index [[$iterm getMTerm] getName] 0]
                set domain([string map {\\ {}} [$sink getName]]:$port) $name
            } else {
                set domain([string map {\\ {}} [$sink getName]]) $name
            }
        }
    }
}
set counts {}
foreach {name root} $domain_roots {
    lappend counts $name [llength [lsearch -all -exact [array get domain] $name]]
}
puts "capture timing: clocked instances by domain: $counts"

# A port's name has no separator, a leaf pin's is its instance's name and the pin's.
proc pin_instance {pin} {
    set name [get_full_name $pin]
    set cut [string last / $name]
    if {$cut < 0} { return "" }
    return [string range $name 0 [expr {$cut - 1}]]
}

# Domain of a register's or an SRAM port's pin, empty where no tree reaches it
proc pin_domain {inst pin} {
    if {[info exists ::domain($inst)]} { return $::domain($inst) }
    set port [string index $pin 0]
    if {[info exists ::domain($inst:$port)]} { return $::domain($inst:$port) }
    return ""
}

# Classes of a path: a path may fall in more than one.
proc path_classes {path} {
    set start [get_property $path startpoint]
    set end [get_property $path endpoint]
    set start_name [get_full_name $start]
    set end_name [get_full_name $end]
    set start_inst [pin_instance $start]
    set end_inst [pin_instance $end]
    set classes {}
    if {$start_name eq "scan_en"} { lappend classes scan_enable }
    if {$start_inst eq "" && $start_name ne "scan_en"} { lappend classes from_port }
    if {$end_inst eq ""} { lappend classes to_port; return $classes }
    set end_master [get_property [get_cells $end_inst] ref_name]
    if {[string match sg13g2_slgcp* $end_master]} { lappend classes gate_enable }
    if {[string match RM_IHPSG13_* $end_master]} { lappend classes sram_pin }
    set end_pin [lindex [split $end_name /] end]
    if {[regexp {(^|\.)meta(\[|\$|$)} $end_inst] && $end_pin eq "D"} { lappend classes synchronizer_first_stage }
    if {[lsearch {RESET_B SET_B} $end_pin] >= 0} { lappend classes async_pin }
    if {$start_inst ne ""} {
        set from [pin_domain $start_inst [lindex [split $start_name /] end]]
        set to [pin_domain $end_inst $end_pin]
        if {$from ne "" && $to ne "" && $from ne $to} { lappend classes "crossing_${from}_to_$to" }
    }
    if {![llength $classes]} { lappend classes same_domain }
    return $classes
}

# Each endpoint's worst path, for setup and for hold, sorted into classes.
set report [open $folder/capture_classes_$corner.rpt w]
puts $report "# Scan capture, corner $corner: each endpoint's worst path, by class"
puts $report [format "%-5s %-34s %9s %9s %8s  %s" check class worst_ns endpoints under_0.2 "worst path"]
set rows 0
foreach {check delay} {setup max hold min} {
    array unset worst
    array unset count
    array unset near
    array unset where
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1]
    foreach path $paths {
        set slack [get_property $path slack]
        if {![string is double -strict $slack]} continue
        foreach class [path_classes $path] {
            incr count($class)
            if {$slack < 0.2} { incr near($class) }
            if {![info exists worst($class)] || $slack < $worst($class)} {
                set worst($class) $slack
                set where($class) "[get_full_name [get_property $path startpoint]] -> [get_full_name [get_property $path endpoint]]"
            }
        }
    }
    if {![llength [array names worst]]} { error "capture timing: no $check paths at $corner" }
    foreach class [lsort [array names worst]] {
        puts $report [format "%-5s %-34s %9.3f %9d %8d  %s" $check $class $worst($class) $count($class) \
                          [expr {[info exists near($class)] ? $near($class) : 0}] $where($class)]
        incr rows
    }
}

# The scan-enable tree alone: its worst path to any pin, each way.
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from [get_ports scan_en] -path_delay $delay -group_path_count 1]
    if {![llength $paths]} { error "capture timing: scan_en has no $check path at $corner" }
    set path [lindex $paths 0]
    puts $report [format "%-5s %-34s %9.3f %9s %8s  %s" $check scan_enable_tree [get_property $path slack] - - \
                      "scan_en -> [get_full_name [get_property $path endpoint]]"]
}
close $report
puts "capture timing: $rows class rows in $folder/capture_classes_$corner.rpt"
report_checks -path_delay min -from [get_ports scan_en] -format full_clock_expanded -fields {fanout cap slew} \
    > $folder/scan_enable_hold_$corner.rpt
report_checks -path_delay max -from [get_ports scan_en] -format full_clock_expanded -fields {fanout cap slew} \
    > $folder/scan_enable_setup_$corner.rpt

if {$corner eq "slow"} {
    write_sdc $folder/${design}_capture.sdc
}
