# -----------------------------------------------------------------------------
# hold_eco_setup.tcl : setup at the slow corner of the pins that the hold ECO
# may pad, in a session of its own, since one session extracts one corner
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design slow $::env(MODE_SDC)
extract_routed $::build_dir/hold_eco_slow.spef

set count 0
set channel [open $::env(OUTPUT) w]
puts $channel "# pin, setup slack at the slow corner (ns), written by flow/hold_eco_setup.tcl"
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set name [$inst getName]/[[$iterm getMTerm] getName]
    set slack [get_property [get_pins $name] slack_max]
    if {![string is double -strict $slack]} {
      # Unconstrained pins carry no setup check
      set slack INF
    }
    puts $channel "$name $slack"
    incr count
  }
}
foreach iterm [port_driver_inputs] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  set slack [get_property [get_pins $name] slack_max]
  if {![string is double -strict $slack]} {
    set slack INF
  }
  puts $channel "$name $slack"
  incr count
}
close $channel
if {$count == 0} {
  error "hold eco setup: no block or SRAM input pin"
}
puts "hold eco setup: $count pins"
