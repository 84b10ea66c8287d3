# -----------------------------------------------------------------------------
# spares.tcl : spare cells in the base, placed after global placement
# -----------------------------------------------------------------------------
# A cluster's inputs are tied low through its own tie cells, eight pins at
# most on each to keep to the kit's fanout limit. The flop's RESET_B is tied
# high and its clock low. Gates and ties are dont_touch, flops are not,
# because a dont_touch flop stops the clock tree builder.

# Standard cells per window, from the global placement
proc spare_logic_bins {block window} {
  set bins [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    set key "[expr {[$box xCenter] / $window}],[expr {[$box yCenter] / $window}]"
    dict incr bins $key
  }
  return $bins
}

# Rows of the core, the macros and blockages over them, and the x spans of
# the level's routing lanes
proc spare_obstacles {block} {
  set rows [lmap row [$block getRows] {$row getBBox}]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    lappend obstacles [$blockage getBBox]
  }
  set lanes {}
  if {[info exists ::place_spare_lanes]} {
    foreach {x0 x1} $::place_spare_lanes {
      lappend lanes [dbu $x0] [dbu $x1]
    }
  }
  return [list $rows $obstacles $lanes]
}

# A row holds the point, and no macro, blockage or lane covers it
proc spare_in_row {x y} {
  lassign $::spare_area rows obstacles lanes
  set in_row 0
  foreach box $rows {
    if {$x >= [$box xMin] && $x < [$box xMax] && $y >= [$box yMin] && $y < [$box yMax]} {
      set in_row 1
      break
    }
  }
  if {!$in_row} {
    return 0
  }
  foreach box $obstacles {
    if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
      return 0
    }
  }
  foreach {x0 x1} $lanes {
    if {$x >= $x0 && $x <= $x1} {
      return 0
    }
  }
  return 1
}

# Regular grid over the logic area, then extra points beside the units
proc spare_points {block} {
  set ::spare_area [spare_obstacles $block]
  set window [dbu $::place_spare_window]
  set bins [spare_logic_bins $block $window]
  set core [$block getCoreArea]
  set pitch_x [dbu [lindex $::place_spare_pitch 0]]
  set pitch_y [dbu [lindex $::place_spare_pitch 1]]
  set points {}
  for {set y [expr {[$core yMin] + $pitch_y / 2}]} {$y < [$core yMax]} {incr y $pitch_y} {
    for {set x [expr {[$core xMin] + $pitch_x / 2}]} {$x < [$core xMax]} {incr x $pitch_x} {
      set key "[expr {$x / $window}],[expr {$y / $window}]"
      if {[dict exists $bins $key] && [dict get $bins $key] >= $::place_spare_min_cells
          && [spare_in_row $x $y]} {
        lappend points [list $x $y regular [dict get $bins $key]]
      }
    }
  }
  # The count is held: the grid points whose windows hold the most cells
  if {[llength $points] < $::place_spare_regular} {
    error "spares: [llength $points] grid points qualify, $::place_spare_regular needed"
  }
  set points [lrange [lsort -integer -decreasing -stride 4 -index 3 [concat {*}$points]] 0 [expr {4 * $::place_spare_regular - 1}]]
  set points [lmap {x y kind cells} $points {list $x $y $kind}]
  # Beside each unit: at its own cells nearest its centre, half a window apart
  set spacing [expr {$window / 2}]
  foreach unit $::place_spare_units {
    set centres {}
    foreach inst [$block getInsts] {
      if {[string match "$unit.*" [$inst getName]] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend centres [list [$box xCenter] [$box yCenter]]
      }
    }
    if {[llength $centres] == 0} {
      error "spares: no cell of unit $unit"
    }
    set cx [expr {([tcl::mathop::+ {*}[lmap c $centres {lindex $c 0}]]) / [llength $centres]}]
    set cy [expr {([tcl::mathop::+ {*}[lmap c $centres {lindex $c 1}]]) / [llength $centres]}]
    set ranked [lsort -integer -index 2 [lmap c $centres {
      list {*}$c [expr {abs([lindex $c 0] - $cx) + abs([lindex $c 1] - $cy)}]
    }]]
    set chosen {}
    foreach candidate $ranked {
      if {[llength $chosen] == $::place_spare_dense} {
        break
      }
      lassign $candidate x y
      set apart 1
      foreach point [concat $points $chosen] {
        if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) < $spacing} {
          set apart 0
          break
        }
      }
      if {$apart && [spare_in_row $x $y]} {
        lappend chosen [list $x $y $unit]
      }
    }
    if {[llength $chosen] < $::place_spare_dense} {
      error "spares: only [llength $chosen] of $::place_spare_dense clusters fit beside $unit"
    }
    lappend points {*}$chosen
  }
  return $points
}

proc spare_tie {block master_name pin name x y} {
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm $pin] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return [list $inst $net]
}

proc insert_spares {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set points [spare_points $block]
  set cluster 0
  set gates {}
  set ties {}
  set tie_nets {}
  set counts [dict create]
  foreach point $points {
    lassign $point x y kind
    set low_pins {}
    set high_pins {}
    set index 0
    foreach {master_name count} $::place_spare_cluster {
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "spares: no cell $master_name"
      }
      for {set i 0} {$i < $count} {incr i} {
        set inst [odb::dbInst_create $block $master spare_${cluster}_${index}_$master_name]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr index
        dict incr counts $master_name
        set is_flop [expr {[$master isSequential]}]
        if {!$is_flop} {
          lappend gates $inst
        }
        foreach mterm [$master getMTerms] {
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          if {$is_flop && [$mterm getName] eq "RESET_B"} {
            lappend high_pins [$inst findITerm RESET_B]
          } else {
            lappend low_pins [$inst findITerm [$mterm getName]]
          }
        }
      }
    }
    # Tie cells, eight pins at most on each
    set tie 0
    for {set first 0} {$first < [llength $low_pins]} {incr first $::place_spare_tie_fanout} {
      lassign [spare_tie $block sg13g2_tielo L_LO spare_${cluster}_tielo_$tie $x $y] inst net
      foreach iterm [lrange $low_pins $first [expr {$first + $::place_spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $inst
      lappend tie_nets $net
      incr tie
    }
    if {[llength $high_pins] > 0} {
      lassign [spare_tie $block sg13g2_tiehi L_HI spare_${cluster}_tiehi_0 $x $y] inst net
      foreach iterm $high_pins {
        $iterm connect $net
      }
      lappend ties $inst
      lappend tie_nets $net
    }
    puts [format "spares: cluster %2d at (%.1f, %.1f) um, %s" $cluster [microns $x] [microns $y] $kind]
    incr cluster
  }
  global_connect

  # Gates and ties stay as they are through every repair; flops stay free
  set_dont_touch [get_cells [lmap inst [concat $gates $ties] {$inst getName}]]
  set_dont_touch [get_nets [lmap net $tie_nets {$net getName}]]

  set spare_cells 0
  dict for {master count} $counts {
    puts "spares: $count $master"
    incr spare_cells $count
  }
  puts "spares: $cluster clusters, $spare_cells spare cells and [llength $ties] tie cells"
  return $cluster
}
