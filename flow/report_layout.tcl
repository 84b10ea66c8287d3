# -----------------------------------------------------------------------------
# report_layout.tcl : area, utilization, overflow and router violations
# -----------------------------------------------------------------------------

source flow/common.tcl
set stage $::env(STAGE)
read_libraries slow
read_db $::env(INPUT)

# Cell area without fill, macro area and utilization of the core
set block      [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
set cells      0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set die [$block getDieArea]

# Overflow over the adjusted capacity after the last global route
set overflow -
if {$::env(ROUTE_LOG) ne ""} {
  foreach line [split [read [open $::env(ROUTE_LOG)]] "\n"] {
    regexp {^global route: overflow (\d+ tracks on \d+ gcell edges)} $line -> overflow
  }
}
set violations -
if {$::env(DRC_REPORT) ne ""} {
  set violations [regexp -all -line {^\s*violation type:} [read [open $::env(DRC_REPORT)]]]
}

set report [open $::env(OUTPUT) w]
puts $report [format "%-10s %-16s die %.1f x %.1f um  cells %d  cell_area %.0f um2  macro_area %.0f um2  utilization %.3f  overflow %s  drc %s" \
  $level $stage [microns [$die dx]] [microns [$die dy]] $cells $cell_area $macro_area \
  [expr {($cell_area + $macro_area) / $core_area}] $overflow $violations]
close $report
