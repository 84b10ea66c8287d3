# -----------------------------------------------------------------------------
# synth_stages.tcl : the flow's synthesis, with stages for eqcheck
# -----------------------------------------------------------------------------

# The flow's own script runs unchanged; only its synthesize call also writes
# the inner stages, which guide eqcheck and leave the netlist as it was.
rename synthesize synthesize_flow
proc synthesize {args} {
  synthesize_flow {*}$args -stages $::env(STAGES_DIR)
}

source tools/synth.tcl
