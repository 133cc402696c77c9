# merak_demod, functional mode of the 133.3 MHz grade (release 3.0)
# Release 2.2's functional constraints with clk_core at 7.500 ns. Every bound that those derive from clk_core's
# period (the raw resets' bound and the crossings into and out of clk_core) is derived again from 7.500 ns. The
# setup uncertainty stays at the limits' floor of 0.2553 ns; hold uncertainty, derates, port delays, drive and load
# stay as they are.

# Core clock
create_clock -name clk_core -period 7.500 [get_ports clk_core]
set_clock_uncertainty -setup 0.2553 [get_clocks clk_core]
set_clock_uncertainty -hold 0.050 [get_clocks clk_core]

# Front-end clock
create_clock -name clk_fe -period 12.500 [get_ports clk_fe]
set_clock_uncertainty -setup 0.375 [get_clocks clk_fe]
set_clock_uncertainty -hold 0.050 [get_clocks clk_fe]

# Bus clock
create_clock -name hclk -period 20.000 [get_ports hclk]
set_clock_uncertainty -setup 0.600 [get_clocks hclk]
set_clock_uncertainty -hold 0.050 [get_clocks hclk]

# Network clock
create_clock -name clk_ncr -period 37.037 [get_ports clk_ncr]
set_clock_uncertainty -setup 1.1111 [get_clocks clk_ncr]
set_clock_uncertainty -hold 0.050 [get_clocks clk_ncr]

# Test controls
# Functional mode holds test_mode low, so every clock mux and reset synchronizer takes its functional input.
set_case_analysis 0 [get_ports test_mode]
# scan_en is low outside shift, so the root gate and the dump-register gates follow their functional enables.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# Port drive and load
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

source /opt/signoff/sdc.tcl

# Front end on clk_fe
set outside [at_mean_arrival clk_fe]
set fe_inputs [get_ports {fe_i[*] fe_q[*] fe_valid fe_stop_req}]
set_input_delay {*}$outside -max 4.400 $fe_inputs
set_input_delay {*}$outside -min 0.000 $fe_inputs
set_output_delay {*}$outside -max 4.400 [get_ports fe_stop_ack]
set_output_delay {*}$outside -min 0.000 [get_ports fe_stop_ack]

# Decoder link on clk_core
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max 4.300 [get_ports dec_ready]
set_input_delay {*}$outside -min 0.000 [get_ports dec_ready]
set dec_outputs [get_ports {dec_data[*] dec_header dec_last dec_valid}]
set_output_delay {*}$outside -max 4.300 $dec_outputs
set_output_delay {*}$outside -min 0.000 $dec_outputs

# AHB-Lite on hclk
set outside [at_mean_arrival hclk]
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set_input_delay {*}$outside -max 9.000 $ahb_inputs
set_input_delay {*}$outside -min 0.000 $ahb_inputs
set ahb_outputs [get_ports {hrdata[*] hreadyout hresp}]
set_output_delay {*}$outside -max 9.000 $ahb_outputs
set_output_delay {*}$outside -min 0.000 $ahb_outputs

# Scan ports
# The chains carry nothing while scan_en is low, and shift times their ports against clk_scan. Here the ports only
# keep a bound, the tester's 20 ns, because a port with no delay and a full false path counts as unconstrained.
set_max_delay -ignore_clock_latency -from [get_ports {scan_in[*]}] 20.000
# The scan_in paths are dead in functional mode, so they need no hold check.
set_false_path -hold -from [get_ports {scan_in[*]}]
# The last flop of each chain is a functional register, so scan_out is bounded as scan_in.
set_max_delay -ignore_clock_latency -to [get_ports {scan_out[*]}] 20.000
# The scan_out paths are dead in functional mode, so they need no hold check.
set_false_path -hold -to [get_ports {scan_out[*]}]

# Reset inputs
# Resets assert through the asynchronous clears of their synchronizers and release from those synchronizers, so the
# ports carry no clock. A raw reset also feeds the synchronizers on both sides of every crossing that it clears, so all
# four are bounded at one core period, the shortest, and both sides of a crossing enter reset within one core cycle.
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n rst_fe_n hresetn rst_ncr_n}] 7.500
# Release is timed from the synchronizers, so the ports need no removal check.
set_false_path -hold -from [get_ports {rst_core_n rst_fe_n hresetn rst_ncr_n}]

# Crossings between the functional clocks
# Every crossing is a Gray pointer, a level or a held word behind a synchronizer, so there is no hold relation between
# the clocks. Each pair is bounded by the shorter of its two periods. The bound includes the capturing setup time, so
# a Gray pointer's bits land within less than one source period, and a held word settles within one destination
# period, well before its synchronized qualifier arrives.

# Into clk_core
# From clk_fe: ring write count, descriptor queue write pointer and words.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_core] 7.500
# From clk_fe: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_core]
# From hclk: configuration queue write pointer and words, status acknowledge, soft reset.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core] 7.500
# From hclk: synchronized, no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
# From clk_ncr: wake level.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ncr] -to [get_clocks clk_core] 7.500
# From clk_ncr: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_ncr] -to [get_clocks clk_core]

# Into clk_fe
# From clk_core: descriptor queue read pointer, bounded by its source period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fe] 7.500
# From clk_core: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fe]
# From hclk: soft reset into the front-end reset synchronizers.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_fe] 12.500
# From hclk: synchronized, no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_fe]
# From clk_ncr: start queue write pointer and words, burst window level.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ncr] -to [get_clocks clk_fe] 12.500
# From clk_ncr: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_ncr] -to [get_clocks clk_fe]

# Into hclk
# From clk_core: configuration queue read pointer, status request and held word, core reset state.
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk] 7.500
# From clk_core: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]
# From clk_fe: front-end reset state.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks hclk] 12.500
# From clk_fe: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks hclk]
# From clk_ncr: time-plan queue read pointer, network time request and held word, reset state, plan idle.
set_max_delay -ignore_clock_latency -from [get_clocks clk_ncr] -to [get_clocks hclk] 20.000
# From clk_ncr: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_ncr] -to [get_clocks hclk]

# Into clk_ncr
# From clk_fe: start queue read pointer, bounded by its source period.
set_max_delay -ignore_clock_latency -from [get_clocks clk_fe] -to [get_clocks clk_ncr] 12.500
# From clk_fe: synchronized, no hold relation.
set_false_path -hold -from [get_clocks clk_fe] -to [get_clocks clk_ncr]
# From hclk: time-plan queue write pointer and words, network time acknowledge, soft reset, and the window and
# wake leads, which software changes only while the time plan is idle. Bounded by the source period.
set_max_delay -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_ncr] 20.000
# From hclk: synchronized or static, no hold relation.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_ncr]
