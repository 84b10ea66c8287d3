# -----------------------------------------------------------------------------
# detail_route.tcl : detailed routing on the global routes
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization
lassign $design_signal_layers bottom_layer top_layer

detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $report_dir/route_drc.rpt \
  -verbose              1

check_antennas -report_file $report_dir/antenna_detail_route.rpt
save_design
