# -----------------------------------------------------------------------------
# check_floorplan.tcl : placed design against the floorplan and scan targets
# -----------------------------------------------------------------------------

source flow/common.tcl
set design_file $::env(INPUT)

if {[file extension $design_file] eq ".def"} {
  read_lefs
  read_def $design_file
} else {
  read_db $design_file
}

set block [ord::get_db_block]
set faults {}

# Misses listed in the pending file stay printed but do not fail the check
set pending_keys {}
if {[file exists signoff/pending]} {
  set pending_file [open signoff/pending]
  foreach line [split [read $pending_file] "\n"] {
    if {[regexp {^\s*([^#\s:]+)\s} $line -> key]} {
      lappend pending_keys $key
    }
  }
  close $pending_file
}

proc fault {text {key ""}} {
  set name "check_floorplan_${::level}_$key"
  if {$key ne "" && [lsearch -exact $::pending_keys $name] >= 0} {
    puts "OPEN  $text (pending as $name)"
    return
  }
  lappend ::faults $text
  puts "FAIL  $text"
}

proc pass {text} {
  puts "pass  $text"
}

proc box_area {box} {
  return [expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}]
}

proc overlap {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc corners {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set die [$block getDieArea]
set die_width  [microns [expr {[$die xMax] - [$die xMin]}]]
set die_height [microns [expr {[$die yMax] - [$die yMin]}]]

# -----------------------------------------------------------------------------
# Starting utilization and spare cells
# -----------------------------------------------------------------------------
# The start counts the synthesized cells at their scan twins' size and the
# SRAMs, which the floorplan stage records, over the region: the core of a
# partition, or the top's strip north of the partitions less the keep-out.
# Spare and repair cells are counted apart. A DEF carries no record, so there
# the placed cells stand in for it.

set cell_area  0.0
set macro_area 0.0
set spare_cells 0
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL}} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    incr spare_cells
  }
  if {[info exists floorplan_blocks] && [string match $floorplan_blocks [$inst getName]]} {
    lappend partitions $inst
  }
}
set part_top [$die yMin]
foreach inst $partitions {
  set part_top [expr {max($part_top, [[$inst getBBox] yMax])}]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] in {CORE_SPACER CORE_ANTENNACELL} || $inst in $partitions ||
      [[$inst getBBox] yMin] < $part_top || [string match spare_* [$inst getName]]} {
    continue
  }
  set area [box_area [$inst getBBox]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

if {[llength $partitions] == 0} {
  set region_area [box_area [$block getCoreArea]]
} else {
  lassign $floorplan_keepout_x keepout_x0 keepout_x1
  set region_area [expr {$die_width * [microns [expr {[$die yMax] - $part_top}]] - ($keepout_x1 - $keepout_x0) * $floorplan_keepout_depth}]
}
set start_property [odb::dbDoubleProperty_find $block floorplan_start_area]
if {$start_property ne "NULL"} {
  set start_area [$start_property getValue]
  set basis "recorded at floorplan"
} elseif {[file extension $design_file] eq ".def"} {
  set start_area [expr {$cell_area + $macro_area}]
  set basis "of the placed cells, as a DEF records none"
} else {
  set start_area 0.0
  fault "no start area was recorded at floorplan" start
}
lassign $floorplan_start_bounds start_min start_max
if {$start_area > 0} {
  set start [expr {$start_area / $region_area}]
  set text [format "start %.4f: %.0f um2 %s over a region of %.0f um2" $start $start_area $basis $region_area]
  if {$start < $start_min || $start > $start_max} {
    fault "$text, outside $start_min to $start_max" utilization
  } else {
    pass "$text, within $start_min to $start_max"
  }
}
set row_area [expr {[microns [expr {[[$block getCoreArea] xMax] - [[$block getCoreArea] xMin]}]] * $floorplan_height_step}]
if {[llength $partitions] > 0} {
  set row_area [expr {$die_width * $floorplan_height_step}]
}
if {$start_area > 0 && $start_area / ($region_area - $row_area) <= $floorplan_utilization} {
  fault [format "a region one row lower, %.0f um2, still holds the start at %.2f" [expr {$region_area - $row_area}] \
    $floorplan_utilization] utilization
}
pass [format "placed utilization of the region %.3f, spare cells apart" [expr {($cell_area + $macro_area) / $region_area}]]

if {$spare_cells != $floorplan_spare_cells} {
  fault "$spare_cells spare cells, not $floorplan_spare_cells" spares
} else {
  pass "$spare_cells spare cells"
}

# -----------------------------------------------------------------------------
# Outline, partitions and keep-out (top)
# -----------------------------------------------------------------------------

if {[llength $partitions] > 0} {
  set die_area [expr {$die_width * $die_height}]
  if {$die_area > $floorplan_max_area} {
    fault [format "die %.0f x %.0f um is %.3f mm2, over %.1f mm2" $die_width $die_height [expr {$die_area / 1e6}] \
      [expr {$floorplan_max_area / 1e6}]]
  } else {
    pass [format "die %.0f x %.0f um, %.3f mm2" $die_width $die_height [expr {$die_area / 1e6}]]
  }
  set aspect [expr {$die_width / $die_height}]
  if {$aspect < 1.6 || $aspect > 2.4} {
    fault [format "die aspect %.2f is not about 2:1" $aspect]
  } else {
    pass [format "die aspect %.2f" $aspect]
  }

  if {[llength $partitions] != 4} {
    fault "[llength $partitions] partitions, expected four"
  }

  # Channels: the south strip, the side margins and the gaps between partitions
  set west [microns [expr {[[[lindex $partitions 0] getBBox] xMin] - [$die xMin]}]]
  set east [microns [expr {[$die xMax] - [[[lindex $partitions end] getBBox] xMax]}]]
  foreach {side width} [list west $west east $east] {
    if {$width > $floorplan_block_gap} {
      fault [format "%s margin of %.1f um is over %.0f um" $side $width $floorplan_block_gap]
    } else {
      pass [format "%s margin %.1f um" $side $width]
    }
  }
  set previous ""
  foreach inst $partitions {
    set box [$inst getBBox]
    set south [microns [expr {[$box yMin] - [$die yMin]}]]
    if {$south > $floorplan_block_gap} {
      fault [format "%s stands %.1f um from the south edge" [$inst getName] $south]
    } else {
      pass [format "%s stands %.1f um from the south edge" [$inst getName] $south]
    }
    if {$previous ne ""} {
      set gap [microns [expr {[$box xMin] - [[$previous getBBox] xMax]}]]
      if {$gap < 0 || $gap > $floorplan_block_gap} {
        fault [format "%s and %s are %.1f um apart" [$previous getName] [$inst getName] $gap]
      } else {
        pass [format "%s and %s are %.1f um apart" [$previous getName] [$inst getName] $gap]
      }
    }
    set previous $inst
  }

  # Keep-out: found in the layout as the TopMetal1 obstruction at the north
  # edge, at its place, off the die's center and over no gap between partitions
  set keepout [list [dbu $keepout_x0] [expr {[$die yMax] - [dbu $floorplan_keepout_depth]}] [dbu $keepout_x1] [$die yMax]]
  set found {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "TopMetal1" && [$box yMax] >= [$die yMax]} {
      lappend found [corners $box]
    }
  }
  if {[llength $found] != 1} {
    fault "[llength $found] keep-out obstructions at the north edge, expected one"
  } elseif {[lindex $found 0] ne $keepout} {
    lassign [lindex $found 0] x0 y0 x1 y1
    fault [format "keep-out at x = %.1f to %.1f, %.1f deep, expected x = %.1f to %.1f, %.1f deep" [microns $x0] [microns $x1] \
      [microns [expr {$y1 - $y0}]] $keepout_x0 $keepout_x1 $floorplan_keepout_depth]
  } else {
    pass [format "keep-out at x = %.1f to %.1f, %.1f deep" $keepout_x0 $keepout_x1 $floorplan_keepout_depth]
  }
  set found_x0 [dbu $keepout_x0]
  set found_x1 [dbu $keepout_x1]
  if {[llength $found] == 1} {
    lassign [lindex $found 0] found_x0 y0 found_x1 y1
  }
  set offset [microns [expr {($found_x0 + $found_x1) / 2 - ([$die xMin] + [$die xMax]) / 2}]]
  if {abs($offset) < [microns [expr {$found_x1 - $found_x0}]] / 2} {
    fault [format "keep-out center is %.1f um from the die's, so it spans the center line" $offset]
  } else {
    pass [format "keep-out center is %.1f um %s of the die's" [expr {abs($offset)}] [expr {$offset < 0 ? "west" : "east"}]]
  }
  set covered {}
  foreach left [lrange $partitions 0 end-1] right [lrange $partitions 1 end] {
    set gap_x0 [[$left getBBox] xMax]
    set gap_x1 [[$right getBBox] xMin]
    if {$found_x0 < $gap_x1 && $gap_x0 < $found_x1} {
      lappend covered "[$left getName] to [$right getName]"
    }
  }
  if {[llength $covered] > 0} {
    fault "keep-out covers the gap [lindex $covered 0]"
  } else {
    pass "keep-out covers no gap between partitions"
  }

  # Nothing of the level's own in the keep-out but TopMetal2
  set intruders {}
  foreach inst [$block getInsts] {
    if {[overlap $keepout [corners [$inst getBBox]]]} {
      lappend intruders "cell [$inst getName]"
    }
  }
  foreach row [$block getRows] {
    if {[overlap $keepout [corners [$row getBBox]]]} {
      lappend intruders "row [$row getName]"
    }
  }
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "TopMetal2"} {
          continue
        }
        if {[overlap $keepout [corners $sbox]]} {
          lappend intruders "shape of [$net getName]"
        }
      }
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne "TopMetal2" && [overlap $keepout [corners $box]]} {
          lappend intruders "pin [$bterm getName]"
        }
      }
    }
  }
  if {[llength $intruders] > 0} {
    fault "keep-out holds [llength $intruders] objects, such as [lindex $intruders 0]"
  } else {
    pass "keep-out is empty"
  }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set wrong {}
