===============================================================
Run 23: the scan_in paths, overflow, and a first whole sign-off
===============================================================

1. What was run
===============

Run 22 left the top at 6.666 ns 0.121 ns short on seven endpoints, the
die's ``scan_in`` ports into the partitions' ``scan_in`` pins, and global
route overflow at both levels. This run found the cause of the first on
the layout of commit ``84524ea``, changed the partition's constraints and
both levels' routing settings (commit ``1e6b88b``), rebuilt the layout
with ``make final THREADS=8`` (2 minutes 7 seconds for both levels) and
timed it with ``signoff run --only`` in all four configurations. A clean
clone of ``1e6b88b`` then ran ``make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record``, and ``make release`` on the four configurations
in the same build. Run 24 repeats the whole run on the layout that
section 5 led to.

2. The scan_in paths
====================

The worst path at 6.666 ns, as sign-off's slack check printed it at the
slow corner:

::

  scan_in[23] -> u_part2/scan_in[7]
    input external delay (5.0 ns after the top's mean clock)   7.464
    port buffer and two inverters across the strip             7.874 arrival
    u_part2/vclk                                               7.650
    uncertainty -0.250, setup in the partition's view +0.353   7.753 required
    slack                                                      -0.121

The partition's own timing of the same pin showed where its 0.353 ns of
setup came from: each ``scan_in`` port drove a ``sg13g2_dlygate4sd3_1``
(0.63 ns at the slow corner, 0.24 ns at the fast) before the first chain
flop. The partition's hold repair had put it there, because the
partition's constraints gave ``scan_in`` an earliest arrival of 0 ns after
its mean clock. At the top the same pins kept 0.10 to 0.30 ns of hold at
the fast corner with the delay cell in place, so the route from the die's
port already gave most of the delay that the partition had added.

A stronger driver of the partitions' clock pins was tried in a timing
session first, without a change to the layout: a ``sg13g2_buf_16`` in
place of the ``sg13g2_buf_4`` before ``u_part2/vclk`` cut the clock's
slew there from 0.262 to 0.083 ns and the view's setup from 0.353 to
0.292 ns, but the clock then arrived 0.15 ns earlier, and the slack fell
to -0.332 ns. It was not taken.

The partition's constraints now give ``scan_in`` an earliest arrival of
0.25 ns, and its configurations the same minimum, so that the top, which
knows the route, repairs these pins' hold against the partition's views.
Behind ``scan_in[7]`` the partition's repair then left a
``sg13g2_buf_1`` (0.09 ns) where the delay cell had stood, and the top's
setup on these pins rose to +0.194 ns at the slow corner, with the top's
hold at +0.045 ns.

3. Overflow
===========

The partition's placement density went from 0.57 to 0.54, as the trial of
run 22 had found; its global route then had no overflow. The top's Metal3
adjustment went from 0.30 to 0.25 and its route setup margin from 0.70 to
0.20 ns, which the agreement of run 21 allows. The top's global route left
6 tracks on 12 gcell edges, each one track over, all in the channel
between partition 1's north edge and the instruction SRAMs' south-east
corner at x = 1,217 to 1,274 um, beside the TopMetal1 strap column at
x = 1,223 um. The nets there are the shadow stages' fields and the
loader's valid flags, on their way east to the partitions' issue and
pattern-load pins.

4. Sign-off of commit 1e6b88b
=============================

All four configurations gave SIGNOFF PASS in the clean run (29 checks at
each partition, 30 at each top), and all four gave SIGNOFF PASS at
``--release`` (30 and 31 checks). The top at 6.666 ns ran the kit's whole
deck: the extra rules ran in six parts beside the main ones, and the DRC
check passed in 980 seconds, with the partition taken as a checked black
box and the density rules not run.

=============  =========  ==========  ==========  ========  ==========
configuration  verdict    setup, ns   hold, ns    power     IR drop
=============  =========  ==========  ==========  ========  ==========
pgen_part      PASS       +1.024      +0.082      12.2 mW   0.057%
pgen_part_300  PASS       +0.546      +0.082      14.1 mW   0.068%
pgen_top       PASS       +1.528      +0.045      66.0 mW   0.077%
pgen_top_300   PASS       +0.194      +0.045      76.3 mW   0.092%
=============  =========  ==========  ==========  ========  ==========

The project's own checks of ``make signoff`` then failed flat timing at
both periods, so ``make signoff`` stopped before the hand-off views:

::

  flat_timing slow func: FAIL (9 drivers without parasitics, negative setup slack)
    clkbuf_leaf_182_vclk/X  clkbuf_leaf_183_vclk/X  clkbuf_leaf_195_vclk/X ...
    setup  worst slack   -0.013 ns  (6.666 ns)

Scan shift through all 40 chains, the four-state check, equivalence of
both levels and every check on its bad input passed.

5. Diagnosis
============

The nine drivers were clock tree buffers at the top with no load at all.
The clock tree was built with the instruction and fail log SRAMs' clock
pins among its sinks; the early clocks then moved those pins to a buffer
of their own on a higher branch, and the leaf buffers that had driven only
SRAM pins were left driving nothing. Sign-off's parasitics check counts
loaded nets only, so it passed; the flat timing check found the nets
without parasitics. Such buffers switch every cycle for no function.

The setup miss of flat timing was the flow's own reading of the top:
``u_seq.pair_odd[2]`` to ``u_seq.match_open`` at -0.013 ns, against
+0.204 ns at sign-off on the same path. The two differ by the standard
cells' Liberty: the flow and the flat timing check read the kit's own
release of it, whose delays on this path are about 3% longer than those
of the release that sign-off reads (run 21).

The clock tree script now takes out every tree buffer that drives no sink
after the early clocks are built, and then the buffers above that drive
nothing (commit ``6d5b899``). Nine were taken out. On the rebuilt layout
the flow's own setup at 6.666 ns is +0.023 ns, sign-off's is +0.169 ns
with hold at +0.064 ns, flat timing at 6.666 ns passes with +0.038 ns
and no driver without parasitics, and the top's global route leaves
1 track on 2 gcell edges. Run 24 is the whole run of that commit.
