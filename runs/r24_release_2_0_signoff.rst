===================================================
Run 24: release 2.0, signed off at both grades
===================================================

1. What was run
===============

A clean clone of commit ``6d5b899`` ran ``make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: both levels from synthesis to
GDS, the whole sign-off of ``pgen_part``, ``pgen_top``, ``pgen_part_300``
and ``pgen_top_300`` (each grade's chain beside the other's, each top
after its partition), the project's own checks and the hand-off views. It
took 41 minutes and ended with exit status 0. The sign-off runs wrote
their figures to ``runs/signoff.csv``, so their ``record`` check is not
applicable there, and the hand-off manifest names the commit "with local
changes" for that one file. In the same build the release targets then
ran: ``release-pgen_part`` and ``release-pgen_part_300`` once the
partitions' sign-off runs had written their reports (with
``SIGNOFF_JOBS=3``), and ``release-pgen_top`` and ``release-pgen_top_300``
after ``make signoff`` had ended (35 minutes, ``SIGNOFF_JOBS=4``); these
are the four targets of ``make release``, whose ``record`` checks compared
against the figures just written and passed.

The commit differs from run 23's only in the clock tree script (run 23,
section 5); the partition's DEF is byte for byte the same.

2. Layout
=========

The following table gives the flow's own final figures at 6.666 ns.

=========  ==========  ==========  ==================  ================
level      setup, ns   hold, ns    overflow (tracks)   router markers
=========  ==========  ==========  ==================  ================
pgen_part  +0.418      +0.067      none                0
pgen_top   +0.023      +0.043      1 on 2 edges        0
=========  ==========  ==========  ==================  ================

Hold is the flow's fast-corner figure. The top's remaining overflow is one
track at x = 1,260 um, y = 1,476 um, in the channel between partition 1
and the instruction SRAMs, and one track at x = 691 um, y = 1,627 um,
between the instruction SRAMs.

``make early-clocks`` on the same layout gave these leads over the
capture registers, in ns:

======  ============  ====================
corner  fail log      instruction SRAMs
======  ============  ====================
slow    1.049, 1.053  0.670 to 0.704
fast    0.443, 0.445  0.288 to 0.314
======  ============  ====================

3. Sign-off
===========

=============  ======  ==========  =========  ========  ========  ============  ==========
configuration  checks  setup, ns   hold, ns   power     IR drop   mutants       release
=============  ======  ==========  =========  ========  ========  ============  ==========
pgen_part      29      +1.024      +0.082     12.2 mW   0.057%    26/30 17/20   PASS (30)
pgen_part_300  29      +0.546      +0.082     14.1 mW   0.068%    26/30 17/20   PASS (30)
pgen_top       30      +1.503      +0.064     66.0 mW   0.077%    29/30 20/20   PASS (31)
pgen_top_300   30      +0.169      +0.064     76.3 mW   0.091%    29/30 20/20   PASS (31)
=============  ======  ==========  =========  ========  ========  ============  ==========

Every run gave SIGNOFF PASS, with ``frozen``, ``rebuilt`` and ``faults``
not applicable, and ``levels`` too at the partitions. The top's power
counts its four partitions, each with its own run's power. Coverage was
98.9% of lines and 98.3% of branches in the partition, 99.1% and 98.6% at
the top. ``pgen_top_300`` ran the kit's whole deck, the extra rules
included, and its DRC passed in 1,035 seconds; the partition was taken as
a checked black box, since its own run of the same GDS passed, and the
kit's SRAMs as the kit's black boxes. The density rules were not run:
neither level carries fill. The release runs leave the extra rules out by
themselves, since the top has over 10,000 cells.

4. Own checks
=============

========================  ==========================================================
check                     result
========================  ==========================================================
scan shift                PASS, 8 chains in the partition and 40 at the top
four-state after reset    PASS, 11 outputs known
flat timing, 8 ns         PASS, setup +1.372 ns, hold +0.059 ns, no driver without
                          parasitics
flat timing, 6.666 ns     PASS, setup +0.038 ns, hold +0.059 ns
floorplan and scan        PASS at both levels
``A_BIST_EN`` bounds      PASS, 30 SRAM pins at three corners, the latest 3.90 ns at
                          the fail log against 4.19 ns
equivalence               PASS at both levels
bad inputs                each of the five checks found its fault
========================  ==========================================================

Flat timing reads the flow's extraction and the kit's own release of the
standard cells' Liberty, which is about 3% slower than the release that
sign-off reads, so its 6.666 ns setup is the thinnest figure of the run.

5. Not run or not met
=====================

Not run: the kit's density rules (no fill at either level). Not met: the
top's global route overflow (1 track on 2 edges, in ``signoff/pending``),
the 62% starting utilization (62.5% and 63.2%), and the instruction
SRAMs' early clock, below the specification's 0.73 ns at the slow corner
and 0.39 ns at the fast corner (specification, section 11.6). Each is
listed in the README.
