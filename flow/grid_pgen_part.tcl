# -----------------------------------------------------------------------------
# grid_pgen_part.tcl : partition grid on Metal5 and TopMetal1
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

# Supply pins of cells and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, Metal5 straps and TopMetal1 straps, the last being also
# the block's supply pins. Metal5 runs along the rails, so the rails reach the
# TopMetal1 straps by stacked vias and the Metal5 straps join only TopMetal1.
# Metal5 straps of 1.8 um or wider left the rails near them without vias
# (PDN-0178 on every Metal1 band near a strap), so they stay at 1.6 um. Each
# strap lies midway between two rails, as the Metal5 pads of the rails' via
# stacks come within 0.23 um of a strap over a rail's edge, under the 0.24 um
# that Metal5 asks beside a wide wire. They end at the core, since straps
# that reach the die edge become pins of the block there.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width $grid_rail_width -followpins
add_pdn_stripe -grid core -layer Metal5 -width $grid_metal5_width -pitch $grid_metal5_pitch -offset $grid_metal5_offset
add_pdn_stripe -grid core -layer TopMetal1 -width $grid_top_width -pitch $grid_top_pitch -offset $grid_top_offset \
  -extend_to_boundary
# The rails' stacks are at most two cuts wide: five-cut stacks closed the
# vertical tracks under every TopMetal1 strap on Metal2 to Metal5, and the
# global route overflowed there beside the vector banks' read stages
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns $grid_rail_via_columns
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# Macro grid: the turned macros' Metal4 supply pins run east-west under the
# core straps, which reach down to them by stacked vias. The strap pitch is
# below the 38.8 um of the shortest pin band, so every band is crossed. The
# macro grid takes the Metal5 straps off the macros, which keeps the via
# stacks clear of straps of the other net.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $floorplan_macro_halo
add_pdn_connect -grid sram -layers {Metal4 TopMetal1}

pdngen

# Proof that every macro supply pin and the grid are joined
check_power_grid -net VDD -floorplanning -error_file $report_dir/grid_VDD.rpt
check_power_grid -net VSS -floorplanning -error_file $report_dir/grid_VSS.rpt
source flow/check_macro_supply.tcl

save_design
