# -----------------------------------------------------------------------------
# picture.tcl : layout picture of a placed or routed DEF
# -----------------------------------------------------------------------------

source flow/common.tcl
read_lefs
read_def $::env(INPUT)

# Hidden layers and objects
# The power grid on TopMetal1 and TopMetal2 covers the whole die, and the
# routing on Metal3 to Metal5 hides the cells at a few microns a pixel, so
# both are left out. Metal2 stays: its wires mark the south buffer strip.
set hidden {
  Nets/Power
  Nets/Ground
  Layers/TopMetal1
  Layers/TopMetal2
  Layers/Metal3
  Layers/Metal4
  Layers/Metal5
  {Instances/Physical/Fill cell}
  {Shape Types/Pins}
}
set options {}
foreach control $hidden {
  lappend options -display_option [list $control false]
}

save_image -resolution $::env(RESOLUTION) {*}$options $::env(OUTPUT)
