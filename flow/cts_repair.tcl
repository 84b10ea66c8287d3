# -----------------------------------------------------------------------------
# cts_repair.tcl : setup and hold repair behind the clock tree
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design {slow fast}
prepare_optimization
bound_reset_tree
source tools/repair_options.tcl
estimate_parasitics -placement

# Electrical repair, then setup at the slow corner and hold at both. Slew
# and load keep a margin for the routed wires, which the estimate undercounts. The SRAM
# address and data pins ask for up to 0.9 ns of hold at the slow corner, so
# hold repair pads them with delay cells; the margin covers the later wires.
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $repair_setup_margin
# Hold at the partitions' input pins waits for the routed wires
# (hold_eco.tcl): padded here for the margin, a scan_in pin took a 0.77 ns
# delay cell and then missed setup at the slow corner
set block_inputs [block_input_nets]
foreach net $block_inputs {
  $net setDoNotTouch 1
}
repair_timing -hold -hold_margin $repair_hold_margin -max_buffer_percent $repair_hold_buffer_percent
foreach net $block_inputs {
  $net setDoNotTouch 0
}
detailed_placement
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/cts_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/cts_paths.txt
save_design
