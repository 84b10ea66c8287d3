# -----------------------------------------------------------------------------
# floorplan_pgen_top.tcl : die, partitions, keep-out and top macros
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
set partitions {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[info exists scan_twin([$master getName])]} {
    set master [$db findMaster $scan_twin([$master getName])]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[string match $floorplan_blocks [$inst getName]] && [$master isBlock]} {
    lappend partitions $inst
  } elseif {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set partitions [lsort -command compare_names $partitions]
if {[llength $partitions] != 4} {
  error "floorplan: [llength $partitions] partitions match $floorplan_blocks, expected four"
}

set part_master [[lindex $partitions 0] getMaster]
set part_width  [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set part_gap [expr {($floorplan_die_width - 2 * $floorplan_block_edge - 4 * $part_width) / 3}]
if {$part_gap < 0 || $part_gap > $floorplan_block_gap} {
  error "floorplan: partitions of $part_width um leave gaps of $part_gap um"
}

# South strip: one buffer for each south port, under the partition whose pin
# it feeds, in whole rows at the strip's fill
set south_ports 0
foreach bterm [$block getBTerms] {
  foreach prefix $pins_south_prefixes {
    if {[string match ${prefix}* [$bterm getName]]} {
      incr south_ports
    }
  }
}
set strip_master [$db findMaster $floorplan_strip_buffer]
set strip_row    [expr {[llength $partitions] * $part_width * $floorplan_strip_fill}]
set strip_rows   [expr {int(ceil($south_ports * [microns [$strip_master getWidth]] / $strip_row))}]
set strip_south  [expr {$strip_rows * $floorplan_height_step}]

# North strip: the top's region is the strip north of the partitions less the
# keep-out, at the starting utilization, rounded up to whole rows
lassign $floorplan_keepout_x keepout_x0 keepout_x1
lassign $floorplan_core_inset inset_x inset_y
set keepout_area [expr {($keepout_x1 - $keepout_x0) * $floorplan_keepout_depth}]
set region_area  [expr {($cell_area + $macro_area) / $floorplan_utilization}]
set strip_height [expr {($region_area + $keepout_area) / $floorplan_die_width}]
# Rows start on the row grid; the partitions stand half a row past their halo,
# as a row that only touches a halo is cut too
set row_y0       [expr {ceil($inset_y / $floorplan_height_step) * $floorplan_height_step}]
set part_y       [expr {$row_y0 + $strip_south + $floorplan_block_halo + $floorplan_height_step / 2}]
set part_top     [expr {$part_y + $part_height}]
set die_height [expr {$part_top + $strip_height}]
set die_height [expr {ceil(($die_height - 2 * $inset_y) / $floorplan_height_step) * $floorplan_height_step + 2 * $inset_y}]

set die_width  $floorplan_die_width
set strip_height [expr {$die_height - $part_top}]

initialize_floorplan -site CoreSite \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $inset_x $inset_y [expr {$die_width - $inset_x}] [expr {$die_height - $inset_y}]]

# Tracks on the cells' pin grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
make_tracks TopMetal2 -x_offset 2.00 -x_pitch 4.00 -y_offset 2.00 -y_pitch 4.00

set core    [$block getCoreArea]
set core_y1 [microns [$core yMax]]

# -----------------------------------------------------------------------------
# Partitions along the south edge, west to east
# -----------------------------------------------------------------------------

set x $floorplan_block_edge
foreach inst $partitions {
  set x_on_site [expr {round($x / 0.48) * 0.48}]
  place_macro -macro_name [$inst getName] -location [list $x_on_site $part_y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set x [expr {$x + $part_width + $part_gap}]
}

# -----------------------------------------------------------------------------
# Keep-out of the process and temperature monitor
# -----------------------------------------------------------------------------
# No cells, rows or shapes on Metal1 to TopMetal1; TopMetal2 straps may cross.

set keepout [list [dbu $keepout_x0] [dbu [expr {$die_height - $floorplan_keepout_depth}]] \
                  [dbu $keepout_x1] [dbu $die_height]]
odb::dbBlockage_create $block {*}$keepout
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout
}

# -----------------------------------------------------------------------------
# Instruction banks west of the keep-out
# -----------------------------------------------------------------------------

set iram_master [[lindex [macros_matching [lindex $floorplan_iram 0]] 0] getMaster]
set iram_width  [microns [$iram_master getWidth]]
set iram_height [microns [$iram_master getHeight]]
set cluster_x1  [expr {$keepout_x0 - $floorplan_iram_east}]
set cluster_x0  [expr {$cluster_x1 - 2 * $iram_width - $floorplan_iram_gap}]
set cluster_y0  [expr {$core_y1 - 2 * $iram_height - $floorplan_iram_channel}]
set placed_macros {}
foreach {pattern orientation column row} $floorplan_iram {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  set inst [lindex $found 0]
  set x [expr {$cluster_x0 + $column * ($iram_width + $floorplan_iram_gap)}]
  set y [expr {$cluster_y0 + $row * ($iram_height + $floorplan_iram_channel)}]
  place_macro -macro_name [$inst getName] -location [list [expr {round($x / 0.48) * 0.48}] $y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

# -----------------------------------------------------------------------------
# Fail log pair east of the keep-out
# -----------------------------------------------------------------------------
# One row at the north edge, both faces turned south to the logic band

set flog_master [[lindex [macros_matching [lindex $floorplan_flog 0]] 0] getMaster]
set flog_width  [microns [$flog_master getWidth]]
set flog_height [microns [$flog_master getHeight]]
set flog_x0 [expr {$keepout_x1 + $floorplan_flog_west}]
set flog_y  [expr {$core_y1 - $flog_height}]
foreach {pattern orientation column} $floorplan_flog {
  set found [macros_matching $pattern]
  if {[llength $found] != 1} {
    error "floorplan: [llength $found] macros match $pattern, expected one"
  }
  set inst [lindex $found 0]
  set x [expr {$flog_x0 + $column * ($flog_width + $floorplan_flog_gap)}]
  place_macro -macro_name [$inst getName] -location [list [expr {round($x / 0.48) * 0.48}] $flog_y] \
    -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  lappend placed_macros $inst
}

# -----------------------------------------------------------------------------
# Halos and rows
# -----------------------------------------------------------------------------

foreach inst $placed_macros {
  set box  [$inst getBBox]
  set halo [dbu $floorplan_macro_halo]
  odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]
}
cut_rows -halo_width_x $floorplan_block_halo -halo_width_y $floorplan_block_halo -row_min_width $floorplan_row_min_width

# Rows that reach into the keep-out are cut back to its edges, and pieces
# too short for the grid's straps go
proc cut_rows_in {box} {
  lassign $box x0 y0 x1 y1
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $y0 || [$row_box yMin] >= $y1 || [$row_box xMax] <= $x0 || [$row_box xMin] >= $x1} {
      continue
    }
    set site  [$row getSite]
    set width [$site getWidth]
    set name  [$row getName]
    set orient [$row getOrient]
    set row_y [$row_box yMin]
    set west_sites [expr {($x0 - [$row_box xMin]) / $width}]
    set east_start [expr {(($x1 - [$row_box xMin] + $width - 1) / $width) * $width + [$row_box xMin]}]
    set east_sites [expr {([$row_box xMax] - $east_start) / $width}]
    set west_x [$row_box xMin]
    odb::dbRow_destroy $row
    set least_sites [expr {[dbu $::floorplan_row_min_width] / $width}]
    if {$west_sites >= $least_sites} {
      odb::dbRow_create $block ${name}_west $site $west_x $row_y $orient HORIZONTAL $west_sites $width
    }
    if {$east_sites >= $least_sites} {
      odb::dbRow_create $block ${name}_east $site $east_start $row_y $orient HORIZONTAL $east_sites $width
    }
  }
}
cut_rows_in $keepout

