# merak_demod, scan capture with every reset switched by the tester (release 2.1)

# Scan clock
# In test mode all four clock muxes select clk_scan, so every register of the block, the SRAMs and the clock gates
# run on this one clock, and every path between the domain trees is an ordinary clk_scan path.
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# Test controls
# test_mode rises before the first shift of a test and falls after the last unload, so it is constant across every
# capture and shift edge: all four clock muxes select clk_scan, and the soft reset is masked.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# The tester gets half of the 40 ns cycle on each side of the chip pins, as in shift.
set outside [at_mean_arrival clk_scan]

# Scan enable
# The tester lowers scan_en after the last load edge and raises it again before the first unload edge, so it is
# timed as an input in both directions: through its buffer tree to every scan flop's select pin and to every clock
# gate's test enable, for setup and hold.
set_input_delay {*}$outside -max 20.000 [get_ports scan_en]
set_input_delay {*}$outside -min 0.000 [get_ports scan_en]

# Scan chains
set_input_delay {*}$outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]

# Functional ports
# The tester forces them and strobes them on its own cycle, with the same budget.
set test_inputs [get_ports {fe_i[*] fe_q[*] fe_valid fe_stop_req dec_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 20.000 $test_inputs
set_input_delay {*}$outside -min 0.000 $test_inputs
set test_outputs [get_ports {fe_stop_ack dec_data[*] dec_header dec_last dec_valid hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 20.000 $test_outputs
set_output_delay {*}$outside -min 0.000 $test_outputs

# Reset inputs
# In test mode every reset passes straight through its synchronizer to the asynchronous pins of its domain. The
# tester may assert or release any of the four resets in a capture cycle, changing it with the other inputs, so
# they are timed inputs: recovery and removal at every asynchronous pin that they reach.
set reset_inputs [get_ports {rst_core_n rst_fe_n rst_ncr_n hresetn}]
set_input_delay {*}$outside -max 20.000 $reset_inputs
set_input_delay {*}$outside -min 0.000 $reset_inputs

# A reset switched in a capture cycle changes outputs within that cycle, through the registers that it clears and,
# for hresetn, through the bus slave's response logic without a register. The tester does not strobe the outputs in
# a cycle in which a reset changes, and releases the reset before the first unload edge, so these paths are never
# measured. The scan capture check asserts that its patterns keep this rule.
set_false_path -from $reset_inputs -to [all_outputs]
