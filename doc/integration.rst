==================================
Hoyoso-PGEN integration notes
==================================

1. Hand-off views
=================

The block is delivered as the top ``pgen_top`` with its four partitions
placed and routed inside it. Release 2.4, like releases 2.0 to 2.3, ships
one layout in two speed grades, 250 Mvector/s with vclk at 8 ns and
300 Mvector/s with vclk at 6.666 ns (specification, section 11). The two
grades differ only in their constraints. ``make handoff`` collects the views in
``build/handoff/frozen/`` with a manifest that names the commit and the
checksum of every file. ``make signoff`` ends with it.

The following table lists the views.

=======================================  ==========================================
view                                     made by
=======================================  ==========================================
``pgen_part.gds``, ``pgen_top.gds``      the flow's GDS merge of the routed level;
                                         the top's holds the partition's
``pgen_part.lef``                        abstract of the routed partition
``pgen_part_{slow,typ,fast}.lib``        timing model of the routed partition,
                                         each corner in a session of its own
``LEVEL.v``                              routed netlist, fill cells left out
``LEVEL_slow.spef``,                     extraction of the routed level at
``LEVEL_fast.spef``                      maximum and minimum RC (section 1.1)
``LEVEL_{func,mbist,shift}_250.sdc``     the mode's constraints at 8 ns, read on
                                         the routed level and written resolved
``LEVEL_{func,mbist,shift}_300.sdc``     the same at 6.666 ns
``pgen_part_budgets.csv``,               the partition's port budgets of each
``pgen_part_300_budgets.csv``            grade, from its sign-off configuration
=======================================  ==========================================

Each Liberty view is written from constraints without the clock port's
driving cell, so that the top does not count it twice. Because each corner
is written alone, the fast view carries its own clock-to-output delays.

1.1 Extraction
--------------

The flow extracts each routed level as sign-off does: with the kit's rule
set, the technology LEF's cut resistances (20 ohm for Via1 to Via4, 4 ohm
for TopVia1 and 2.2 ohm for TopVia2), and capacitance scaled by 1.12 at
the slow corner (maximum RC) and 0.88 at the fast corner (minimum RC).
Resistance is the same at both corners. The flow's placement and routing
estimates use per-layer values fitted to the same extraction. In release
1.1 the router's vias counted about 2 ohm and a single nominal SPEF went
out; from release 2.0 on both corners' files are handed off.

1.2 Changes in release 2.4
--------------------------

Release 2.4 mends one functional fault of release 2.3 in the partition's
RTL (specification, section 8). No port, pin, pin order, mode, outline
or budget changes. The following changes reach chip integration.

* An AHB memory access that meets the rise of ``mbist_en`` is answered
  in its normal time, with ERROR or carried out before the BIST. No
  access waits for the BIST any longer.
* Each partition's BIST starts three vclk cycles after its synchronized
  rise of ``mbist_en``. The top's ``mbist_done`` waits for the top's own,
  longer test of the fail log SRAMs, so it comes when it did in release
  2.3.
* At the slow corner the instruction SRAMs lead their registers by 0.736
  to 0.742 ns and the fail log's SRAMs by 1.147 and 1.176 ns (run 32).
* Window power is 25.58 mW for the partition and 121.57 mW for the top
  with its four partitions at 8 ns, and 30.70 mW and 145.83 mW at
  6.666 ns (run 32).

1.3 Changes in release 2.3
--------------------------

Release 2.3 mends six functional faults of release 2.2 in the RTL
(specification, sections 2.2, 4.5, 5.4, 7.2 and 8). No port, pin, pin
order, mode or budget changes. The following changes reach chip
integration.

* Each reset pin must stay low for at least 1 ns (section 4).
* An access to a vclk target in flight over a short vclk reset may take
  up to three more hclk cycles before it starts, and both halves of the
  bridge now agree on every outcome in every mode (specification,
  section 7.2).
