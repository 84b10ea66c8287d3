# -----------------------------------------------------------------------------
# hold_eco.tcl : hold at the partitions' input pins, on routed wires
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
# wires and the partitions' clock pins move their hold by as much again.
# Each pin short of the margin at the fast corner gets a delay cell in
# front of it, but for nets that the placement keeps as they are. Their setup at the slow corner is left to the stage reports
# and sign-off, since one session extracts one corner.

set block_masters [split_words $::env(BLOCKS)]

proc short_pins {} {
  extract_routed $::build_dir/hold_eco_fast.spef
  set short {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::block_masters} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] isDoNotTouch]} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $::hold_eco_margin} {
        lappend short [list $iterm $slack]
      }
    }
  }
  return $short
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

set drc_report $report_dir/hold_eco_drc.rpt
file delete $drc_report
set added 0
set log {}
for {set round 1} {$round <= $hold_eco_rounds} {incr round} {
  set short [short_pins]
  foreach entry $short {
    lassign $entry iterm slack
    puts [format "hold eco: round %d, %s/%s hold %.3f ns" $round \
      [[$iterm getInst] getName] [[$iterm getMTerm] getName] $slack]
  }
  if {[llength $short] == 0} {
    break
  }

  # Delay cells beside the pins, legalized, then the ECO route of every
  # net they touch or whose cells had to move
  set before [cell_places]
  set touched {}
  global_route -start_incremental
  foreach entry $short {
    lassign $entry iterm slack
    set box [$iterm getBBox]
    set name hold_eco_[incr added]
    lappend touched [$iterm getNet]
    insert_buffer -buffer_cell $hold_eco_buffer \
      -load_pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] \
      -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
      -buffer_name $name -net_name $name
    lappend touched [[ord::get_db_block] findNet $name]
    lappend log [list $round [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slack $name]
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

if {![file exists $drc_report]} {
  file copy $report_dir/early_trim_drc.rpt $drc_report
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
  puts $report [format "%-6s %-28s %10.3f  %s" left [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $slack -]
}
puts $report "delay cells $added  router violations $violations  wiring faults $faults"
close $report
puts "hold eco: $added delay cells, [llength $left] pins still short of $hold_eco_margin ns"

save_design
