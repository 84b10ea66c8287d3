# -----------------------------------------------------------------------------
# rc.tcl : wire and via parasitics of the estimates by corner
# -----------------------------------------------------------------------------

# Per micron at the typical corner: resistance in kohm and capacitance in pF,
# the Liberty's units. Fitted by least squares to sign-off's typical
# extraction of release 1.1's routed nets at both levels (30,000 signal
# nets), against each net's routed length on each layer; resistance with
# the vias' share taken off. Metal1 carries pins only: its resistance is the extraction rules' and
# its capacitance Metal2's.
set rc_layers {
  Metal1     6.875e-4  1.20e-4
  Metal2     4.58e-4   1.20e-4
  Metal3     4.50e-4   2.25e-4
  Metal4     4.42e-4   1.53e-4
  Metal5     4.45e-4   1.74e-4
  TopMetal1  1.57e-5   1.24e-4
}

# Placement estimates have no layers and no vias: each kind's total over its
# routed length, so that resistance holds the vias' share (0.09 to 0.13 cuts
# a micron at 20 ohm)
set rc_wires {
  signal  2.69e-3  1.76e-4
  clock   2.85e-3  1.37e-4
}

# Corners of the session: load_design's, else the slow one
set rc_session_corners [expr {[info exists ::rc_corners] ? $::rc_corners : "slow"}]

foreach corner $rc_session_corners {
  set scale [dict get $::corner_capacitance $corner]
  set corner_option [expr {[llength $rc_session_corners] > 1 ? [list -corner $corner] : {}}]
  foreach {layer resistance capacitance} $rc_layers {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
  # The kit's cut resistances, in kohm
  foreach {via ohms} $::cut_resistances {
    if {$via ne "Cont"} {
      set_layer_rc -via $via -resistance [expr {$ohms / 1000.0}] {*}$corner_option
    }
  }
  foreach {kind resistance capacitance} $rc_wires {
    set_wire_rc -$kind -resistance $resistance -capacitance [expr {$capacitance * $scale}] {*}$corner_option
  }
}
