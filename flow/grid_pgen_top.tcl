# -----------------------------------------------------------------------------
# grid_pgen_top.tcl : top grid on TopMetal1 and TopMetal2
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

# Supply pins of cells, macros and partitions
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# South strip supply
# -----------------------------------------------------------------------------
# The strip's rails run under the partitions, where no strap of the core grid
# reaches them. They get their own TopMetal2 pair, and TopMetal1 ties from the
# pair down to every rail in the pin gaps that the pins stage kept free, so
# that no signal track of the south ports is taken. The shapes are drawn here
# and pdngen makes the vias through the core grid's connections. The rail on
# the core's edge is half wide and takes no via: each tie of its net gets a
# full-width Metal1 piece there.

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set core    [$block getCoreArea]
set part_y0 [lindex [lsort -integer [lmap inst [macros_matching $floorplan_blocks] {expr {[[$inst getBBox] yMin]}}]] 0]
set strip_y0 [$core yMin]
set strip_y1 $strip_y0
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] <= $part_y0} {
    set strip_y1 [expr {max($strip_y1, [[$row getBBox] yMax])}]
  }
}
set rail_half [expr {[dbu $grid_rail_width] / 2}]
set pair_width [dbu $grid_strip_pair_width]
set pair_inset [dbu $grid_strip_pair_inset]

# Net of the rail on the core's edge: the one whose cell pin lies at a row's foot
set foot_net VDD
set buffer_master [[ord::get_db] findMaster $floorplan_strip_buffer]
foreach mpin [[$buffer_master findMTerm VSS] getMPins] {
  foreach box [$mpin getGeometry] {
    if {[$box yMin] <= 0} {
      set foot_net VSS
    }
  }
}

set strip_nets {VDD VSS}
foreach name $strip_nets {
  set wires($name) [odb::dbSWire_create [$block findNet $name] ROUTED]
}
set pair(VDD) [list [$core xMin] [expr {$strip_y0 + $pair_inset}] [$core xMax] [expr {$strip_y0 + $pair_inset + $pair_width}]]
set pair(VSS) [list [$core xMin] [expr {$strip_y1 - $pair_inset - $pair_width}] [$core xMax] [expr {$strip_y1 - $pair_inset}]]
foreach name $strip_nets {
  odb::dbSBox_create $wires($name) [$tech findLayer TopMetal2] {*}$pair($name) STRIPE
}

# Ties run past the outer rails by the top via's enclosure
set tie_half [expr {[dbu $grid_strip_tie_width] / 2}]
set tie_end  [dbu $grid_strip_tie_end]
set index 0
foreach x [[odb::dbStringProperty_find $block strip_ties] getValue] {
  set name [lindex $strip_nets [expr {$index % 2}]]
  odb::dbSBox_create $wires($name) [$tech findLayer TopMetal1] [expr {$x - $tie_half}] [expr {$strip_y0 - $tie_end}] \
    [expr {$x + $tie_half}] [expr {$strip_y1 + $tie_end}] STRIPE
  if {$name eq $foot_net} {
    odb::dbSBox_create $wires($name) [$tech findLayer Metal1] [expr {$x - $tie_half}] [expr {$strip_y0 - $rail_half}] \
      [expr {$x + $tie_half}] [expr {$strip_y0 + $rail_half}] FOLLOWPIN
  }
  incr index
}
puts "grid: south strip pair and $index ties"

# The core grid's TopMetal1 straps stop at the strip under the partitions,
# where the ties alone stand. Blockages between the ties cut them there only
# while pdngen runs; the ties stay clear, so that their vias are made.
set strip_blocks {}
set tie_room [expr {$tie_half + [dbu $grid_strip_tie_room]}]
foreach inst [macros_matching $floorplan_blocks] {
  set x0 [expr {[[$inst getBBox] xMin] + [dbu $grid_gap_spacing]}]
  set x1 [expr {[[$inst getBBox] xMax] - [dbu $grid_gap_spacing]}]
  set edges {}
  foreach x [[odb::dbStringProperty_find $block strip_ties] getValue] {
    if {$x > $x0 && $x < $x1} {
      lappend edges [expr {$x - $tie_room}] [expr {$x + $tie_room}]
    }
  }
  foreach {from to} [concat $x0 $edges $x1] {
    if {$to > $from} {
      lappend strip_blocks [odb::dbObstruction_create $block [$tech findLayer TopMetal1] \
        $from [expr {$strip_y0 - $tie_end}] $to $part_y0]
    }
  }
}

# -----------------------------------------------------------------------------
# Core, partitions and SRAMs
# -----------------------------------------------------------------------------

# Core grid: rails, TopMetal1 straps, and TopMetal2 straps as the die's supply
# pins; the keep-out's obstructions stop all but TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch -offset $grid_tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch -offset $grid_tm2_offset \
  -extend_to_boundary

