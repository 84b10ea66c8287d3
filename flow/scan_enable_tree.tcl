# -----------------------------------------------------------------------------
# scan_enable_tree.tcl : balanced buffer tree on the scan enable
# -----------------------------------------------------------------------------

# Placement repair buffers a net of a few thousand loads by fanout and wire
# length, which left scan_en as a chain of up to 36 buffer levels. The tree
# is rebuilt here: the loads are cut into clusters of at most
# scan_tree_fanout by halving along the longer side, each cluster gets a
# buffer at its centre, and the buffers are clustered again up to the port's
# input buffer.

proc scan_tree_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Cells that the layout tool added on the net, down to the first other cell
proc scan_tree_walk {net} {
  set loads {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {_(buf|inv)_} $master] && ![string match {_*} [$inst getName]]} {
      set inverting [string match {*_inv_*} $master]
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal]} {
          lassign [scan_tree_walk [$pin getNet]] below_loads below_cells
          foreach {load polarity} $below_loads {
            lappend loads $load [expr {$polarity ^ $inverting}]
          }
          lappend cells $inst {*}$below_cells
        }
      }
    } else {
      lappend loads $iterm 0
    }
  }
  return [list $loads $cells]
}

# Groups of at most size, by halving along the longer side
proc scan_tree_clusters {points size} {
  if {[llength $points] <= $size} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 1 0}]
  set ys [lmap point $points {lindex $point 1 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) >=
                  ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $points]
  set half [expr {[llength $sorted] / 2}]
  return [concat [scan_tree_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
                 [scan_tree_clusters [lrange $sorted $half end] $size]]
}

proc build_scan_enable_tree {port fanout buffers} {
  set block [ord::get_db_block]
  set root_net [[$block findBTerm $port] getNet]

  # The port's input buffer stays as the root, beside the port's diode
  set root_buffer ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isInputSignal] && [string match *_buf_* [[[$iterm getInst] getMaster] getName]]} {
      set root_buffer [$iterm getInst]
    }
  }
  if {$root_buffer eq ""} {
    error "scan enable tree: $port drives no input buffer"
  }
  foreach pin [$root_buffer getITerms] {
    if {[$pin isOutputSignal]} {
      set top_net [$pin getNet]
    }
  }

  lassign [scan_tree_walk $top_net] loads cells
  foreach {load polarity} $loads {
    if {$polarity} {
      error "scan enable tree: [[$load getInst] getName] sees scan enable inverted"
    }
  }

  # Loads onto the top net, then the old tree goes
  foreach {load polarity} $loads {
    $load disconnect
    $load connect $top_net
  }
  foreach inst $cells {
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {[$pin isOutputSignal] && $net ne "NULL" && $net ne $top_net} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # Levels from the loads upwards
  set points [lmap {load polarity} $loads {list $load [scan_tree_centre $load]}]
  set level 0
  while {[llength $points] > $fanout} {
    set master [[ord::get_db] findMaster [lindex $buffers [expr {min($level, [llength $buffers] - 1)}]]]
    set next {}
    set index 0
    foreach cluster [scan_tree_clusters $points $fanout] {
      set name scan_tree_${level}_$index
      set buffer [odb::dbInst_create $block $master ${name}_buf]
      set net [odb::dbNet_create $block $name]
      set x 0
      set y 0
      foreach point $cluster {
        lassign $point iterm centre
        $iterm disconnect
        $iterm connect $net
        set x [expr {$x + [lindex $centre 0]}]
        set y [expr {$y + [lindex $centre 1]}]
      }
      set x [expr {$x / [llength $cluster]}]
      set y [expr {$y / [llength $cluster]}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      foreach pin [$buffer getITerms] {
        if {[$pin isOutputSignal]} {
          $pin connect $net
        } elseif {[$pin isInputSignal]} {
          $pin connect $top_net
          lappend next [list $pin [list $x $y]]
        }
      }
      incr index
    }
    set points $next
    incr level
  }
  global_connect
  puts "scan enable tree: [llength $cells] repair cells replaced, [expr {[llength $loads] / 2}] loads, $level levels"
}