* The partition is 880 x 1,397.3 um, one row shorter than in release 2.2.
  Its north edge and pins stand at y = 1,429.65 um. The die is
  3,600 x 1,816.9 um (6.541 mm2), one row taller, and its north edge and
  pins stand at y = 1,816.9 um. The partitions' places, the x places of
  every pin and the SRAMs' places relative to their edges stay.
* At the slow corner the instruction SRAMs lead their registers by 0.739
  to 0.743 ns and the fail log's SRAMs by 1.089 and 1.147 ns (run 31),
  inside the specification's windows.
* Each partition's registers are balanced to the mean clock arrival at
  the top's own registers (specification, section 11.6), so the port
  budgets count from nearly the same arrival whether the block is timed
  with the partitions' views or flat. In run 31 the partitions' means
  stand 0.046 to 0.092 ns after the top's at the slow corner.
* Window power is 25.39 mW for the partition and 121.17 mW for the top
  with its four partitions at 8 ns, and 30.47 mW and 145.35 mW at
  6.666 ns (run 31).

1.4 Changes in release 2.2
--------------------------

Release 2.2 puts registers that hold behind clock gates (specification,
section 12.4). No port, pin, pin order, mode, budget or function changes.
The following changes reach chip integration.

* Power is given over the workload window, while vectors stream, and is
  about twice the whole-run figure of earlier releases (section 2.1).
* The partition is 880 x 1,401.1 um, one row shorter than in release 2.1,
  since its gates took area out. Its north edge and pins stand at
  y = 1,433.45 um. The die is 3,600 x 1,813.1 um (6.527 mm2), and its north
  edge and pins stand at y = 1,813.1 um. The partitions' places, the x
  places of every pin and the SRAMs' places relative to their edges stay.
* The top's clock tree has gates on hclk for the host side. At the slow
  corner the instruction SRAMs lead their registers by 0.742 ns, but
  ``u_seq.u_iram_e0`` by 0.810 ns, and the fail log's SRAMs by 1.263 and
  1.059 ns (run 29); two of these are outside the specification's windows
  and listed as open in the README.
* Both levels carry hold cells in front of SRAM and partition input pins,
  put in on the routed databases (15 in the partition, 33 at the top). The
  partition's rails reach its TopMetal1 straps by via stacks at most two
  cuts wide; its pins and straps are unchanged.

1.5 Changes in release 2.1
--------------------------

Release 2.1 changes no RTL, port, pin order or mode. The following changes
reach chip integration.

* The block is 3,600 x 1,816.9 um (6.541 mm2), 18.9 um taller than in
  release 2.0. The partition is 880 x 1,404.9 um, 12.6 um taller.
* The partitions keep their places along the south edge (x = 10.08 um
  for ``u_part0``, then every 900 um, y = 32.35 um). Their north edges,
  and so their north pins, stand 12.6 um higher, at y = 1,437.25 um.
* The block's north edge, and every pin on it, stands 18.9 um higher, at
  y = 1,816.9 um. The x places of the north pins, the keep-out at
  x = 1,400 to 1,700 um in the top 200 um, the south pins and the south
  buffer strip stay.
* The SRAMs keep their places relative to the north edge, so they move up
  by 18.9 um with it.
* The instruction SRAMs lead the fetch and decode registers by 0.77 to
  0.81 ns at the slow corner (run 26), against 0.67 to 0.70 ns in release
  2.0, and the fail log SRAMs their read data registers by 0.98 to
  1.01 ns. The chip's clock still reaches the block's ``vclk`` pin only.

1.6 Changes in release 2.0
--------------------------

The following changes reach chip integration.

* vclk may run at 150 MHz in the 300 Mvector/s grade. Both grades share
  the outline, pins, pin order, macro places, layers and supply pins of
  release 1.1.
* The expect inversion and mask registers and the bridge's refusal of a
  request left over a vclk reset are part of the RTL and of both levels'
  base layers. There is no separate ECO or fix variant.
