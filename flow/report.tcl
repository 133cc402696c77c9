# Timing reports by scene, for the stages from the clock trees on

proc scene_slack {scene delay {to {}}} {
    set options [list -path_delay $delay -scenes $scene]
    if {[llength $to]} { lappend options -to $to }
    set worst ""
    set total 0.0
    set failing 0
    foreach path [find_timing_paths {*}$options -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
        set total [expr {$total + $slack}]
        incr failing
    }
    if {$worst eq ""} {
        set worst "-"
        foreach path [find_timing_paths {*}$options -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq "-" || $slack < $worst} { set worst $slack }
        }
    }
    list $worst $total $failing
}

proc ns {value} { expr {[string is double -strict $value] ? [format %.3f $value] : "-"} }

proc report_timing_summary {folder} {
    set summary [open $folder/timing.rpt w]
    puts $summary [format "%-11s %9s %9s %7s %9s %9s %7s %11s %10s" scene setup_ns tns_ns failing hold_ns tns_ns \
                       failing recovery_ns removal_ns]
    set async [all_registers -async_pins]
    foreach scene $::scenes {
        lassign [scene_slack $scene max] setup setup_total setup_failing
        lassign [scene_slack $scene min] hold hold_total hold_failing
        set recovery [lindex [scene_slack $scene max $async] 0]
        set removal [lindex [scene_slack $scene min $async] 0]
        puts $summary [format "%-11s %9s %9s %7d %9s %9s %7d %11s %10s" $scene [ns $setup] [ns $setup_total] \
                           $setup_failing [ns $hold] [ns $hold_total] $hold_failing [ns $recovery] [ns $removal]]
    }
    close $summary
    foreach scene $::scenes {
        report_checks -path_delay max -scenes $scene -group_path_count 3 -format end > $folder/groups_$scene.rpt
        report_checks -path_delay min -scenes $scene -group_path_count 3 -format end >> $folder/groups_$scene.rpt
    }
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
        > $folder/setup_paths.rpt
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $folder/hold_paths.rpt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/electrical.rpt
}
