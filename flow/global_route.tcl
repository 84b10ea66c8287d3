# -----------------------------------------------------------------------------
# global_route.tcl : global routes, repair on routes, antennas
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design {slow fast}
prepare_optimization
bound_reset_tree
source tools/repair_options.tcl

# Metal2 and Metal3 carry the pin access, so they give up the most capacity
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $report_dir/route_congestion.rpt -verbose

# Repair on the routed wires, with the routes kept up to date. The
# partitions' clock pins are set again on the routed clock tree first.
estimate_parasitics -global_routing
global_route -start_incremental
set block_report {}
if {$::env(BLOCKS) ne ""} {
  set block_report [align_block_clocks vclk $cts_block_clock_pin global_routing]
}
if {[info exists cts_early_macros]} {
  lappend block_report {*}[align_early_clocks global_routing]
}
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
repair_timing -setup -setup_margin $route_setup_margin
# The setup repair can leave a new net long behind its buffer: one drove
# 2.7 mm of a partition's fail mask output at a 3.5 ns slew
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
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
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt

# Antenna diodes. The router writes its congestion report only when some
# gcell edge is over its adjusted capacity, so an old one goes first.
global_route -start_incremental
repair_antennas $route_diode -ratio_margin $route_antenna_margin
detailed_placement
file delete $report_dir/route_congestion.rpt
global_route -end_incremental -congestion_report_file $report_dir/route_congestion.rpt
global_connect
check_placement
set antenna_nets [check_antennas -report_file $report_dir/antenna_global_route.rpt]

# Results
estimate_parasitics -global_routing
report_design_area
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/route_paths.txt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} >> $report_dir/route_paths.txt
set overflow_edges  0
set overflow_tracks 0
if {[file exists $report_dir/route_congestion.rpt]} {
  # The report's capacity is the layer's, before the adjustment; its
  # congestion is the overflow against the adjusted capacity
  foreach {match capacity usage congestion} [regexp -all -inline {capacity:(\d+) usage:(\d+) congestion:(\d+)} \
      [read [open $report_dir/route_congestion.rpt]]] {
    incr overflow_edges
    incr overflow_tracks $congestion
  }
}
puts "global route: overflow $overflow_tracks tracks on $overflow_edges gcell edges"
puts "global route: $antenna_nets antenna nets left"
foreach line $block_report {
  puts "global route: $line"
}
save_design