* The fail log and instruction SRAMs are clocked early by the top's clock
  tree, through a buffer of their own beside each macro. The fail log's
  macros lead their read data registers by about 1.05 ns and the
  instruction macros lead the fetch and decode registers by about 0.7 ns
  at the slow corner (run 24). The chip's clock must reach the block's ``vclk`` pin
  only, as before.
* Register reads of a partition answer one cycle later, and every vclk
  access of the AHB bridge one vclk cycle later, within the interface's
  wait states. Software sees only longer waits.
* The last register of each partition's reset chain stands just north of
  its partition, so ``vrst_n`` inside the partition has a 1.5 ns budget at
  6.666 ns.
* Each scan chain ends at a top flop beside its scan_out pin, and each
  chain of the top starts at the flop nearest its scan_in pin. The
  partitions' chains start at their own pins, which the die's scan_in
  ports drive directly. The chains keep their ports and stay under 700
  flops.
* The partition's ``scan_in`` pins expect their earliest data 0.25 ns
  after the partition's mean clock arrival; the top repairs their hold
  (section 3).
* Spare cell clusters stay in the base layers of both levels.

1.7 Changes in release 1.1
--------------------------

Release 1.1 added spare cell clusters to both levels, the release 1.0
ECO on that base, and the metal-only fix of the bridge after a vclk
reset. Its views stay buildable from its commit (``573c65a``).

2. Instantiation and power
==========================

The top places ``pgen_part`` four times as ``u_part0`` to ``u_part3`` from
west to east, unmirrored, for channel groups 0 to 3. Each partition's
``vclk`` comes from the top's clock tree, whose insertion delay allows for
the latency that the Liberty views give. Its ``vrst_n`` is a registered
synchronous reset of equal depth for all four.

The partition's VDD and VSS pins are its TopMetal1 straps (87 pin shapes
each). The top joins them from its TopMetal2 straps by vias only, and a
pair of TopMetal1 straps in each gap between partitions ties the straps
over the partitions to the rest of the top's grid. The partition has no
TopMetal2 shapes, and its LEF has no TopMetal1 obstruction, so the top's
vias can land on the straps.

2.1 Power while patterns run
----------------------------

Sign-off gives power at the typical corner from the bench's workload, over
its window of vectors streaming (34.8 to 48.6 us at 8 ns, 34.3 to 45.8 us
at 6.666 ns), with the routed parasitics. The top's figure includes its
four partitions, each at its own run's power. The static IR drop is at
that power with ideal feeds on the block's pins. The following table gives
release 2.4 (run 32) beside release 2.3 (run 31) over the same window.

==============  ============  ============  ==========
configuration   2.4, window   2.3, window   IR, 2.4
==============  ============  ============  ==========
pgen_part       25.58 mW      25.39 mW      0.086%
pgen_part_300   30.70 mW      30.47 mW      0.103%
pgen_top        121.57 mW     121.17 mW     0.109%
pgen_top_300    145.83 mW     145.35 mW     0.131%
==============  ============  ============  ==========

The top's IR drop does not carry the partitions' current, which each
partition's own figure covers.

3. Budgets
==========

The partition's port budgets follow from the top's paths. They are
written in the partition's constraints for each grade, and
``pgen_part_budgets.csv`` and ``pgen_part_300_budgets.csv`` list them.
Delays are in ns from the mean clock arrival at the partition's
registers. The following table gives both grades.

======================================  ==============  ==============  ===================================
ports                                   8 ns            6.666 ns        derivation
======================================  ==============  ==============  ===================================
``fmt_*``                               out 3.7         out 3.7         die's 3.2 ns with 0.5 ns for the
                                                                        top's port buffer and its wires
``cmp_*``                               in 4.1          in 4.1          die's 3.6 ns with the same 0.5 ns
``seq_*``, ``vrst_n``                   in 2.8          in 1.5          a top register just north of the
                                                                        partition
