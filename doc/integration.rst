==================================
Hoyoso-PGEN integration notes
==================================

1. Hand-off views
=================

The block is delivered as the top ``pgen_top`` with its four partitions
placed and routed inside it. Release 1.1 ships the ``fix`` variant: the
partition with the expect inversion and mask ECO (specification, section
5.7) and the top with that ECO and the metal-only fix of the bridge
(section 7.2). The build also keeps the frozen design and the ECO alone.
``make handoff HANDOFF_VARIANTS="frozen eco fix"`` collects the views of
each variant in ``build/handoff/VARIANT/`` with a manifest that names the
commit and the checksum of every file. ``make signoff`` ends with it.

=====================================  ==========================================
view                                   made by
=====================================  ==========================================
``pgen_part.gds``, ``pgen_top.gds``    the flow's GDS merge of the routed level;
                                       the top's holds the partition's
``pgen_part.lef``                      abstract of the routed partition
``pgen_part_{slow,typ,fast}.lib``      timing model of the routed partition,
                                       each corner in a session of its own
``LEVEL.v``                            routed netlist, fill cells left out
``LEVEL_nominal.spef``                 extraction of the routed level at
                                       nominal RC (section 1.1)
``LEVEL_{func,mbist,shift}.sdc``       the mode's constraints read on the
                                       routed level and written resolved
``pgen_part_budgets.csv``              the partition's port budgets, from its
                                       sign-off configuration
=====================================  ==========================================

The frozen views come from the flow's stages (``make final``), the ECO's
from the ECO stage on the signed-off databases (``make eco-final``), and
the fix's top from the fix stage on the ECO's top (``make fix-final``),
with the ECO's partition views. Each
Liberty view is written from constraints without the clock port's driving
cell, so that the top does not count it twice. Because each corner is
written alone, the fast view carries its own clock-to-output delays: in
run 13's ECO views the rising arc of ``mbist_done`` starts at 2.00 ns slow,
1.29 ns typical and 0.87 ns fast.

1.1 Extraction
--------------

The kit has one extraction rule set for the router, at nominal RC, so each
routed level has one extraction. The final report sessions of the slow and
the fast corner each extract the level again and write it to
``final_slow.spef`` and ``final_fast.spef``. The two agree to the
extractor's last digits (equal byte for byte at most levels, within 0.4%
in some values of the ECO's partition), which the hand-off checks to 1%
before it copies the slow session's file as ``LEVEL_nominal.spef``. No
SPEF at minimum or maximum RC is written by the flow, and none is handed
off.

The following table gives the extraction that each corner's timing used.

=========================  ==================  ==================  ==================
timing                     slow corner         fast corner         typical corner
=========================  ==================  ==================  ==================
flow's stage reports       nominal             nominal             not timed
partition Liberty views    nominal             nominal             nominal
flat timing                nominal             nominal             not timed
sign-off                   maximum RC          minimum RC          nominal
=========================  ==================  ==================  ==================

Sign-off does not read the flow's SPEF. It extracts the routed database
again with the same rule set, and writes the result once for each corner.
The three files differ in the SPEF's capacitance unit alone: 1.12 pF at
the slow corner (its maximum RC), 1.00 pF at the typical corner and
0.88 pF at the fast corner (its minimum RC). Resistance is the same in all
three, so sign-off's maximum and minimum RC differ from its nominal
extraction in capacitance only, by 12% either way.

Sign-off's nominal extraction is not the flow's. Over the 26,007 nets of
the ECO partition in run 14, its capacitance is 1.5% lower and its
resistance 4.3 times higher. The difference lies in the vias: sign-off
counts the technology LEF's 20 ohm for each via of Via1 to Via4, while the
router's extraction counts about 2 ohm, which matches the via value of the
platform's RC settings that the flow reads before it extracts. A net of
two Via1 and 3 um of Metal2 reads 41.5 ohm at sign-off and 5.2 ohm in the
flow. The
flow's reports and flat timing are therefore optimistic for resistive
paths, and the slack figures that count are sign-off's.

A user of the hand-off views who needs corner extractions can scale the
capacitance unit of ``LEVEL_nominal.spef`` to 1.12 or 0.88 pF in the same
way, but the resistance stays the router's.

1.2 Changes in release 1.1
--------------------------

The following changes reach chip integration.

* Both levels carry spare cell clusters in their base layers (21 in the
  partition, 15 at the top, specification, section 10.6). Their cells are
  named ``spare_*`` and sit in the netlists and the GDS with their inputs
  on tie cells and their outputs open. A cluster takes 221 um2, about 1%
  of each level's cell area in all, and draws leakage alone.
* The partition was placed and routed anew around its spares, so every
  partition view changed: the LEF keeps its outline, pins and pin layers,
  and the Liberty views carry new timing. The top reads them as before.
* The fix changes the top's Metal1 to Metal4 and Via1 to Via3 alone. The
  base layers, Metal5, TopMetal1, TopMetal2 and their vias are those of
  the ECO's database, as sign-off's ``[frozen]`` table of the fix
  confirms. It uses ten spare gates of the top and no new cell.
* An AHB access that meets a vclk reset of any width now ends with ERROR
  or completes, instead of stalling the bridge (specification, section
  7.2). Software that retries on ERROR needs no change.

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

3. Budgets
==========

The partition's port budgets follow from the top's paths. They are
written in the partition's constraints and its sign-off configuration,
and ``pgen_part_budgets.csv`` lists them. Delays are in ns from the mean
clock arrival at the partition's registers.

======================================  ======  =======  ===================================
ports                                   input   output   derivation
======================================  ======  =======  ===================================
``fmt_*``                                       3.7      die's 3.2 ns with 0.5 ns for the
                                                         top's port buffer and its wires
``cmp_*``                               4.1              die's 3.6 ns with the same 0.5 ns
``seq_*``, ``pl_valid``, ``pl_write``,  4.0              a top register, up to 3.4 mm of
``pl_addr``, ``pl_wdata``, ``vrst_n``                    route, 0.8 ns for unseen routes
``pl_ack``, ``pl_rdata``                        4.0      the loader's registers, same route
``fail_mask``, ``fail_match``                   2.0      the top's retiming registers just
                                                         north of the partition
scan, BIST and test pins                5.0     5.0      the die's budgets
======================================  ======  =======  ===================================

Minimum delays are 0 ns. Inputs are driven by ``sg13g2_buf_2`` and outputs
load 20 fF. Flat timing across both levels (``make flat-timing``) checks
the budgets against the routed top.

4. Clocks and resets
====================

``vclk`` and ``hclk`` enter on the north edge and are asynchronous to each
other. The chip must bring ``vclk`` from the card's vector clock at
125 MHz and ``hclk`` from the host bus at 100 MHz, and both at 25 MHz in
scan shift. ``vrst_n`` and ``hrst_n`` may be asserted at any time and
alone. Either may be released asynchronously, because each is synchronized
inside the block. In scan, ``test_mode`` connects the reset pins straight
to every flop, so the tester must hold them high during shift.

5. Floorplan
============

The block is a rectangle of 3,600 x 1,798 um with the formatter and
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
  activity,
* the top's timing at sign-off, which uses the partitions' Liberty views
  and leaves out paths inside them; flat timing reads both netlists with
  their SPEF and is the reference for paths across the boundary.

