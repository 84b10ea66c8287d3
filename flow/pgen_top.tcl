# -----------------------------------------------------------------------------
# pgen_top.tcl : top settings by stage
# -----------------------------------------------------------------------------

# Design
set design_signal_layers       {Metal2 TopMetal1}
set design_pin_layers          {Metal2 Metal4}

# Floorplan
# Start: synthesized cells at their scan twins' size and the SRAMs, over the
# region; the height is the fewest whole rows that reach the target
set floorplan_utilization      0.62
set floorplan_start_bounds     {0.610 0.620}
set floorplan_spare_cells      300
set floorplan_die_width        3600.0
set floorplan_core_inset       {4.80 5.04}
set floorplan_height_step      3.78
set floorplan_max_area         7.0e6
set floorplan_blocks           u_part*
set floorplan_block_edge       10.0
set floorplan_block_gap        40.0
set floorplan_block_halo       4.0
set floorplan_macro_halo       4.0
set floorplan_row_min_width    30.0
# Process and temperature monitor: x from the west die edge, depth from the north edge
set floorplan_keepout_x        {1400.0 1700.0}
set floorplan_keepout_depth    200.0
# Instruction banks as a 2 x 2 cluster: west column even, east column odd,
# lower row turned so that both rows face the fetch and decode channel
set floorplan_iram             {
  *u_iram_e0*  MX  0 0
  *u_iram_o0*  MX  1 0
  *u_iram_e1*  R0  0 1
  *u_iram_o1*  R0  1 1
}
set floorplan_iram_channel     40.0
set floorplan_iram_gap         40.0
set floorplan_iram_east        120.0
# Fail log pair side by side east of the keep-out, pins facing south
set floorplan_flog             {
  *u_flog_info*  R0  0
  *u_flog_mask*  R0  1
}
set floorplan_flog_gap         12.0
set floorplan_flog_west        12.0
# South strip of port buffers: rows for one buffer a port at this fill
set floorplan_strip_buffer     sg13g2_buf_2
set floorplan_strip_fill       0.15

# Scan
set scan_chains                8
set scan_max_length            700
set scan_first_port            32
set scan_swap                  {
  sg13g2_dfrbpq_1  sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2  sg13g2_sdfrbpq_2
}
set scan_sync_first_stage      {*sync_stage1*}
set scan_port_domain           vclk
set scan_port_exclude          {u_loader.word_addr* u_loader.phase* u_seq.pair_* u_seq.fetch_* u_flog.read_data*}

# Pins
set pins_south_prefixes        {fmt_ cmp_}
set pins_ahb_patterns          {ahb_*}
set pins_ahb_region            {20.0 400.0}
set pins_min_distance          2
set pins_strip_clearance       0.24
set pins_least_stretch         30.0

# Grid
set grid_rail_width            0.44
set grid_tm1_width             2.20
set grid_tm1_pitch             75.60
set grid_tm1_offset            13.60
set grid_tm2_width             5.00
set grid_tm2_pitch             60.00
set grid_tm2_offset            30.00
set grid_gap_spacing           2.00
set grid_sram_m5_width         2.00
set grid_sram_m5_pitch         20.16
set grid_strip_tie_width       2.00
set grid_strip_tie_pitch       40.0
set grid_strip_pair_width      4.00
set grid_strip_pair_inset      1.00
set grid_strip_tie_end         1.00
set grid_strip_tie_room        1.64
# TopMetal1 straps whose stacks are thinned in the instruction SRAMs' channels
set grid_thin_columns          {694.0 1223.2}
set grid_thin_reach            10.0
set grid_thin_keep             2

# Placement
set place_density              0.64
set place_input_diode          ""
set place_facing_distance      30.0
set place_beside_distance      6.0
set place_beside_pins          {
  {u_rst.part_stage2[0]} u_part0 vrst_n
  {u_rst.part_stage2[1]} u_part1 vrst_n
  {u_rst.part_stage2[2]} u_part2 vrst_n
  {u_rst.part_stage2[3]} u_part3 vrst_n
}
set place_output_buffer        sg13g2_buf_2
set place_kept_port_buffers    {vrst_n hrst_n}
set place_block_input_buffer   sg13g2_buf_8
set place_route_adjustments    {Metal2 0.60 Metal3 0.45 Metal4 0.20 Metal5 0.15 TopMetal1 0.15}
# Spare cells (specification, section 10.6): one cluster's mix, a regular
# grid over the logic area, and extra clusters beside the units most likely
# to change
set place_spare_cluster        {sg13g2_inv_1 3 sg13g2_buf_2 1 sg13g2_buf_4 1 sg13g2_nand2_1 3 sg13g2_nor2_1 2 sg13g2_a21oi_1 1 sg13g2_o21ai_1 2 sg13g2_mux2_1 1 sg13g2_sdfrbpq_1 1}
set place_spare_tie_fanout     8
set place_spare_window         50.0
set place_spare_min_cells      40
set place_spare_pitch          {400.0 100.0}
set place_spare_regular        9
set place_spare_units          {u_ahb u_bridge u_loader}
set place_spare_dense          2
# No cluster in the passage under the keep-out, the strip's narrowest cut
# for east-west wires, where a cluster's ties cross the TopMetal1 strap columns
set place_spare_lanes          {1400.0 1700.0}