# -----------------------------------------------------------------------------
# Record
# -----------------------------------------------------------------------------

set die_area [expr {$die_width * $die_height}]
set report [open $report_dir/floorplan.txt w]
puts $report [format "%-22s %10.1f x %.1f um" die $die_width $die_height]
puts $report [format "%-22s %10.3f mm2" die_area [expr {$die_area / 1e6}]]
puts $report [format "%-22s %10.1f um" strip_height $strip_height]
puts $report [format "%-22s %10d rows, %d buffers" south_strip $strip_rows $south_ports]
puts $report [format "%-22s %10.1f um" partition_gap $part_gap]
puts $report [format "%-22s %10.0f um2" cell_area_scan $cell_area]
puts $report [format "%-22s %10.0f um2" macro_area $macro_area]
puts $report [format "%-22s %10.0f um2" start_region [expr {$die_width * $strip_height - $keepout_area}]]
puts $report [format "%-22s %10.4f" start \
  [expr {($cell_area + $macro_area) / ($die_width * $strip_height - $keepout_area)}]]
foreach inst [concat $partitions $placed_macros] {
  set box [$inst getBBox]
  puts $report [format "%-22s %-5s %8.2f %8.2f %8.2f %8.2f" [short_name $inst] \
    [$inst getOrient] [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}
close $report
if {$die_area > $floorplan_max_area} {
  puts "floorplan: die area [format %.3f [expr {$die_area / 1e6}]] mm2 is over the ceiling"
}

# Area that the outline was sized from, for the floorplan check
odb::dbDoubleProperty_create $block floorplan_start_area [expr {$cell_area + $macro_area}]

save_design