set counted 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set wanted north
  foreach prefix $check_south_prefixes {
    if {[string match ${prefix}* $name]} {
      set wanted south
    }
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0} {
    lappend wrong "$name unplaced"
    continue
  }
  set box [$bterm getBBox]
  set side other
  if {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$side ne $wanted} {
    lappend wrong "$name on the $side edge"
  }
  incr counted
}
if {[llength $wrong] > 0} {
  fault "[llength $wrong] pins off their edge, such as [lindex $wrong 0]"
} else {
  pass "$counted pins on their edges"
}

# -----------------------------------------------------------------------------
# Macro orientation: each pair faces across its channel
# -----------------------------------------------------------------------------

# Side of a macro on which its signal pins lie
proc pin_side {inst} {
  set box [$inst getBBox]
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set pin [$iterm getBBox]
    set sum_x [expr {$sum_x + ([$pin xMin] + [$pin xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$pin yMin] + [$pin yMax]) / 2.0}]
    incr count
  }
  set x [expr {($sum_x / $count - [$box xMin]) / ([$box xMax] - [$box xMin])}]
  set y [expr {($sum_y / $count - [$box yMin]) / ([$box yMax] - [$box yMin])}]
  if {$x > 0.9} { return east }
  if {$x < 0.1} { return west }
  if {$y > 0.9} { return north }
  if {$y < 0.1} { return south }
  return none
}

