# Resets in scan capture at one corner: each reset port's paths to the outputs, with the preset and clear arcs
# traced, and its recovery and removal at the asynchronous pins that it reaches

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
read_sdc $::env(CAPTURE_SDC)
set_propagated_clock [all_clocks]

set resets {rst_core_n rst_fe_n rst_ncr_n hresetn}
set outputs [all_outputs]
set report [open $folder/reset_paths_$corner.rpt w]

# Recovery and removal, with the constraints as released
puts $report "# Scan capture, corner $corner: each reset's worst recovery and removal, and the asynchronous pins it reaches"
puts $report [format "%-11s %-8s %9s %6s  %s" reset check slack_ns pins "worst pin"]
set async_pins [all_registers -async_pins]
foreach reset $resets {
    foreach {check delay} {recovery max removal min} {
        set paths [find_timing_paths -from [get_ports $reset] -to $async_pins -path_delay $delay \
                       -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
        if {![llength $paths]} { error "reset paths: no $check path from $reset at $corner" }
        set path [lindex $paths 0]
        puts $report [format "%-11s %-8s %9.3f %6d  %s" $reset $check [get_property $path slack] [llength $paths] \
                          [get_full_name [get_property $path endpoint]]]
    }
}

# Paths to the outputs before the tester rule: the cut taken away, and the timer made to trace through the
# asynchronous set and clear pins of the registers
unset_path_exceptions -from [get_ports $resets] -to $outputs
set ::sta_preset_clear_arcs_enabled 1
puts $report ""
puts $report "# Without the cut, preset and clear arcs traced: each reset's worst path to each output it reaches"
puts $report [format "%-11s %-6s %-14s %9s  %s" reset check output slack_ns "through"]
set rows 0
foreach reset $resets {
    foreach {check delay} {setup max hold min} {
        set paths [find_timing_paths -from [get_ports $reset] -to $outputs -path_delay $delay \
                       -group_path_count 1000 -endpoint_path_count 1]
        foreach path $paths {
            set through ""
            foreach point [get_property $path points] {
                set pin [get_property $point pin]
                if {[regexp {/(RESET_B|SET_B)$} [get_full_name $pin]]} { set through [get_full_name $pin]; break }
            }
            if {$through eq ""} { set through "logic only" }
            puts $report [format "%-11s %-6s %-14s %9.3f  %s" $reset $check \
                              [get_full_name [get_property $path endpoint]] [get_property $path slack] $through]
            incr rows
        }
    }
}
close $report
puts "reset paths: $rows reset-to-output rows in $folder/reset_paths_$corner.rpt"
