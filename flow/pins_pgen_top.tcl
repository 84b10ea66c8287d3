# -----------------------------------------------------------------------------
# pins_pgen_top.tcl : south pins under the partitions', the rest north
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

set block [ord::get_db_block]
set die   [$block getDieArea]
lassign $design_pin_layers south_layer north_layer

# -----------------------------------------------------------------------------
# South edge: each die pin straight under the partition pin that it feeds
# -----------------------------------------------------------------------------

set placed 0
foreach inst [$block getInsts] {
  if {![string match $floorplan_blocks [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    set south 0
    foreach prefix $pins_south_prefixes {
      if {[string match ${prefix}* $pin_name]} {
        set south 1
      }
    }
    set net [$iterm getNet]
    if {!$south || $net eq "NULL"} {
      continue
    }
    foreach bterm [$net getBTerms] {
      set box [$iterm getBBox]
      set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
      place_pin -pin_name [$bterm getName] -layer $south_layer -location [list $x [microns [$die yMin]]] \
        -force_to_die_boundary
      incr placed
    }
  }
}
puts "pins: $placed south pins under the partitions"

# -----------------------------------------------------------------------------
# North edge: AHB at the west end, the rest clear of the keep-out
# -----------------------------------------------------------------------------

lassign $floorplan_keepout_x keepout_x0 keepout_x1
lassign $pins_ahb_region ahb_x0 ahb_x1
set ahb_ports {}
foreach pattern $pins_ahb_patterns {
  foreach bterm [$block getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend ahb_ports [$bterm getName]
    }
  }
}
set_io_pin_constraint -pin_names $ahb_ports -region top:$ahb_x0-$ahb_x1
place_pins -hor_layers Metal3 -ver_layers $north_layer -min_distance $pins_min_distance -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude bottom:* -exclude top:$keepout_x0-$keepout_x1

set report [open $report_dir/pins.txt w]
foreach bterm [lsort [lmap b [$block getBTerms] {$b getName}]] {
  set pin [[$block findBTerm $bterm] getBBox]
  puts $report [format "%-28s %9.2f %9.2f" $bterm [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
    [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
}
close $report

save_design
