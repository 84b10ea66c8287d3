# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legal placement
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# A buffer at every switching port; the partition's outputs get a stronger
# one, since the top's wires from them run up to the width of the die. Ports
# wired straight to a partition pin keep that wire, as the partition buffers
# them itself and no rows lie between it and the die edge.
set direct_ports {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend direct_ports [$bterm getName]
      break
    }
  }
}
if {[llength $direct_ports] > 0} {
  set direct_nets [get_nets -of_objects [get_ports $direct_ports]]
  set_dont_touch $direct_nets
}
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $place_output_buffer
if {[llength $direct_ports] > 0} {
  unset_dont_touch $direct_nets
}

# Electrical repair, scan enable tree included
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/place_paths.txt
save_design
write_def $build_dir/placed.def
