# -----------------------------------------------------------------------------
# route_length.tcl : laypnr's least route length and wiring check
# -----------------------------------------------------------------------------

# OpenROAD's router takes no length bound. laypnr's detailed router adds
# turns of wire to a net with a least length, which the early clock trim
# uses as a detour on an early buffer's output net.
proc route_least_length {net microns} {
  set_net_routing -min_length $microns [get_nets [$net getName]]
}

# Opens, dead ends and rings by metal alone
proc wiring_faults {} {
  return [check_wiring]
}