# The partitions' own straps join theirs only through the block, so a pair of
# TopMetal1 straps runs down each gap between partitions and ties the
# TopMetal2 straps over them, and the south strip's pair, to the rest of the
# grid. A strap's offset locates its middle.
set partitions [lsort -command compare_names [macros_matching $floorplan_blocks]]
set core_x0   [[[ord::get_db_block] getCoreArea] xMin]
set gap_x0    [[[lindex $partitions 0] getBBox] xMax]
set gap_x1    [[[lindex $partitions 1] getBBox] xMin]
set gap_pitch [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]
set gap_width [microns [expr {$gap_x1 - $gap_x0}]]
set gap_strap [expr {($gap_width - 2 * $floorplan_block_halo - $grid_gap_spacing) / 2}]
set gap_first [expr {[microns [expr {$gap_x0 - $core_x0}]] + $floorplan_block_halo + $gap_strap / 2}]
foreach net {VSS VDD} {
  add_pdn_stripe -grid core -layer TopMetal1 -width $gap_strap -pitch [microns $gap_pitch] -nets $net \
    -offset $gap_first -number_of_straps [expr {[llength $partitions] - 1}]
  set gap_first [expr {$gap_first + $gap_strap + $grid_gap_spacing}]
}
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# Partitions: their TopMetal1 supply pins under the TopMetal2 straps
define_pdn_grid -name partition -macro -cells {pgen_part} -halo 0
add_pdn_connect -grid partition -layers {TopMetal1 TopMetal2}

# SRAMs: Metal5 straps across their upright Metal4 supply pins, tied to the
# TopMetal1 straps above; the pitch is below the shortest pin band
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $floorplan_macro_halo
add_pdn_stripe -grid sram -layer Metal5 -width $grid_sram_m5_width -pitch $grid_sram_m5_pitch -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
foreach obstruction $strip_blocks {
  odb::dbObstruction_destroy $obstruction
}

# -----------------------------------------------------------------------------
# Thinned stacks in the instruction SRAMs' channels
# -----------------------------------------------------------------------------
# Each Metal1 to TopMetal1 via stack takes a Metal3 and a Metal5 track over
# the strap's width at every rail, which left the east-west nets of the
# channels short of tracks beside the named straps. There each net keeps a
# stack on every second rail of its own only; the rails between are fed by
# the next straps.

set iram_boxes {}
foreach {pattern orientation column row} $floorplan_iram {
  foreach inst [macros_matching $pattern] {
    lappend iram_boxes [$inst getBBox]
  }
}
set halo      [dbu $floorplan_macro_halo]
set part_top  [lindex [lsort -integer -decreasing [lmap inst [macros_matching $floorplan_blocks] {expr {[[$inst getBBox] yMax]}}]] 0]
set iram_y0   [lindex [lsort -integer [lmap box $iram_boxes {$box yMin}]] 0]
set lower_top [lindex [lsort -integer [lmap box $iram_boxes {$box yMax}]] 0]
set upper_y0  [lindex [lsort -integer -decreasing [lmap box $iram_boxes {$box yMin}]] 0]
set channels  [list [list [expr {$part_top + $halo}] [expr {$iram_y0 - $halo}]] \
                    [list [expr {$lower_top + $halo}] [expr {$upper_y0 - $halo}]]]
set removed 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        if {[[$via getBottomLayer] getName] eq "TopMetal1"} {
          continue
        }
      } elseif {[[$box getTechLayer] getName] eq "Metal1" || [$box getDX] > [dbu 3.0] || [$box getDY] > [dbu 1.0]} {
        # Rails and straps stay; only a stack's own patches go with it
        continue
      }
      set x [microns [$box xCenter]]
      set y [$box yCenter]
      set near 0
      foreach column $grid_thin_columns {
        if {abs($x - $column) < $grid_thin_reach} {
          set near 1
        }
      }
      set inside 0
      foreach channel $channels {
        if {$y > [lindex $channel 0] && $y < [lindex $channel 1]} {
          set inside 1
        }
      }
      set rail [expr {round(([microns $y] - [microns [$core yMin]]) / $floorplan_height_step)}]
      if {$near && $inside && ($rail / 2) % $grid_thin_keep != 0} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
puts "grid: $removed vias of thinned stacks removed"

# The pair is a supply pin of the die like the core grid's TopMetal2 straps
foreach name $strip_nets {
  set pin [odb::dbBPin_create [$block findBTerm $name]]
  odb::dbBox_create $pin [$tech findLayer TopMetal2] {*}$pair($name)
  $pin setPlacementStatus FIRM
}

# Proof that every macro supply pin and the grid are joined
check_power_grid -net VDD -floorplanning -error_file $report_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/grid_VSS.rpt
source flow/check_macro_supply.tcl

save_design