# Clock tree
set cts_buffers                {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer            sg13g2_buf_16
set cts_cluster_size           8
set cts_max_skew               0.15
set cts_max_fanout             8
set cts_scan_buffers           {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_block_clock_pin        vclk
set cts_block_buffers          {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_block_tolerance        0.03
# The partitions' registers meet the top's mean arrival, so that the port
# budgets count from one arrival whether the partitions are timed as views
# or flat
set cts_block_lead             0.0
set cts_block_chain_limit      8
# Fail log macros at least 0.75 ns ahead of their capture registers, the
# instruction macros aimed at the middle of their window at the slow corner
# (specification, section 11). The fail log's lead shrinks by about 0.1 ns
# on the routes, and its earliest read data register stands 0.13 ns before
# their mean: a lead of 1.00 ns at the tree left that register 0.64 ns of
# skew against the 0.71 ns that the read needs.
set cts_early_macros           {*u_flog_*.u_macro 1.10 least *u_iram_*.u_macro 0.74 aim}
set cts_early_clock_pins       {A_CLK A_BIST_CLK}
# Registers that each early macro group leads
set early_clock_captures       {*u_flog_*.u_macro u_flog.read_data* *u_iram_*.u_macro u_seq.pair_*}
set cts_early_buffer           sg13g2_buf_8
set cts_early_buffer_sizes     {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set cts_early_buffer_delay     0.15
set cts_early_tolerance        0.05
set cts_early_trim_buffer      sg13g2_buf_2
set cts_early_trim_step        0.08
set cts_early_trim_stages      4
# The tree and the global routes set an aimed lead long by this much, since
# the trim on the routed wires can only take a lead down, and detailed
# routing shortened one by 0.03 ns below its window
set cts_early_aim_margin       0.06

# Repair after the tree and on global routes
set repair_setup_margin        0.45
set repair_hold_margin         0.10
set repair_hold_buffer_percent 40
set repair_slew_margin         40
set repair_cap_margin          10

# Routing
# Metal4 and Metal5 hold no cell pins and no grid outside the SRAMs, and the
# via stacks of the TopMetal1 straps are taken off their capacity already,
# which leaves the passage under the keep-out three tracks short in each
# strap column. A further cut would count those tracks twice. Metal3 keeps
# 0.25: at 0.30 the channel under the instruction SRAMs and the gap between
# partitions 1 and 2 were short of Metal3 tracks.
set route_adjustments          {Metal2 0.40 Metal3 0.25 Metal4 0.0 Metal5 0.0 TopMetal1 0.0}
# With the flow's extraction set to sign-off's, the routed setup agrees
# within 2% of the period (run 21), so the margin covers only the detailed
# route's detours
set route_setup_margin         0.20
set route_diode                sg13g2_antennanp
set route_antenna_margin       20

# Early clock trim on the routed wires
# An aimed lead outside the window about its amount is trimmed to within the
# tolerance of it. The rate is the slow lead lost per micron of detour on an
# early buffer's output net, 0.14 to 0.28 ps/um on release 2.1's routed top.
# Where the router cannot lay a detour, sg13g2_buf_4 is the early buffer's
# slower size: behind a trim buffer it added 0.011 ns, where sg13g2_buf_2
# and sg13g2_buf_1 unload the trim buffer by as much as they add.
set early_trim_window          0.01
set early_trim_tolerance       0.005
set early_trim_detour_rate     0.00022
set early_trim_detour_limit    500.0
set early_trim_length_margin   5.0
set early_trim_buffer          sg13g2_buf_4
set early_trim_rounds          6
set early_trim_clock_slew      0.20

# Hold at the partitions' and SRAMs' input pins on the routed wires. The
# flow's extraction read the fail log SRAM's worst data pin 0.008 ns below
# sign-off: 0.06 keeps it above release 2.1's +0.058 ns. A pin short by
# up to 0.03 ns takes sg13g2_buf_1 (about 0.04 ns fast, 0.12 ns slow) in
# place of the delay cell (0.28 ns slow), whose slow delay cost a scan_in
# pin 0.060 ns of setup in flat timing.
set hold_eco_margin            0.06
set hold_eco_small_shortfall   0.03
set hold_eco_small_buffer      sg13g2_buf_1
set hold_eco_buffer            sg13g2_dlygate4sd1_1
# Slow-corner delays counted against a pin's setup, rounded up from the
# routed cells (0.28 ns and 0.12 ns), and the setup each pin keeps. The
# scan_in pins' window is narrow: kept at 0.15 ns, a pin left at +0.048 ns
# of hold in sign-off, under release 2.1's +0.058 ns; sign-off reads these
# pins' setup about 0.09 ns better than the flow.
set hold_eco_buffer_slow_delay 0.35
set hold_eco_small_buffer_slow_delay 0.15
set hold_eco_setup_margin      0.10
set hold_eco_rounds            3
# Flat timing counts a scan_out port's hold from the register nearest the
# mean of both levels, a partition register that the fast corner clocks
# later than the top's own reference. That read scan_out[27] 0.171 ns
# below the top's view (run 32's first build), and every scan_out port has
# over 2 ns of setup, so the ports are padded to 0.25 ns in the top's view.
set hold_eco_ports             {scan_out*}
set hold_eco_port_margin       0.25

# Final
set final_fill_cells           {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8}

# Checks
set check_south_prefixes       {fmt_ cmp_}
set check_facing_pairs         {*u_iram_e0* *u_iram_e1* *u_iram_o0* *u_iram_o1*}
set check_south_row            {*u_flog_info* *u_flog_mask*}
set check_columns              0
set check_column_macros        {}
