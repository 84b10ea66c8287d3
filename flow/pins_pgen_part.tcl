# -----------------------------------------------------------------------------
# pins_pgen_part.tcl : channel groups south, all other pins north
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

set block [ord::get_db_block]
set die   [$block getDieArea]
set die_x0 [microns [$die xMin]]
set die_x1 [microns [$die xMax]]
set die_y0 [microns [$die yMin]]
set die_y1 [microns [$die yMax]]
lassign $design_pin_layers south_layer north_layer

# -----------------------------------------------------------------------------
# South edge: formatter and comparator pins, one group a channel
# -----------------------------------------------------------------------------
# Channel c owns the c-th sixteenth of the edge, west to east, with its bits in
# port order, so that each group lies under its own expansion and compare logic.

proc bits_of {bus} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[regexp "^${bus}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
      lappend bits $index
    }
  }
  return [lsort -integer $bits]
}

set widths {}
foreach bus $pins_south_groups {
  lappend widths [llength [bits_of $bus]]
}
set channels 16
set per_channel 0
foreach width $widths {
  incr per_channel [expr {$width / $channels}]
}
set segment [expr {($die_x1 - $die_x0) / $channels}]
set step    [expr {$segment / $per_channel}]

set placed 0
for {set channel 0} {$channel < $channels} {incr channel} {
  set x [expr {$die_x0 + $channel * $segment + $step / 2}]
  foreach bus $pins_south_groups width $widths {
    set bits_per_channel [expr {$width / $channels}]
    for {set bit 0} {$bit < $bits_per_channel} {incr bit} {
      set index [expr {$channel * $bits_per_channel + $bit}]
      set track [expr {round($x / 0.48) * 0.48}]
      place_pin -pin_name "${bus}\[$index\]" -layer $south_layer -location [list $track $die_y0] -force_to_die_boundary
      set x [expr {$x + $step}]
      incr placed
    }
  }
}
puts "pins: $placed south pins in $channels channel groups"

# -----------------------------------------------------------------------------
# North edge: the rest, over the pin channels only
# -----------------------------------------------------------------------------
# The macros block Metal1 to Metal4, so a north pin above a macro could not
# come down; those stretches of the edge stay closed.

set excludes [list "left:*" "right:*" "bottom:*"]
foreach inst [macros_matching *] {
  set box [$inst getBBox]
  lappend excludes "top:[microns [$box xMin]]-[microns [$box xMax]]"
}
set exclude_options {}
foreach stretch $excludes {
  lappend exclude_options -exclude $stretch
}
place_pins -hor_layers Metal3 -ver_layers $north_layer -min_distance $pins_min_distance -min_distance_in_tracks \
  {*}$exclude_options

# Record of the pin sides
set report [open $report_dir/pins.txt w]
foreach bterm [lsort [lmap b [$block getBTerms] {$b getName}]] {
  set pin [[$block findBTerm $bterm] getBBox]
  puts $report [format "%-28s %9.2f %9.2f" $bterm [microns [expr {([$pin xMin] + [$pin xMax]) / 2}]] \
    [microns [expr {([$pin yMin] + [$pin yMax]) / 2}]]]
}
close $report

save_design
