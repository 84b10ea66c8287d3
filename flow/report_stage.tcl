# -----------------------------------------------------------------------------
# report_stage.tcl : slack of one mode at one corner
# -----------------------------------------------------------------------------

source flow/common.tcl
set mode  $::env(MODE)
set stage $::env(STAGE)

# One corner a session, as sign-off times it: with several loaded, the port
# budgets' reference register is a compromise between the corners
set corner $::env(CORNER)
load_design $corner $::env(MODE_SDC)

# Parasitics as far as the stage has wires
switch $::env(PARASITICS) {
  placement      { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  extraction     { extract_routed $build_dir/${stage}_$corner.spef }
}

set setup_slack [sta::worst_slack -max]
set setup_tns   [sta::total_negative_slack -max]
set hold_slack  [sta::worst_slack -min]
set hold_tns    [sta::total_negative_slack -min]
set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %-16s %-6s %-5s setup: worst %7.3f wns %7.3f tns %9.3f  hold: worst %7.3f wns %7.3f tns %9.3f" \
  $level $stage $mode $corner $setup_slack [expr {min(0.0, $setup_slack)}] $setup_tns \
  $hold_slack [expr {min(0.0, $hold_slack)}] $hold_tns]
close $report

set paths $report_dir/${stage}_${mode}_$corner.paths
report_checks -path_delay max -group_path_count 3 -format end > $paths
report_checks -path_delay min -group_path_count 3 -format end >> $paths
report_checks -path_delay max -group_path_count 1 -fields {slew capacitance fanout} >> $paths
report_checks -path_delay min -group_path_count 1 -fields {slew capacitance fanout} >> $paths
