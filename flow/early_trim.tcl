# -----------------------------------------------------------------------------
# early_trim.tcl : early SRAM clocks trimmed on the routed wires
# -----------------------------------------------------------------------------

source flow/common.tcl
source tools/route_length.tcl
load_design slow $::env(MODE_SDC)
prepare_optimization
lassign $design_signal_layers bottom_layer top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# -----------------------------------------------------------------------------
# Leads
# -----------------------------------------------------------------------------
# Measured as make early-clocks measures them: the routed wires extracted at
# the slow corner, the mean arrival at the capture registers less the
# arrival at the macro's clock pin.

set early_macros {}
foreach {pattern early rule} $cts_early_macros {
  set capture [dict get $early_clock_captures $pattern]
  set registers [get_pins -of_objects [get_cells $capture] -filter "name == CLK"]
  if {[llength $registers] == 0} {
    error "early trim: no register matches $capture"
  }
  set found [macros_matching $pattern]
  if {[llength $found] == 0} {
    error "early trim: no macro matches $pattern"
  }
  foreach inst $found {
    lappend early_macros [list $inst $registers $early $rule]
  }
}

proc clock_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  if {![regexp {\(vclk \^\) r (-?[\d.]+):(-?[\d.]+)} $text]} {
    error "early trim: no rising vclk arrival at [get_full_name $pin]"
  }
  return [slow_arrival vclk $pin]
}

proc measure_leads {} {
  extract_routed $::build_dir/early_trim_slow.spef
  set leads {}
  foreach entry $::early_macros {
    lassign $entry inst registers
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [clock_arrival $pin]}]
    }
    set mean [expr {$total / [llength $registers]}]
    set clock [clock_arrival [get_pins [$inst getName]/A_CLK]]
    dict set leads [$inst getName] [list $clock $mean [expr {$mean - $clock}]]
  }
  return $leads
}

proc lead_of {leads inst} {
  return [lindex [dict get $leads [$inst getName]] 2]
}

# The trim buffer that drives an early buffer, if any
proc trim_buffer_before {buffer} {
  foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match *_trim_* [[$iterm getInst] getName]]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc routed_length {net} {
  set wire [$net getWire]
  return [expr {$wire eq "NULL" ? 0.0 : [microns [$wire getLength]]}]
}

# A buffer's input net that feeds nothing else, so that a new size reroutes
# none of the tree's shared nets
proc private_input {buffer} {
  set net [[$buffer findITerm A] getNet]
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]
  return [expr {[llength $loads] == 1 && [llength [$net getBTerms]] == 0}]
}

set before [measure_leads]
set leads $before
set antenna_before [check_antennas]

# -----------------------------------------------------------------------------
# Trim
# -----------------------------------------------------------------------------
# An aimed lead outside the window is trimmed to within the tolerance of its
# amount. A long lead gets a detour on its early buffer's output net, which
# no other sink shares. The first length comes from the measured rate, later
# ones from the macro's own last two measurements. Where the router cannot
# lay the length asked, a buffer with a private input net takes the slower
# size. A short lead loses the trim buffer in front of its early buffer
# and is trimmed again. Leads inside the window are left as they are.

