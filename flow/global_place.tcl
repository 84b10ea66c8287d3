# -----------------------------------------------------------------------------
# global_place.tcl : first global placement, for the scan stitch
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization

# Synthesis buffers go: placement and repair build their own trees
remove_buffers

global_placement -density $place_density

save_design
