# Release 2.2: release 2.0's trees, with smaller buffers one level above the leaves
source [file join [file dirname [file normalize [info script]]] .. gated trees.tcl]

# A buffer one level above the leaves drives a handful of leaves and gates close by, so where a release sets
# clock_branch_buffer it takes that cell in place of the upper levels' sg13g2_buf_16, at about half the internal power.
rename build_tree_buffered build_tree_uniform
proc build_tree_buffered {source pins prefix fanout leaf_master tree_master {joins {}} {leaf_span 0}} {
    set tree [build_tree_uniform $source $pins $prefix $fanout $leaf_master $tree_master $joins $leaf_span]
    if {[info exists ::clock_branch_buffer] && [lindex $tree 2] > 2} {
        set master [[ord::get_db] findMaster $::clock_branch_buffer]
        set block [ord::get_db_block]
        foreach name [lsearch -all -inline -glob [lindex $tree 3] ${prefix}_1_*] {
            [$block findInst $name] swapMaster $master
        }
    }
    return $tree
}
