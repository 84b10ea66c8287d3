# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed DEF
# -----------------------------------------------------------------------------

source flow/common.tcl
read_lefs
read_def $::env(INPUT)
save_image -resolution $::env(RESOLUTION) $::env(OUTPUT)
