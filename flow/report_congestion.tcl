# -----------------------------------------------------------------------------
# report_congestion.tcl : trial global route of the placed design
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization

# Adjustments as for the later routing stage: Metal2 and Metal3 carry the pin
# access, so they give up the most
foreach {layer adjustment} $place_route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt

# Summary: gcell edges over their adjusted capacity, by direction
set channel [open $report_dir/congestion.rpt]
set text [read $channel]
close $channel
set report [open $::env(OUTPUT) w]
puts $report [format "%-10s horizontal %5d  vertical %5d  congested gcell edges" $level \
  [regexp -all {violation type: Horizontal congestion} $text] [regexp -all {violation type: Vertical congestion} $text]]
close $report