``pl_valid``, ``pl_write``,             in 4.0          in 3.4          the loader's registers, up to
``pl_addr``, ``pl_wdata``                                               3.0 mm of route
``pl_rdata``                            out 4.0         out 3.5         the loader's response registers
``pl_ack``                              out 4.0         out 5.0         the loader's and bridge's logic
``fail_mask``, ``fail_match``           out 2.0         out 2.0         the top's retiming registers just
                                                                        north of the partition
``scan_in``, ``scan_out``               in 3.4, out     in 2.1, out     scan_out: a top flop at each chain's
                                        2.8             1.5             tail; scan_in: the die's port,
                                                                        earliest 0.25 (see below)
other test and BIST pins                5.0             5.0             the die's budgets
======================================  ==============  ==============  ===================================

Minimum delays are 0 ns, but for ``scan_in``, whose earliest arrival is
0.25 ns: the hold of those pins is repaired at the top, where the route
from the die's port is known, and the top is timed against the
partition's Liberty views, which hold the partition's own requirement.
A partition that assumed 0 ns put a 0.63 ns delay cell (slow corner)
behind each ``scan_in`` pin, which the top then paid for in setup at
6.666 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs load 20 fF. Flat timing across both levels (``make flat-timing`` at 8 ns
and ``make flat-timing-300`` at 6.666 ns) checks the budgets against the
routed top.

4. Clocks and resets
====================

``vclk`` and ``hclk`` enter on the north edge and are asynchronous to each
other. The chip must bring ``vclk`` from the card's vector clock at
125 MHz (150 MHz in the 300 Mvector/s grade) and ``hclk`` from the host
bus at 100 MHz, and both at 25 MHz in scan shift. ``vrst_n`` and
``hrst_n`` may be asserted at any time and alone, and each must then stay
low for at least 1 ns in every mode (specification, section 2.2). Either
may be released asynchronously, because each is synchronized inside the
block. In scan, ``test_mode`` connects the reset pins straight
to every flop, so the tester must hold them high during shift.

5. Floorplan
============

The block is a rectangle of 3,600 x 1,816.9 um with the formatter and
comparator pins on the south edge and every other pin on the north edge.
The chip's process and temperature monitor sits in the keep-out at
x = 1,400 to 1,700 um and the top 200 um of the block. The block places
nothing there, and only the chip's TopMetal2 power straps may cross it.
A strip of five rows along the south edge holds one port buffer for each
``fmt_`` and ``cmp_`` port, on its own TopMetal2 supply pair. The block
routes signals up to TopMetal1 and uses TopMetal2 for its power grid,
which the chip feeds from its own TopMetal2 straps or bumps. The
specification, section 10, gives the arrangement, and the floorplan
pictures beside this document show it (made by ``make doc-pictures`` from
the routed DEF files).

6. Test
========

The 40 scan chains are listed by ``scan_in`` and ``scan_out`` bit in
``build/LEVEL/scan_chains.txt``, with their order of flops. Chains 0 to 31
run through the partitions, eight each, and chains 32 to 39 through the
top. No chain holds more than 700 flops or mixes clock domains.
``mbist_en`` starts the March C- test of all 22 SRAMs at vclk speed;
``mbist_done`` and ``mbist_fail`` are registered and stay valid until
``mbist_en`` falls.

7. Formatter
============

Timing set 0 is used for filler slots (specification, section 5.2), so the
formatter's timing set 0 must make no pulse. The expect delay must be set
to the measured pin round trip before a pattern compares.

8. Estimates
============

These figures are estimates and are marked so wherever they appear:

* static IR drop, which sign-off computes with ideal supplies on the top's
  TopMetal2 pins, not the chip's bumps,
* power, which sign-off gives at the typical corner from the workload's
  activity over its window,
* the top's timing at sign-off, which uses the partitions' Liberty views
  and leaves out paths inside them; flat timing reads both netlists with
  their SPEF and is the reference for paths across the boundary.