foreach {pattern_a pattern_b} $check_facing_pairs {
  set a [macros_matching $pattern_a]
  set b [macros_matching $pattern_b]
  if {[llength $a] != 1 || [llength $b] != 1} {
    fault "no single pair of macros for $pattern_a and $pattern_b"
    continue
  }
  set box_a [[lindex $a 0] getBBox]
  set box_b [[lindex $b 0] getBBox]
  set side_a [pin_side [lindex $a 0]]
  set side_b [pin_side [lindex $b 0]]
  if {[$box_a xMax] <= [$box_b xMin]} {
    set facing [expr {$side_a eq "east" && $side_b eq "west"}]
  } elseif {[$box_b xMax] <= [$box_a xMin]} {
    set facing [expr {$side_a eq "west" && $side_b eq "east"}]
  } elseif {[$box_a yMax] <= [$box_b yMin]} {
    set facing [expr {$side_a eq "north" && $side_b eq "south"}]
  } else {
    set facing [expr {$side_a eq "south" && $side_b eq "north"}]
  }
  set names "[short_name [lindex $a 0]] pins $side_a, [short_name [lindex $b 0]] pins $side_b"
  if {!$facing} {
    fault "macros do not face each other: $names"
  } else {
    pass "macros face each other: $names"
  }
}
# Macros in a row along the north edge with their pins turned south
if {[info exists check_south_row] && [llength $check_south_row] > 0} {
  set row_y {}
  set names {}
  foreach pattern $check_south_row {
    foreach inst [macros_matching $pattern] {
      lappend names [short_name $inst]
      lappend row_y [[$inst getBBox] yMin]
      if {[pin_side $inst] ne "south"} {
        fault "[short_name $inst] pins [pin_side $inst], expected south"
      }
    }
  }
  if {[llength $names] != [llength $check_south_row]} {
    fault "[llength $names] macros for the south-facing row, expected [llength $check_south_row]"
  } elseif {[llength [lsort -unique $row_y]] != 1} {
    fault "macros [join $names {, }] do not stand in one row"
  } else {
    pass "macros [join $names {, }] stand in one row, pins south"
  }
}
if {$check_columns} {
  foreach inst [macros_matching $check_column_macros] {
    if {[pin_side $inst] ni {east west}} {
      fault "[short_name $inst] does not stand as a column with pins on its side"
    }
  }
}

