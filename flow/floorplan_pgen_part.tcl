# -----------------------------------------------------------------------------
# floorplan_pgen_part.tcl : partition outline, tracks and macro columns
# -----------------------------------------------------------------------------

source flow/common.tcl

read_lefs
read_libraries slow
read_verilog $::env(INPUT)
link_design $level
read_sdc $::env(FLOW_SDC)
source $::env(RC_SCRIPT)

set block [ord::get_db_block]
set db    [ord::get_db]

# -----------------------------------------------------------------------------
# Outline from the measured area
# -----------------------------------------------------------------------------

# Flops count at the area of their scan twins, which the next stage puts in
array set scan_twin $scan_swap
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# The core's rows start on the row grid and its width on the site grid, so
# the height is the fewest whole rows of that core at the starting target
lassign $floorplan_core_inset inset_x inset_y
set row_y0      [expr {ceil($inset_y / $floorplan_height_step) * $floorplan_height_step}]
set core_width  [expr {floor(($floorplan_die_width - 2 * $inset_x) / 0.48) * 0.48}]
set core_rows   [expr {int(ceil(($cell_area + $macro_area) / $floorplan_utilization / $core_width / $floorplan_height_step))}]
set core_height [expr {$core_rows * $floorplan_height_step}]
set die_height  [expr {$row_y0 + $core_height + $inset_y}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $floorplan_die_width $die_height] \
  -core_area [list $inset_x $row_y0 [expr {$inset_x + $core_width}] [expr {$row_y0 + $core_height}]]
set core_box     [$block getCoreArea]
set start_region [expr {[microns [expr {[$core_box xMax] - [$core_box xMin]}]] * [microns [expr {[$core_box yMax] - [$core_box yMin]}]]}]

# Tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

# -----------------------------------------------------------------------------
# Macro columns
# -----------------------------------------------------------------------------
# The vector macros stand as columns in the north part, pins turned to a
# channel: e0 and e1 face each other across the even channel, o0 and o1 across
# the odd channel, and e1 and o0 stand back to back in the middle.

set core      [$block getCoreArea]
set core_x0   [microns [$core xMin]]
set core_x1   [microns [$core xMax]]
set core_y1   [microns [$core yMax]]

set columns {}
foreach {pattern orientation} $floorplan_columns {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  lappend columns [lindex $found 0] $orientation
}

set first_master  [[lindex $columns 0] getMaster]
set column_width  [microns [$first_master getHeight]]
set column_height [microns [$first_master getWidth]]
set channel [expr {($core_x1 - $core_x0 - 4 * $column_width - $floorplan_back_gap) / 2}]
set channel [expr {floor($channel / 0.48) * 0.48}]
set column_y [expr {$core_y1 - $column_height}]
set column_y [expr {floor($column_y / 0.005) * 0.005}]

set x $core_x0
set gaps [list $channel $floorplan_back_gap $channel 0]
foreach {inst orientation} $columns gap $gaps {
  place_macro -macro_name [$inst getName] -location [list $x $column_y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $column_width + $gap}]
}

# Placement halos, and the strip between the backs of e1 and o0
set halo [dbu $floorplan_macro_halo]
foreach {inst orientation} $columns {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
set back_west [[[lindex $columns 2] getBBox] xMax]
set back_east [[[lindex $columns 4] getBBox] xMin]
odb::dbBlockage_create $block $back_west [dbu $column_y] $back_east [$core yMax]

cut_rows -halo_width_x $floorplan_macro_halo -halo_width_y $floorplan_macro_halo -row_min_width 20

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set report [open $report_dir/floorplan.txt w]
puts $report [format "%-22s %10.1f x %.1f um" die $floorplan_die_width $die_height]
puts $report [format "%-22s %10.1f x %.1f um" core $core_width $core_height]
puts $report [format "%-22s %10.0f um2" cell_area_scan $cell_area]
puts $report [format "%-22s %10.0f um2" macro_area $macro_area]
puts $report [format "%-22s %10.0f um2" start_region $start_region]
puts $report [format "%-22s %10.4f" start [expr {($cell_area + $macro_area) / $start_region}]]
puts $report [format "%-22s %10.2f um" pin_channel $channel]
foreach {inst orientation} $columns {
  set box [$inst getBBox]
  puts $report [format "%-22s %-5s %8.2f %8.2f %8.2f %8.2f" [short_name $inst] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report

# Area that the outline was sized from, for the floorplan check
odb::dbDoubleProperty_create $block floorplan_start_area [expr {$cell_area + $macro_area}]

save_design
