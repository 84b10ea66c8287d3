# -----------------------------------------------------------------------------
# fix_route.tcl : routing of the fix's nets with every other wire held
# -----------------------------------------------------------------------------
# The router moves neighbouring wires of a net it routes, whatever their
# wire type, but never a special net's. This scratch session, read from the
# DEF, therefore turns every other routed net into a special one, shape by
# shape, and routes the rest. Only the fix's nets are taken from its result.

source flow/common.tcl
read_lefs
read_def $::env(INPUT)

set block [ord::get_db_block]
set fix_nets [dict create]
set listing [open $::env(FIX_NETS)]
while {[gets $listing name] >= 0} {
  dict set fix_nets $name 1
}
close $listing

# Held nets as special wires
set held {}
set shape [odb::dbShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {[$net isSpecial] || $wire eq "NULL" || [dict exists $fix_nets [$net getName]]} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  lappend held $net
}
puts "fix_route: [llength $held] nets held as special wires, [dict size $fix_nets] to route"

# The fix's nets, on the layers that its record names
lassign $fix_route_layers bottom_layer top_layer
set_routing_layers -signal $bottom_layer-$top_layer
global_route -allow_congestion -verbose
detailed_route \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -output_drc           $::env(DRC_REPORT) \
  -verbose              1

# The held wires stay out of the result, which serves only the fix's nets
foreach net $held {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  $net clearSpecial
}
write_def $::env(OUTPUT)
