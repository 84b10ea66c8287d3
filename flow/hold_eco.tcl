# -----------------------------------------------------------------------------
# hold_eco.tcl : hold at block and SRAM input pins, on routed wires
# -----------------------------------------------------------------------------

source flow/common.tcl
source tools/route_length.tcl
load_design fast $::env(MODE_SDC)
prepare_optimization
lassign $design_signal_layers bottom_layer top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Pins short of hold
# -----------------------------------------------------------------------------
# The global route's repair leaves these pins its margin, but the routed
# wires, the partitions' clock pins and the SRAMs' early clocks move their
# hold by as much again. Each input pin of a partition or an SRAM short of
# the margin at the fast corner gets a cell in front of it, but for nets
# that the placement keeps as they are. A pin a little short gets the
# smaller cell: a scan_in pin 0.008 ns short took a 0.28 ns delay cell and
# then missed setup at the slow corner in flat timing. Setup at the slow
# corner comes from a session of its own before the ECO, since one session
# extracts one corner.

proc short_pins {} {
  extract_routed $::build_dir/hold_eco_fast.spef
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      # Clock pins belong to the tree
      if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [get_property $pin is_clock]} {
        continue
      }
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $::hold_eco_margin} {
        lappend short [list $iterm $slack $::hold_eco_margin]
      }
    }
  }
  foreach iterm [port_driver_inputs] {
    set slack [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $slack] && $slack < $::hold_eco_port_margin} {
      lappend short [list $iterm $slack $::hold_eco_port_margin]
    }
  }
  return $short
}

# Setup at the slow corner before the ECO, from a session of its own
# (hold_eco_setup.tcl). A cell goes in only where the pin keeps the setup
# margin after the cell's slow delay and those of cells added before it;
# a pin that cannot is left and reported.
set setup_slack {}
set channel [open $::env(SETUP_SLACKS)]
foreach line [split [read $channel] "\n"] {
  if {[string match "#*" $line] || [llength $line] != 2} {
    continue
  }
  lassign $line name slack
  if {$slack eq "INF"} {
    set slack 1e9
  }
  dict set setup_slack $name $slack
}
close $channel
if {[dict size $setup_slack] == 0} {
  error "hold eco: no setup slacks in $::env(SETUP_SLACKS)"
}

proc eco_cell {name slack margin} {
  if {![dict exists $::setup_slack $name]} {
    error "hold eco: no setup slack for $name"
  }
  set room [expr {[dict get $::setup_slack $name] - $::hold_eco_setup_margin}]
  set cells {}
  if {$margin - $slack > $::hold_eco_small_shortfall} {
    lappend cells $::hold_eco_buffer $::hold_eco_buffer_slow_delay
  }
  lappend cells $::hold_eco_small_buffer $::hold_eco_small_buffer_slow_delay
  foreach {cell delay} $cells {
    if {$delay <= $room} {
      dict set ::setup_slack $name [expr {[dict get $::setup_slack $name] - $delay}]
      return $cell
    }
  }
  return ""
}

proc cell_places {} {
  set places {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  return $places
}

# -----------------------------------------------------------------------------
# Repair
# -----------------------------------------------------------------------------

set antenna_before [check_antennas]
set drc_report $report_dir/hold_eco_drc.rpt
file delete $drc_report
set added 0
set log {}
set no_room {}
for {set round 1} {$round <= $hold_eco_rounds} {incr round} {
  set short [short_pins]
  foreach entry $short {
    lassign $entry iterm slack
    puts [format "hold eco: round %d, %s/%s hold %.3f ns" $round \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
  set open_pins 0
  foreach entry $short {
    lassign $entry iterm
    if {![dict exists $no_room [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]} {
      incr open_pins
    }
  }
  if {$open_pins == 0} {
    break
  }

  # Delay cells beside the pins, legalized, then the ECO route of every
  # net they touch or whose cells had to move
  set before [cell_places]
  set touched {}
  global_route -start_incremental
  set padded 0
  foreach entry $short {
    lassign $entry iterm slack margin
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {[dict exists $no_room $pin_name]} {
      continue
    }
    set cell [eco_cell $pin_name $slack $margin]
    if {$cell eq ""} {
      dict set no_room $pin_name $slack
      puts [format "hold eco: %s keeps its hold of %.3f ns, with no setup for a cell" $pin_name $slack]
      continue
    }
    incr padded
    set box [$iterm getBBox]
    set name hold_eco_[incr added]
    lappend touched [$iterm getNet]
    insert_buffer -buffer_cell $cell \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
      -buffer_name $name -net_name $name
    lappend touched [[ord::get_db_block] findNet $name]
    lappend log [list $round [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slack "$name $cell"]
  }
  if {$padded == 0} {
    global_route -end_incremental
    break
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [$inst getLocation]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [$iterm getNet]
        }
      }
    }
  }
  global_connect
  global_route -end_incremental
  foreach net [lsort -unique $touched] {
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose              1
}
set left [short_pins]

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Without an edit the previous stage's report stands
if {![file exists $drc_report]} {
  set previous $report_dir/early_trim_drc.rpt
  if {![file exists $previous]} {
    set previous $report_dir/route_drc.rpt
  }
  file copy $previous $drc_report
}
set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
if {$violations > 0} {
  error "hold eco: $violations router violations left ($drc_report)"
}
set faults [wiring_faults]
if {$faults > 0} {
  error "hold eco: $faults wiring faults"
}
check_placement
set antenna_after [check_antennas -report_file $report_dir/antenna_hold_eco.rpt]
if {$antenna_after > $antenna_before} {
  error "hold eco: antenna nets from $antenna_before to $antenna_after"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set report [open $report_dir/hold_eco.txt w]
puts $report [format "%-6s %-28s %10s  %s" round pin "hold (ns)" cell]
foreach entry $log {
  puts $report [format "%-6s %-28s %10.3f  %s" {*}$entry]
}
foreach entry $left {
  lassign $entry iterm slack
  set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $report [format "%-6s %-28s %10.3f  %s" left $pin_name $slack \
    [expr {[dict exists $no_room $pin_name] ? "no setup for a cell" : "-"}]]
}
puts $report "cells $added  router violations $violations  wiring faults $faults"
close $report
puts "hold eco: $added cells, [llength $left] pins still short of $hold_eco_margin ns"

save_design