# -----------------------------------------------------------------------------
# Routing layers
# -----------------------------------------------------------------------------

set limits_file signoff/$level.limits.toml
set limits [read [open $limits_file]]
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
  fault "no routing top layer in $limits_file"
} elseif {[lindex $design_signal_layers end] ne $top_layer} {
  fault "signal layers end on [lindex $design_signal_layers end], the limit is $top_layer"
} else {
  pass "signal layers [join $design_signal_layers -], limit $top_layer"
}
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        lappend high [$bterm getName]
      }
    }
  }
}
if {[llength $high] > 0} {
  fault "[llength $high] signal pins above $top_layer, such as [lindex $high 0]"
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------
# Each chain is traced from its scan input through the scan data pins.

proc is_sync_first_stage {inst} {
  foreach pattern $::scan_sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

# The next flop of a chain, or the scan output, behind repair buffers and inverters
proc scan_successor {net out_port} {
  set nets [list $net]
  set seen {}
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      set name [$bterm getName]
      if {$name eq $out_port || ($out_port eq "" && [string match scan_out* $name])} {
        return [list "" 1]
      }
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return [list $inst 0]
      }
      if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      }
    }
  }
  return [list "" 0]
}

# Spare flops stay off the chains with their scan pins on a tie cell
proc tied {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

set scan_flops 0
set spare_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  if {[string match spare_* [$inst getName]]} {
    if {[tied [$inst findITerm SCD]] && [tied [$inst findITerm SCE]]} {
      incr spare_flops
    } else {
      fault "spare flop [$inst getName] has a scan pin off its tie"
    }
  } else {
    incr scan_flops
  }
}
pass "$spare_flops spare flops are off the chains, with their scan pins tied"
set on_chains 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [expr {$scan_first_port + $chain}]
  set bterm [$block findBTerm "scan_in\[$port\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fault "scan_in\[$port\] starts no chain"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  set ended 0
  while {$length <= 2 * $scan_max_length} {
    lassign [scan_successor $net "scan_out\[$port\]"] next ended
    if {$next eq ""} {
      break
    }
    incr length
    set last $next
    set domain [clock_root [$next findITerm CLK]]
    if {$domain ni $domains} {
      lappend domains $domain
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  incr on_chains $length
  set text "chain $port: $length flops on [join $domains ,]"
  if {!$ended} {
    fault "$text, not ending at scan_out\[$port\]"
  } elseif {$length > $scan_max_length} {
    fault "$text, over $scan_max_length"
  } elseif {[llength $domains] != 1} {
    fault "$text, more than one clock domain"
  } elseif {$last ne "" && [is_sync_first_stage $last]} {
    fault "$text, ending on the first stage of a synchronizer"
  } else {
    pass $text
  }
}
# Partition chains end on top flops at their scan_out pins
set tails 0
set open_tails 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![string match scan_out* [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set net [$iterm getNet]
    set ended 0
    for {set step 0} {$step < 4} {incr step} {
      lassign [scan_successor $net ""] next ended
      if {$next eq ""} {
        break
      }
      incr tails
      set net [[$next findITerm Q] getNet]
    }
    if {!$ended} {
      incr open_tails
    }
  }
}
if {$open_tails > 0} {
  fault "$open_tails partition scan outputs reach no scan_out port"
} elseif {$tails > 0} {
  pass "$tails top flops end the partitions' chains"
}
incr on_chains $tails

if {$on_chains != $scan_flops} {
  fault "$on_chains of $scan_flops scan flops are on the chains"
} else {
  pass "all $scan_flops scan flops are on the chains"
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $faults] > 0} {
  puts "check_floorplan $level: FAIL, [llength $faults] faults"
  exit 1
}
puts "check_floorplan $level: PASS"
