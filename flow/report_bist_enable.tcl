# -----------------------------------------------------------------------------
# report_bist_enable.tcl : latest A_BIST_EN arrival at every SRAM of a level
# -----------------------------------------------------------------------------
# A_BIST_EN has no arc in the SRAMs' Liberty, so no timing check reaches it.
# This writes, for each SRAM, the latest arrival of A_BIST_EN from the ideal
# clock edge and the SRAM's clock arrival, at one corner, for
# checks/check_bist_enable.py to hold to the specification's bounds.

source flow/common.tcl
set corner $::env(CORNER)
load_design $corner $::env(MODE_SDC)
extract_routed $build_dir/bist_enable_$corner.spef

# Latest arrival of a data pin's rising or falling edge
proc latest_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set latest ""
  foreach {match value} [regexp -all -inline {[rf] [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  if {$latest eq ""} {
    error "bist enable: no arrival at $pin"
  }
  return $latest
}

set macros [macros_matching *]
if {[llength $macros] == 0} {
  error "bist enable: the level has no SRAM"
}
set report [open $::env(OUTPUT) w]
puts $report [format "%-8s %-32s %-34s %9s %12s" corner macro master clock bist_enable]
foreach inst $macros {
  set name [$inst getName]
  if {[$inst findITerm A_BIST_EN] eq "NULL"} {
    continue
  }
  puts $report [format "%-8s %-32s %-34s %9.3f %12.3f" $corner $name [[$inst getMaster] getName] \
    [slow_arrival vclk [get_pins $name/A_CLK]] [latest_arrival [get_pins $name/A_BIST_EN]]]
}
close $report
