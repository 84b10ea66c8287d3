# -----------------------------------------------------------------------------
# check_macro_supply.tcl : every macro supply pin shape under a grid via
# -----------------------------------------------------------------------------

# Cuts of the grid that land on each layer, by net
proc landing_cuts {net} {
  set cuts {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      lappend cuts [[$via getBottomLayer] getName] [$sbox getBox]
    }
  }
  return $cuts
}

proc overlaps {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

set block [ord::get_db_block]
set supply_faults 0
set report [open $report_dir/macro_supply.txt w]
puts $report [format "%-44s %-10s %7s %7s" instance pin shapes reached]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set cuts [landing_cuts $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set transform [odb::dbTransform]
    $transform setOrient [$inst getOrient]
    $transform setOffset [$inst getOrigin]
    set shapes {}
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach geometry [$mpin getGeometry] {
        set box [$geometry getBox]
        $transform apply $box
        set hit 0
        foreach {cut_layer cut_box} $cuts {
          if {$cut_layer eq [[$geometry getTechLayer] getName] && [overlaps $box $cut_box]} {
            set hit 1
            break
          }
        }
        lappend shapes [list $box $hit]
      }
    }

    # A shape that lies inside a reached shape of the same pin is reached too
    set reached 0
    foreach shape $shapes {
      lassign $shape box hit
      foreach other $shapes {
        lassign $other outer outer_hit
        if {$outer_hit && [$outer contains $box]} {
          set hit 1
          break
        }
      }
      incr reached $hit
    }
    set shapes [llength $shapes]
    puts $report [format "%-44s %-10s %7d %7d" [$inst getName] [[$iterm getMTerm] getName] $shapes $reached]
    if {$reached < $shapes} {
      incr supply_faults
    }
  }
}
close $report

if {$supply_faults > 0} {
  error "macro supply: $supply_faults macro supply pins have shapes that no grid via reaches ($report_dir/macro_supply.txt)"
}
puts "macro supply: every macro supply pin shape is reached by the grid"
