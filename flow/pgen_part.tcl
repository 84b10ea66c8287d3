# -----------------------------------------------------------------------------
# pgen_part.tcl : partition settings by stage
# -----------------------------------------------------------------------------

# Design
set design_signal_layers       {Metal2 Metal5}
set design_pin_layers          {Metal2 Metal4}

# Floorplan
# Start: synthesized cells at their scan twins' size and the SRAMs, over the
# region; the height is the fewest whole rows that reach the target
set floorplan_utilization      0.62
set floorplan_start_bounds     {0.610 0.620}
set floorplan_spare_cells      420
set floorplan_die_width        880.0
set floorplan_core_inset       {2.40 2.52}
set floorplan_height_step      3.78
set floorplan_macro_halo       4.0
set floorplan_back_gap         20.0
# Columns west to east: bank pattern, then the orientation that turns its pins to the channel
set floorplan_columns          {
  *u_vram_e0*  R90
  *u_vram_e1*  R270
  *u_vram_o0*  R90
  *u_vram_o1*  R270
}

# Scan
set scan_chains                8
set scan_max_length            700
set scan_first_port            0
set scan_swap                  {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_sync_first_stage      {*sync_stage1*}
set scan_port_exclude          {}

# Pins
set pins_south_groups          {fmt_drive_level fmt_drive_enable fmt_strobe_enable fmt_timing_set cmp_high cmp_low}
set pins_min_distance          2

# Grid
set grid_rail_width            0.44
set grid_top_width             2.20
set grid_top_pitch             30.24
set grid_top_offset            10.0
set grid_metal5_width          1.60
set grid_metal5_pitch          75.60
set grid_metal5_offset         9.45
set grid_rail_via_columns      2

# Placement
# At 0.57 the grade's registers and repair crowded the vector banks' read
# nets under the Metal5 strap rows at x = 150 to 300 um (6 tracks of global
# route overflow); 0.54 spreads them and left none in a trial
set place_density              0.54
set place_beside_pins          {}
set place_input_diode          sg13g2_antennanp
set place_facing_distance      0.0
set place_output_buffer        sg13g2_buf_4
set place_route_adjustments    {Metal2 0.60 Metal3 0.45 Metal4 0.20 Metal5 0.15}
# Spare cells (specification, section 10.6): one cluster's mix, a regular
# grid over the logic area, and extra clusters beside the units most likely
# to change
set place_spare_cluster        {sg13g2_inv_1 3 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 2 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
set place_spare_tie_fanout     8
set place_spare_window         50.0
set place_spare_min_cells      40
set place_spare_pitch          {180.0 180.0}
set place_spare_regular        17
set place_spare_units          {u_cmp u_plslave}
set place_spare_dense          2

# Clock tree
set cts_buffers                {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer            sg13g2_buf_16
set cts_cluster_size           8
set cts_max_skew               0.15
set cts_max_fanout             8
set cts_early_macros           {}
set cts_scan_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# Repair after the tree and on global routes
set repair_setup_margin        0.20
set repair_hold_margin         0.15
set repair_hold_buffer_percent 40
set repair_slew_margin         20
set repair_cap_margin          10
# The reset pin's bound in test_mode (common.tcl, bound_reset_tree): the
# functional period less the top's part from its port to this pin, which
# flat timing reads at up to 3.05 ns at the slow corner at 6.666 ns
set repair_reset_port          vrst_n
set repair_reset_bound         3.566

# Routing
set route_adjustments          {Metal2 0.40 Metal3 0.30 Metal4 0.10 Metal5 0.10}
set route_setup_margin         0.10
set route_diode                sg13g2_antennanp
set route_antenna_margin       20

# Hold at the SRAMs' input pins on the routed wires. The global route's
# repair leaves them 0.15 ns, but the routed wires took a vector bank data
# pin to 0.088 ns in the flow's extraction and +0.114 ns in sign-off,
# below release 2.1's +0.126 ns; the pins short of 0.13 ns have 2.9 ns of
# setup or more at the slow corner.
set hold_eco_margin            0.13
set hold_eco_small_shortfall   0.03
set hold_eco_small_buffer      sg13g2_buf_1
set hold_eco_buffer            sg13g2_dlygate4sd1_1
# Slow-corner delays counted against a pin's setup, rounded up from the
# routed cells (0.28 ns and 0.12 ns), and the setup each pin keeps
set hold_eco_buffer_slow_delay 0.35
set hold_eco_small_buffer_slow_delay 0.15
set hold_eco_setup_margin      0.10
set hold_eco_rounds            3

# Final
set final_fill_cells           {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Checks
set check_south_prefixes       {fmt_ cmp_}
set check_facing_pairs         {*u_vram_e0* *u_vram_e1* *u_vram_o0* *u_vram_o1*}
set check_columns              1
set check_column_macros        *u_vram_*
