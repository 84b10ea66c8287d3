# -----------------------------------------------------------------------------
# final.tcl : filler cells and the final database, DEF and netlist
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization

# Plain fill only: the decap cells break Metal1 spacing (M1.b) beside the rails
filler_placement $final_fill_cells
global_connect
check_placement

save_design
write_def $build_dir/final.def
write_verilog -remove_cells $final_fill_cells $build_dir/final.v
