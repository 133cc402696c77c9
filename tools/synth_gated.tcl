# Release 2.0 synthesis with gatesyn: synth.tcl on the gating view (scripts/gating_view.py), with clock gates
# inferred on the enable registers, the hints that the equivalence proof needs and each gate's enable slack.
set gate_cell sg13g2_slgcp_1

# A group narrower than three registers costs more in the gate's own clock pin than its registers save while the
# gate is open half the time (design plan, Clock gating).
set gate_min_bits 3

# Registers that keep their multiplexers. The group that the overrun check enables would turn the worst func path
# into a gate's enable miss. The clock control decides the root gate on the free branch. hclk's registers are
# nearly all port registers of the bus, and gates spread over the die deepened its tree by a level.
set gate_except {u_burst_sequencer/count_overruns* u_burst_sequencer/burst_cycles* u_burst_sequencer/header_freq*
                 u_burst_sequencer/header_offsets* u_core_clock_control/* u_ahb_regs/* u_config_queue.storage*}

# A release that keeps its own list (GATING_EXCEPT, a pattern a line) replaces this one.
if {[info exists ::env(GATING_EXCEPT)] && $::env(GATING_EXCEPT) ne ""} {
    set file [open $::env(GATING_EXCEPT)]
    set gate_except [lsearch -all -inline -not -regexp [split [read $file] \n] {^\s*(#|$)}]
    close $file
    puts "clock gating: [llength $gate_except] patterns kept from $::env(GATING_EXCEPT)"
}

# The raw resets name the registers' resets, and a gate whose enable is unknown in reset is shut by that reset.
set_reset_inputs {rst_core_n rst_fe_n hresetn rst_ncr_n}

proc gating_setup {} {
    # Placeholders of the view stay as placed, for the netlist step that restores the RTL's cells
    set placeholders [get_cells {u_soft_reset_view u_*_raw_view u_*_pair_view *clock_mux.u_mux *reset_sync.u_bypass}]
    puts "clock gating: [llength $placeholders] placeholders held"
    set_dont_touch $placeholders

    # Synchronizer stages and the ring's Gray count keep their names for the crossing check, unjoined
    set_dont_touch [get_cells {*reset_sync.meta* *reset_sync.sync* u_fe_ingest/write_count_gray*}]

    set_clock_gating -cells $::gate_cell -min_bits $::gate_min_bits -shut_in_reset -except $::gate_except
}

source [file join [file dirname [info script]] synth.tcl]
write_hints $out_dir/hints

# Enable slack of every gate, inferred and placed by the RTL
set gates [get_cells -hierarchical -filter "ref_name == $gate_cell" *]
puts "clock gating: [llength $gates] gates"
report_checks -to [get_pins -of_objects $gates -filter "name == GATE"] -group_count 100000 -format end \
    > $out_dir/gate_enable_slack.rpt
