# -----------------------------------------------------------------------------
# scan_swap.tcl : muxed scan flops in place of plain flops
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

set block [ord::get_db_block]
set db    [ord::get_db]
array set scan_twin $scan_swap

# Scan enable net, from the port that the RTL declares
set enable_port [$block findBTerm scan_en]
set scan_enable [$enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $enable_port connect $scan_enable
}

# Swap, keeping name and connections; the scan data pin stays open until the stitch
set swapped 0
set added_area 0.0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![info exists scan_twin($master_name)]} {
    continue
  }
  set twin [$db findMaster $scan_twin($master_name)]
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set old_area [expr {[microns [[$inst getMaster] getWidth]] * [microns [[$inst getMaster] getHeight]]}]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SCE] connect $scan_enable
  set added_area [expr {$added_area + [microns [$twin getWidth]] * [microns [$twin getHeight]] - $old_area}]
  incr swapped
}

set report [open $report_dir/scan_swap.txt w]
puts $report [format "%-16s %d" swapped $swapped]
puts $report [format "%-16s %.0f um2" added_area $added_area]
close $report
puts "scan_swap: $swapped flops swapped, [format %.0f $added_area] um2 added"

save_design
