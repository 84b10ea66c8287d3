# -----------------------------------------------------------------------------
# fix_final.tcl : the fix's final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/common.tcl
read_libraries slow
read_lefs
read_def $::env(INPUT)

# The DEF carries no flag of the built tree, which the reports read
mark_clock_tree_built
check_antennas -report_file $report_dir/antenna_fix.rpt
save_design
write_def $build_dir/final.def
write_verilog -remove_cells $final_fill_cells $build_dir/final.v
