# Scan flop swap

source $::env(FLOW_DIR)/settings.tcl
source $::env(FLOW_DIR)/open.tcl
set reports $::env(REPORT_DIR)

open_stage $::env(STAGE_DIR)/../grid/grid.odb
set block [ord::get_db_block]
set db [ord::get_db]

set enable_net [[$block findBTerm scan_en] getNet]
if {$enable_net eq "NULL"} { error "scan_en drives nothing" }

# A scan twin keeps every pin of its flop and adds SCD and SCE, so the flop is built anew under its own name, in
# its own placement group.
set twins [dict create {*}$scan_swap]
set swapped [dict create]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![dict exists $twins $master_name]} continue
    set scan_master [$db findMaster [dict get $twins $master_name]]
    set name [$inst getName]
    set twin [odb::dbInst_create $block $scan_master "${name}__scan"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [[$iterm getMTerm] getName]
        $iterm disconnect
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $enable_net
    set group [$inst getGroup]
    if {$group ne "NULL"} { $group addInst $twin }
    odb::dbInst_destroy $inst
    $twin rename $name
    dict incr swapped $master_name
}

# Flops that have no twin stop the flow, since the chains would miss them.
set left {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] && ![string match sg13g2_sdf* [$master getName]] && ![$master isBlock]
        && ![string match *lgcp* [$master getName]]} {
        lappend left "[$inst getName] ([$master getName])"
    }
}
if {[llength $left]} { error "flops without a scan twin: [lrange $left 0 9]" }

set report [open $reports/scan_swap.rpt w]
dict for {master count} $swapped { puts $report "$master [dict get $twins $master] $count" }
close $report

global_connect
save_stage scan
