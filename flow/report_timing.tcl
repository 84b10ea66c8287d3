# -----------------------------------------------------------------------------
# report_timing.tcl : placed timing of one mode at the slow corner
# -----------------------------------------------------------------------------

source flow/common.tcl
set mode $::env(MODE)
load_design slow $::env(MODE_SDC)
estimate_parasitics -placement

# Worst endpoints of each group, then the worst path in full
set paths $report_dir/timing_paths_$mode.txt
report_checks -path_delay max -sort_by_slack -group_path_count 10 -endpoint_path_count 1 -format end > $paths
report_checks -path_delay max -sort_by_slack -group_path_count 1 -fields {slew capacitance fanout} >> $paths

set wns [sta::worst_slack -max]
set tns [sta::total_negative_slack -max]
set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %-6s worst_slack %7.3f ns  wns %7.3f ns  tns %9.3f ns" $level $mode $wns \
  [expr {min(0.0, $wns)}] $tns]
close $report
