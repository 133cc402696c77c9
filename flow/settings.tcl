# merak_demod layout settings, by stage

# Design
set design merak_demod
set ring_macro RM_IHPSG13_2P_512x32_c2_bm_bist
set grid_macro RM_IHPSG13_1P_512x32_c2_bm_bist
set site CoreSite

# Floorplan
# The outline was sized once, from the cell area at RTL freeze at 52% over the L's core, so that a change of a few
# cells does not move the die. The floorplan stops if synthesis gives a utilization outside the starting bounds.
set die_width 2575.68
set die_height 1844.64
set utilization 0.52
set start_utilization {0.47 0.57}
set max_utilization 0.70
set aspect_ratio 1.4
set core_margin 10.0
# The box outline is used because an abstract written from the polygon outline blocks the whole notch.
set outline box
set ring_corner_gap 150.0
# Room between the north arm and the notch for the read data of the two upper ring macros, whose channel has no
# other way out to the east
set north_corridor 40.0
set macro_gap 20.0
set channel_min 40.0
set channel_track_use 0.7
set channel_cell_density 0.5
set macro_halo 10.0
set south_strip 180.0
set corner_depth 300.0
set unit_areas {
    u_fe_ingest corner
    u_search_engine south_west
    u_tracking north_west
    u_decoder_link north_west
    u_ahb_regs south_edge
    u_ncr_timer south_edge
}

# Pins
set pin_layer_horizontal Metal3
set pin_layer_vertical Metal2
set pin_pitch 4.0
set notch_pins {clk_fe rst_fe_n fe_*}
set west_pins {dec_*}
set south_pins {clk_core rst_core_n clk_ncr rst_ncr_n h* clk_scan test_mode scan_en scan_in* scan_out*}

# Routing
set signal_layer_bottom Metal1
set signal_layer_top Metal5
set clock_layer_bottom Metal2

# Power grid
set rail_width 0.44
set strap_horizontal_layer Metal5
set strap_horizontal_width 2.2
set strap_horizontal_pitch 75.6
set strap_vertical_layer TopMetal1
set strap_vertical_width 2.2
set strap_vertical_pitch 75.6
set macro_strap_width 2.0
set macro_strap_pitch 30.0

# Scan
set scan_domains {clk_core clk_fe hclk clk_ncr}
set scan_chain_count 8
set scan_strip 50.0
set scan_swap {sg13g2_dfrbp_1 sg13g2_sdfrbp_1 sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2}
# The synchronizer wrappers name their first stage meta. Any register fed from another domain counts too.
set sync_first_stage {*.meta*}
set scan_buffer sg13g2_buf_4
set scan_fanout 8

# Placement
set dont_use_cells {sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp* sg13g2_dl*}
set tie_low sg13g2_tielo/L_LO
set tie_high sg13g2_tiehi/L_HI
set place_density 0.62
set setup_margin 0.0

# Repair on the clock trees
set port_buffer sg13g2_buf_4
# The SRAMs' inputs allow edges of 0.595 ns at the slow corner, and sign-off reads that corner's wires 12% heavier
# than the flow's estimates. A margin on every net instead strung dozens of buffers along the long reset nets.
set sram_input_slew 0.45
# Hold into IHP's SRAMs needed a margin of 0.1 ns.
set hold_margin 0.1

# Clock trees
set clock_mux_cell sg13g2_mux2_*
set clock_gate_cells {sg13g2_slgcp_1 sg13g2_lgcp_1}
set scan_clock clk_scan
set clock_fanout 8
# Leaf groups wider than this, in um across plus up, gave slow clock edges where registers are sparse.
set clock_leaf_span 80
set clock_gate_levels 3
set clock_leaf_buffer sg13g2_buf_8
set clock_tree_buffer sg13g2_buf_16
set clock_port_buffer sg13g2_buf_16
set clock_pad_buffer sg13g2_buf_4
set clock_pad_delay 0.15
set clock_balance_rounds 10

# Reset trees
set reset_fanout 8
set reset_leaf_buffer sg13g2_buf_4
set reset_tree_buffer sg13g2_buf_8
set reset_inverter sg13g2_inv_4

# Global routing
# Capacity kept back on each layer, as a share of its tracks. The lower layers keep more for pin access. The
# corridor between the north arm and the notch carries about 200 nets north and south, so the upright layers keep
# little back.
set layer_adjustments {Metal1 0.4 Metal2 0.4 Metal3 0.3 Metal4 0.05 Metal5 0.05}
set antenna_diode sg13g2_antennanp
set antenna_margin 30

# Extraction
# The kit's rules are nominal. Each corner's SPEF scales their capacitance as sign-off reads it.
set rc_scales {slow 1.12 typ 1.0 fast 0.88}

# Routed ECO
# Extraction took up to 0.2 ns of hold from the scan paths against the global routes' estimate.
set eco_hold_margin 0.05

# Fill
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
