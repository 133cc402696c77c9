# merak_demod, scan shift

# Scan clock
create_clock -name clk_scan -period 40.000 [get_ports clk_scan]
set_clock_uncertainty -setup 1.200 [get_clocks clk_scan]
set_clock_uncertainty -hold 0.050 [get_clocks clk_scan]

# Test controls
# Shift holds test_mode high, so all four clock muxes select clk_scan and every reset synchronizer is bypassed.
set_case_analysis 1 [get_ports test_mode]
# scan_en stays high for the whole shift, which also holds every clock gate open.
set_case_analysis 1 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Scan chains on clk_scan
# The tester gets half of the 40 ns shift cycle on each side of the chip pins.
set outside [at_mean_arrival clk_scan]
set_input_delay {*}$outside -max 20.000 [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0.000 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max 20.000 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0.000 [get_ports {scan_out[*]}]

# Functional ports on clk_scan
# The tester drives and strobes them on its own cycle too, with the same budget.
set test_inputs [get_ports {fe_i[*] fe_q[*] fe_valid fe_stop_req dec_ready hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 20.000 $test_inputs
set_input_delay {*}$outside -min 0.000 $test_inputs
set test_outputs [get_ports {fe_stop_ack dec_data[*] dec_header dec_last dec_valid hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 20.000 $test_outputs
set_output_delay {*}$outside -min 0.000 $test_outputs

# Reset inputs
# In test mode every reset passes straight through its synchronizer to the flops, and through the bus logic to
# hreadyout and hresp. The tester drives a reset at the start of a clk_scan cycle, so it must settle within that
# period, and at the outputs within the 20 ns left before their strobe.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n hresetn rst_ncr_n}] 40.000
# Resets stay inactive while the chains shift, so release needs no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n hresetn rst_ncr_n}]
