# A final database at one corner under the given constraints, on the flow's SPEF for that corner

foreach lib $::env(TIME_LIBS) { read_liberty $lib }
read_db $::env(TIME_DB)
read_spef $::env(TIME_SPEF)

# The port budgets follow the trees' mean arrival, so the constraints are read once the wires are known.
set ::clock_tree_built 1
read_sdc $::env(TIME_SDC)
set_propagated_clock [all_clocks]

set report [open $::env(TIME_REPORT) w]
puts $report "database     $::env(TIME_DB)"
puts $report "constraints  $::env(TIME_SDC)"
puts $report "parasitics   $::env(TIME_SPEF)"
puts $report "libraries    $::env(TIME_LIBS)"
puts $report ""

# Worst slack per path group
# The asynchronous group holds the recovery and removal checks.
puts $report [format "%-13s %-14s %9s  %s" check group slack_ns endpoint]
foreach delay {max min} {
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
        puts $report [format "%-13s %-14s %9.3f  %s" [$path check_role] [$path path_group_name] \
                          [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
puts $report ""

# Violating endpoints
foreach delay {max min} {
    set endpoints {}
    set total 0.0
    foreach path [find_timing_paths -path_delay $delay -group_path_count 10000000 -endpoint_path_count 1 \
                      -slack_max 0.0] {
        lappend endpoints [get_full_name [get_property $path endpoint]]
        set total [expr {$total + [get_property $path slack]}]
    }
    puts $report [format "violating endpoints, %s: %d (total %.3f ns)" $delay [llength [lsort -unique $endpoints]] $total]
}
puts $report ""
close $report

# Top paths per group
report_checks -path_delay max -group_path_count 5 -format end -digits 3 >> $::env(TIME_REPORT)
report_checks -path_delay min -group_path_count 5 -format end -digits 3 >> $::env(TIME_REPORT)

# Worst setup and hold path in full
foreach delay {max min} {
    set worst [lindex [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
    report_checks -path_delay $delay -to [get_property $worst endpoint] -format full_clock_expanded \
        -fields {slew cap fanout} -digits 3 >> $::env(TIME_REPORT)
}
