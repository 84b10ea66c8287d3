# -----------------------------------------------------------------------------
# report_early_clocks.tcl : early macro clocks against their registers
# -----------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(CORNER)
load_design $corner $::env(MODE_SDC)
extract_routed $build_dir/early_clocks_$corner.spef

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival vclk $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

set report [open $::env(OUTPUT) w]
puts $report [format "%-8s %-32s %9s %9s %9s" corner macro clock registers lead]
foreach {pattern capture} $early_clock_captures {
  set registers [get_pins -of_objects [get_cells $capture] -filter "name == CLK"]
  if {[llength $registers] == 0} {
    error "early clocks: no register matches $capture"
  }
  set register_arrival [mean_arrival $registers]
  foreach inst [macros_matching $pattern] {
    set clock [slow_arrival vclk [get_pins [$inst getName]/A_CLK]]
    puts $report [format "%-8s %-32s %9.3f %9.3f %9.3f" $corner [$inst getName] $clock $register_arrival \
      [expr {$register_arrival - $clock}]]
  }
}
close $report
