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

# Core grid: rails, TopMetal1 straps, and TopMetal2 straps as the die's supply
# pins; the keep-out's obstructions stop all but TopMetal2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_tm1_width -pitch $grid_tm1_pitch -offset $grid_tm1_offset
add_pdn_stripe -grid core -layer TopMetal2 -width $grid_tm2_width -pitch $grid_tm2_pitch -offset $grid_tm2_offset \
  -extend_to_boundary

# The partitions' own straps join theirs only through the block, so a pair of
# TopMetal1 straps runs down each gap between partitions and ties the
# TopMetal2 straps over them to the rest of the grid
set partitions [lsort -command compare_names [macros_matching $floorplan_blocks]]
set core_x0   [[[ord::get_db_block] getCoreArea] xMin]
set gap_x0    [[[lindex $partitions 0] getBBox] xMax]
set gap_x1    [[[lindex $partitions 1] getBBox] xMin]
set gap_pitch [expr {[[[lindex $partitions 1] getBBox] xMin] - [[[lindex $partitions 0] getBBox] xMin]}]
set gap_width [microns [expr {$gap_x1 - $gap_x0}]]
set gap_strap [expr {($gap_width - 2 * $floorplan_block_halo - $grid_gap_spacing) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width $gap_strap -spacing $grid_gap_spacing -pitch [microns $gap_pitch] \
  -offset [expr {[microns [expr {$gap_x0 - $core_x0}]] + $floorplan_block_halo}] -number_of_straps [expr {[llength $partitions] - 1}]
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

# Proof that every macro supply pin and the grid are joined
check_power_grid -net VDD -floorplanning -error_file $report_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/grid_VSS.rpt
source flow/check_macro_supply.tcl

save_design