set history {}
set asked {}
set limited {}
set advanced {}
set drc_report $report_dir/early_trim_drc.rpt
file delete $drc_report
for {set round 1} {$round <= $early_trim_rounds} {incr round} {
  set detours {}
  set resized {}
  set shortened {}
  foreach entry $early_macros {
    lassign $entry inst registers early rule
    set name [$inst getName]
    if {$rule ne "aim" || $name in $limited} {
      continue
    }
    set lead [lead_of $leads $inst]
    set miss [expr {$lead - $early}]
    set band [expr {[dict exists $asked $name] ? $early_trim_tolerance : $early_trim_window}]
    if {abs($miss) <= $band} {
      continue
    }
    set buffer [early_buffer_of $inst]
    set net [[$buffer findITerm X] getNet]
    set length [routed_length $net]
    # A short lead loses the trim buffer in front of its early buffer, if
    # it has one, and is trimmed again from there
    if {![dict exists $asked $name] && $miss < 0} {
      if {$name ni $advanced && [trim_buffer_before $buffer] ne ""} {
        lappend advanced $name
        lappend shortened [list $name $buffer]
        continue
      }
      puts [format "early trim: %s leads by %.3f ns, short of %.3f ns, left as it is" $name $lead $early]
      lappend limited $name
      continue
    }
    dict lappend history $name [list $length $lead]

    # The router fell short of the length asked last round
    if {[dict exists $asked $name] && $length < [dict get $asked $name] - $early_trim_length_margin && $miss > 0} {
      if {[[$buffer getMaster] getName] ne $early_trim_buffer && [private_input $buffer]} {
        lappend resized [list $name $buffer]
        dict set history $name {}
        continue
      }
      puts [format "early trim: %s routed %.1f of %.1f um, lead %.3f ns" $name $length [dict get $asked $name] $lead]
      lappend limited $name
      continue
    }

    set rate $early_trim_detour_rate
    set points [dict get $history $name]
    if {[llength $points] >= 2} {
      lassign [lindex $points end-1] last_length last_lead
      if {abs($length - $last_length) > $early_trim_length_margin &&
          ($last_lead - $lead) / ($length - $last_length) > 0} {
        set rate [expr {($last_lead - $lead) / ($length - $last_length)}]
      }
    }
    set target [expr {max(0.0, min($early_trim_detour_limit, $length + $miss / $rate))}]
    if {$target <= $length && $miss > 0} {
      puts [format "early trim: %s at the detour limit of %.0f um, lead %.3f ns" $name $early_trim_detour_limit $lead]
      # A buffer faster than the slower size, as the global route may leave
      # one, takes that size before the lead is left long
      if {[regexp {_(\d+)$} [[$buffer getMaster] getName] -> drive] && [regexp {_(\d+)$} $early_trim_buffer -> slower] &&
          $drive > $slower && [private_input $buffer]} {
        lappend resized [list $name $buffer]
        dict set history $name {}
        continue
      }
      lappend limited $name
      continue
    }
    lappend detours [list $name $net $target]
  }
  if {[llength $detours] == 0 && [llength $resized] == 0 && [llength $shortened] == 0} {
    break
  }

  # Edits, then the ECO route of the nets they touch
  set touched {}
  global_route -start_incremental
  foreach entry $resized {
    lassign $entry name buffer
    replace_cell [$buffer getName] $early_trim_buffer
    lappend touched [[$buffer findITerm A] getNet] [[$buffer findITerm X] getNet]
    lappend detours [list $name [[$buffer findITerm X] getNet] [dict get $asked $name]]
    puts "early trim: round $round, [$buffer getName] to $early_trim_buffer"
  }
  foreach entry $shortened {
    lassign $entry name buffer
    set trim [[trim_buffer_before $buffer] getName]
    remove_buffers [get_cells $trim]
    lappend touched [[$buffer findITerm A] getNet]
    puts "early trim: round $round, $trim taken out before [$buffer getName]"
  }
  global_route -end_incremental
  foreach detour $detours {
    lassign $detour name net target
    lappend touched $net
    route_least_length $net $target
    dict set asked $name $target
    puts [format "early trim: round %d, %s at least %.1f um" $round [$net getName] $target]
  }
  foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer \
    -output_drc           $drc_report \
    -verbose              1
  set leads [measure_leads]
  foreach entry $early_macros {
    set inst [lindex $entry 0]
    set net [[[early_buffer_of $inst] findITerm X] getNet]
    puts [format "early trim: round %d, %-32s lead %.3f ns, wire %.1f um" $round [$inst getName] \
      [lead_of $leads $inst] [routed_length $net]]
  }
}

# -----------------------------------------------------------------------------
# Checks
# -----------------------------------------------------------------------------

# Without an edit the detailed route's own report stands
if {![file exists $drc_report]} {
  file copy $report_dir/route_drc.rpt $drc_report
}
set violations [regexp -all -line {^\s*violation type:} [read [open $drc_report]]]
if {$violations > 0} {
  error "early trim: $violations router violations left ($drc_report)"
}
set faults [wiring_faults]
if {$faults > 0} {
  error "early trim: $faults wiring faults"
}
set antenna_after [check_antennas -report_file $report_dir/antenna_early_trim.rpt]
if {$antenna_after > $antenna_before} {
  error "early trim: antenna nets from $antenna_before to $antenna_after"
}

# Clock slew at every early macro's clock pins
set worst_slew 0.0
foreach entry $early_macros {
  set inst [lindex $entry 0]
  foreach pin_name $cts_early_clock_pins {
    set pin [get_pins [$inst getName]/$pin_name]
    foreach property {slew_max_rise slew_max_fall} {
      set worst_slew [expr {max($worst_slew, [get_property $pin $property])}]
    }
  }
}
if {$worst_slew > $early_trim_clock_slew} {
  error [format "early trim: clock slew %.3f ns at an early macro, over %.2f ns" $worst_slew $early_trim_clock_slew]
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set report [open $report_dir/early_trim.txt w]
puts $report [format "%-8s %-8s %-32s %9s %9s %9s" stage corner macro clock registers lead]
foreach {stage figures} [list before $before after $leads] {
  foreach entry $early_macros {
    set name [[lindex $entry 0] getName]
    lassign [dict get $figures $name] clock mean lead
    puts $report [format "%-8s %-8s %-32s %9.3f %9.3f %9.3f" $stage slow $name $clock $mean $lead]
  }
}
puts $report ""
puts $report [format "%-32s %-14s %11s %11s" macro buffer "wire (um)" "asked (um)"]
foreach entry $early_macros {
  set inst [lindex $entry 0]
  set buffer [early_buffer_of $inst]
  set net [[$buffer findITerm X] getNet]
  set target [expr {[dict exists $asked [$inst getName]] ? [format %.1f [dict get $asked [$inst getName]]] : "-"}]
  puts $report [format "%-32s %-14s %11.1f %11s" [$inst getName] [[$buffer getMaster] getName] [routed_length $net] $target]
}
puts $report ""
puts $report [format "rounds %d  router violations %d  wiring faults %d  antenna nets %d  worst clock slew %.3f ns" \
  [expr {$round - 1}] $violations $faults $antenna_after $worst_slew]
close $report

foreach entry $early_macros {
  lassign $entry inst registers early rule
  set lead [lead_of $leads $inst]
  puts [format "early trim: %-32s lead %.3f ns, before %.3f ns" [$inst getName] $lead [lead_of $before $inst]]
  if {$rule eq "aim" && abs($lead - $early) > $early_trim_window} {
    puts [format "early trim: %s misses %.3f ns by %.3f ns" [$inst getName] $early [expr {$lead - $early}]]
  }
}

save_design
