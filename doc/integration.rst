==================================
Hoyoso-PGEN integration notes
==================================

1. Hand-off views
=================

The block is delivered as the top ``pgen_top`` with its four partitions
already placed and routed inside it. ``make final`` builds these views of
each level in ``build/LEVEL/``.

==================  ===================================================
view                file
==================  ===================================================
GDS                 ``final.gds``
LEF                 ``abstract/pgen_part.lef`` (partition); the top's
                    from ``make views``
Liberty             ``abstract/pgen_part_{slow,typ,fast}.lib``
netlist             ``final.v``
SPEF                ``final_MODE.spef``
SDC                 ``constraints/LEVEL/MODE.sdc``
==================  ===================================================

Each partition Liberty view is written in a session of its own with one
corner loaded, from constraints without the clock port's driving cell, so
that the fast view carries fast clock-to-output delays.

2. Clocks and resets
====================

``vclk`` and ``hclk`` enter on the north edge and are asynchronous to each
other. The chip must bring ``vclk`` from the card's vector clock at
125 MHz and ``hclk`` from the host bus at 100 MHz, and both at 25 MHz in
scan shift. ``vrst_n`` and ``hrst_n`` may be asserted at any time and
alone. Either may be released asynchronously, because each is synchronized
inside the block. In scan, ``test_mode`` connects the reset pins straight
to every flop, so the tester must hold them high during shift.

3. Floorplan
============

The block is a rectangle of about 3,600 x 1,890 um with the formatter and
comparator pins on the south edge and every other pin on the north edge.
The chip's process and temperature monitor sits in the keep-out at
x = 1,900 to 2,200 um and the top 200 um of the block. The block places
nothing there, and only the chip's TopMetal2 power straps may cross it.
The block routes signals up to TopMetal1 and uses TopMetal2 for its power
grid, which the chip feeds from its own TopMetal2 straps or bumps.

4. Test
=======

The 40 scan chains are listed by ``scan_in`` and ``scan_out`` bit in
``build/LEVEL/scan_chains.txt``, with their order of flops. Chains 0 to 31
run through the partitions, eight each, and chains 32 to 39 through the
top. No chain holds more than 700 flops or mixes clock domains.
``mbist_en`` starts the March C- test of all 22 SRAMs at vclk speed;
``mbist_done`` and ``mbist_fail`` are registered and stay valid until
``mbist_en`` falls.

5. Formatter
============

Timing set 0 is used for filler slots (specification, section 5.2), so the
formatter's timing set 0 must make no pulse. The expect delay must be set
to the measured pin round trip before a pattern compares.
