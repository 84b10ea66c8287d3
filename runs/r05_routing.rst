===================================
Run 05: clock trees and routing
===================================

Both levels were taken from placement through the clock tree, repair,
global and detailed routing, fill and GDS. The decisive steps are listed in
the order they were found.

Partition grid on Metal5
========================

Metal5 runs horizontally in the technology LEF, like the Metal1 rails, so
the rails now reach TopMetal1 by stacked vias and Metal5 joins TopMetal1
only. Straps of 1.8 um still stopped pdngen (58 channels left on Metal1
VDD), 1.6 um passed. Straps over a rail edge gave 694 Metal5 spacing
markers, and straps midway between rails gave none. Straps that ran to the
die edge became block pins, so they now end at the core.

Parasitics
==========

The first routed report showed -0.52 ns of hold at the slow corner on the
SRAM data inputs, clean at global route. The nets carried no parasitics,
because the layout tool's extraction reaches the timer only through a SPEF.
All routed reports and the partition's views now go through SPEF, and the
same path then showed +0.20 ns.

Top global route
================

Global routing of the top failed (``GRT-0116``: 1,300 nets across a cut
with 595 tracks). Repair had put 649 hold and slew buffers on the 896 die
nets that run straight to partition pins, and with no rows south of the
partitions they landed in the north strip. Those nets are now held in every
repair.

Antennas across the partition edge
==================================

The top's detailed route left 32 ``cmp_`` nets over the antenna ratio
(``cmp_high[1]``: 266 on Metal3 against 200). A diode beside each
partition input buffer cleared them, and ``check_antennas`` finds none at
either level.

Partition clock latency
=======================

Without a fix the routed top missed hold by -0.136 ns at the slow corner
and -0.107 ns at the fast corner, on every ``fmt_`` output, which the
partitions launch against the top's mean arrival. A buffer chain before
each partition's clock pin, set after the tree and trimmed on the global
routes, brought the partitions' registers to the top's mean arrival.

Results
=======

These figures are the flow's own extracted reports at the last build
(``build/LEVEL/reports/final.txt``), func mode; mbist is the same.

==========  ==========  =========  ==========  =========  ==========  ========
level       setup slow  hold slow  setup fast  hold fast  router DRC  overflow
==========  ==========  =========  ==========  =========  ==========  ========
pgen_part   +0.564      +0.283     +1.939      +0.105     0           0
pgen_top    +0.246      +0.258     +1.727      +0.044     0           1 track
==========  ==========  =========  ==========  =========  ==========  ========

The top's margin at the fast corner is thin. Its window is set by
``cmp_`` hold, which wants the partitions early, against ``fmt_`` hold and
``scan_out`` setup, which want them late. A hold budget on the partition's
``cmp_`` and ``fmt_`` pins would widen it. The flow extracts with nominal RC
while the sign-off uses maximum RC at the slow corner, which cost 0.13 ns
on the instruction SRAM read path until the top's repair margins were
raised.
