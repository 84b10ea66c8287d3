===================================================
Run 25: area, outline and closure of release 2.1
===================================================

1. What was run
===============

Run 25 is the series of builds in one checkout that measured the area of
release 2.0, set synthesis area recovery, derived the outline again and
closed the top on it, from commit ``e5671a4`` to ``c927b20``, and one
``make signoff`` from a clean clone of ``fae0fa4``. Every build
ran ``make final`` with eight threads, and each layout was judged by the
flow's reports, by ``make early-clocks`` and by ``signoff run
signoff/pgen_top_300.toml --only slack`` in a folder of its own. Release
2.0's figures come from run 24's build, whose layout the floorplan check,
the area table and the power table read again.

2. Area at synthesis
====================

The following tables are written by ``make area-table``
(``flow/area_table.py``). Area is in um2, flops at the size of their scan
twins, with the cell count in brackets. A cell that synthesis named itself
counts with the unit of the nearest named cell that it drives. Release
2.0's netlists were synthesized at medium effort, release 2.1's at high
effort (``tools/synth.tcl``).

Partition, release 2.1::

  unit             scan flops      clock gates  logic           buffers and inverters  tie cells  total
  u_vfifo          83197 ( 1310)   494 (16)     25139 ( 2951)   7040 ( 931)            0          115869
  u_edelay         71506 ( 1126)   494 (16)     22430 ( 2307)   4832 ( 733)            0           99260
  u_expand         10161 (  160)     0          21969 ( 2114)   4766 ( 606)            0           36896
  u_cmp            24640 (  388)   494 (16)     10449 ( 1073)   1138 ( 193)            0           36720
  u_pack            9462 (  149)     0          23275 ( 2215)   3710 ( 537)            0           36448
  u_plslave        18799 (  296)   555 (18)      7368 (  730)   1693 ( 253)            0           28415
  u_vbank          24576 (  387)   216 ( 7)       388 (   42)     80 (  11)            7 (1)       25267
  u_pbist           1591 (   25)     0           3045 (  300)    307 (  50)            0            4942
  pgen_part (own)      0             0            265 (   25)    100 (  15)            7 (1)         372
  all units       243932          2252         114327          23665                  15          384190

Top, release 2.1::

  unit             scan flops      clock gates  logic           buffers and inverters  tie cells  total
  u_flog          112148 ( 1766)   278 ( 9)     15147 ( 1458)   3121 ( 438)           15 (2)      130708
  u_shadow         42294 (  666)   617 (20)     15667 ( 1607)   3652 ( 559)            0           62230
  u_seq            38229 (  602)   123 ( 4)     16624 ( 1681)   2827 ( 465)            0           57803
  pgen_top (own)   20702 (  326)     0            259 (   24)     85 (  13)            0           21047
  u_loader         10161 (  160)     0           5543 (  533)   1259 ( 188)            0           16963
  u_ahb             6287 (   99)     0           2116 (  221)    657 ( 103)            0            9059
  u_tbist           3747 (   59)     0           3890 (  386)    234 (  42)            0            7871
  u_bridge          3937 (   62)     0           1134 (  110)    308 (  44)            0            5380
  u_rst              762 (   12)     0              0              0                   0             762
  all units       238267          1018          60380          12144                  15          311823

The classes sum as follows at both releases.

=====================  ===========  ===========  ===========  ===========
class                  part 2.0     part 2.1     top 2.0      top 2.1
=====================  ===========  ===========  ===========  ===========
scan flops             243,928      243,932      238,269      238,267
clock gates            2,252        2,252        1,018        1,018
logic                  111,114      114,327      59,841       60,380
buffers and inverters  29,010       23,665       14,673       12,144
tie cells              15           15           15           15
all cells              386,318      384,190      313,815      311,823
SRAMs                  372,722      372,722      498,159      498,159
=====================  ===========  ===========  ===========  ===========

Area recovery took 2,128 um2 (0.55%) in the partition and 1,992 um2
(0.63%) at the top, nearly all of it buffers and inverters, with the same
registers. The scan flops are 63% and 76% of the cells, so the start could
not reach 62% at the kept outline: 62.34% in the partition and 63.08% at
the top on release 2.0's regions of 1,214,135 and 1,284,060 um2.

3. Outline
==========

The partition's core is the fewest whole rows of its 875.04 um width that
hold the cells and SRAMs at 62%: 370 rows, 1,398.6 um, a die of 880 x
1,404.9 um and a start of 61.85%. The first build of the derived outline
sized 370 rows from an inset of 2.52 um, but the core's rows start on the
row grid at 3.78 um and its width on the site grid, so its real core held
369 rows and a start of 62.02%. The floorplan check found this, and the
floorplan stage now sizes the core that it builds. The top's strip is
379.7 um, the die 3,600 x 1,816.9 um (6.541 mm2) and its start 61.98%.

The floorplan check, run on release 2.0's placed databases, fails on both
starts (62.52% and 63.23%) and on the spare counts, 540 and 380 cells in
27 and 19 clusters, not 420 and 300: release 2.0's spread placement let
more grid points hold 40 cells in their window. The grid now gives its 17
and 9 clusters to the points whose windows hold the most cells. On its two
bad inputs the check fails on the start and on the spare count among
others (``make check-floorplan-bad``).

4. Power of release 2.0 by group
================================

The following table is written by ``flow/power_groups.py`` from run 24's
sign-off reports, in mW at the typical corner on the workload. At the top
the macros include the four partitions' views.

=============  ======  ==========  =========  =====  =====
configuration  macros  clock tree  registers  logic  total
=============  ======  ==========  =========  =====  =====
pgen_part      2.14    3.04        5.53       1.55   12.25
pgen_part_300  2.35    3.62        6.45       1.71   14.13
pgen_top       50.64   5.36        9.29       0.65   65.95
pgen_top_300   58.29   6.33        10.96      0.70   76.27
=============  ======  ==========  =========  =====  =====

5. Closing the top on the new outline
=====================================

The partition closed at once (flow +0.473 ns setup, +0.111 ns hold). The
top took the builds below. Flow figures are the flow's own at 6.666 ns
after detailed routing, sign-off figures those of ``--only slack`` on
``pgen_top_300``, and leads those of the instruction SRAMs after routing at
the slow corner.

=====  ========================================  ===============  ===============  ==========  ============
build  change                                    flow setup/hold  sign-off         overflow    leads
=====  ========================================  ===============  ===============  ==========  ============
a      derived outline, leads against the        -0.248 / -0.055  not run          2 on 3      0.31 to 0.79
       macro's own pin
b      leads chosen against the capture          -0.096 / +0.036  not run          2 on 3      0.64 to 0.66
       registers' mean, before any buffer
c      repair closes the ends within reach,      -0.277 / +0.027  not run          2 on 2      not run
       aimed leads measured and trimmed
d      reset choice beside each partition pin    -0.077 / +0.061  -0.054 / +0.087  1 on 1      0.75 to 0.81
e      strong buffers at the 32 ports that       -0.020 / +0.017  +0.114 / +0.031  0           0.57 to 0.64
       drive partition pins, leads trimmed on
       the global routes
f      strong buffers beyond 500 um only, taps   -0.307 / -0.023  -0.019 / -0.020  0           not run
       moved up on the global routes
g      early buffers in the channel their pins   -0.218 / -0.012  -0.173 / +0.056  3 on 5      not run
       face, fail log leads measured
h      build e with its strong port buffers      +0.128 / +0.019  +0.151 / +0.058  2 on 2      0.77 to 0.81
       kept from later repairs
=====  ========================================  ===============  ===============  ==========  ============

Overflow is in tracks on gcell edges. The causes read from the paths were
these.

* Build a: the leads were measured against each macro's own pin after the
  earlier buffers had gone in, which gave two instruction SRAMs 0.31 ns.
  They are now chosen against the mean arrival at the registers that
  capture the macros' data, on the tree as built.
* Build b: ``u_seq.match_open`` missed by 0.10 ns through a 2.4 mm wire
  from x = 558 um to x = 2,929 um, unbuffered. Setup repair had worked on
  the worst end, the partitions' ``mbist_en`` pins, whose die budget
  leaves them out of reach at 6.666 ns in the flow's constraints and which
  sign-off never times. Repair now closes the ends within reach as well.
* Build c: ``u_part3/vrst_n`` missed by 0.28 ns, because the test-mode
  choice between ``vrst_n`` and ``u_rst.part_stage2[3]`` stood at
  x = 1,303 um, 1.8 mm from the register and the pin. It now stands beside
  the pin with the register.
* Build d: ``scan_in[9]`` missed by 0.05 ns at ``u_part1/scan_in[1]``,
  776 um away, through the port's ``sg13g2_buf_2``, which repairs leave as
  it is. The ports that drive partition pins now get ``sg13g2_buf_8``.
* Builds f and g changed the placement, and the narrow windows of the
  ``scan_in`` and ``scan_out`` paths, set by the die's 5.0 ns budgets at
  6.666 ns, then missed on hold or setup. Build e's settings were kept.

Build e, at commit ``fae0fa4``, was built again from the same files and
gave the same figures (+0.11353 ns and +0.030886 ns). Its worst setup path
is ``scan_in[9]`` to ``u_part1/scan_in[1]`` and its worst hold path
``scan_in[3]`` to ``u_part0/scan_in[3]``. Both are die ports into
partition pins, whose window between the 5.0 ns input budget at the slow
corner and the partition's hold at the fast corner is a few tens of
picoseconds wide, so each placement lands a little differently in it.

A ``make signoff`` from a clean clone of ``fae0fa4`` gave SIGNOFF PASS at
all four configurations, and ``make release`` passed on both partitions,
but the project's flat timing at 6.666 ns failed: -0.077 ns from
``scan_in[9]`` to ``u_part1/u_cmp.fail_mask[12]$_DFF_PN0_/SCD`` in func
and mbist, with the flow's extraction and the kit's Liberty release, which
is about 3% slower than sign-off's. The path showed the cause: the
``sg13g2_buf_8`` given to the port at placement had been sized back to
``sg13g2_buf_1`` with two inverters behind it, and the one at
``scan_in[3]`` had become a delay cell. Build h keeps these 32 buffers
from later repairs. Its flow timing is +0.128 ns and +0.019 ns, sign-off's
+0.151 ns and +0.058 ns, and flat timing at 6.666 ns passes at +0.026 ns
and +0.002 ns. Its settings are those of commit ``c927b20``. Run 26
signed off ``44369a4``, whose layout differs from it only in the names of
two nets (run 26, section 1).

6. Overflow
===========

The attempt at the overflow's cause thins the via stacks of the TopMetal1
straps at x = 694 um and x = 1,223 um in the instruction SRAMs' two
channels: each net keeps a stack on every second rail of its own, 96 vias
fewer. Build e's global route left no track of overflow; one gcell edge
at x = 1,397 um, y = 1,634 um was at its capacity. Builds a to d, g and h
and two trials on the same outline left 1 to 3 tracks, build h 2 tracks
on 2 edges at x = 1,260 um, 35 um east of the x = 1,223 um column, where
the channel's east-west nets turn north beside the SRAMs' south-east
corner, so the result depends on the placement as well as on the stacks.
Detailed routing closes it with no violation, and it stays in
``signoff/pending`` with its attempts.

7. Early clocks
===============

``make early-clocks`` gives these leads over the capture registers, in
ns, on build e and on build h.

======  ======  ============  ==================
build   corner  fail log      instruction SRAMs
======  ======  ============  ==================
e       slow    1.012, 1.055  0.572 to 0.641
e       fast    0.419, 0.461  0.268 to 0.272
h       slow    0.979, 1.008  0.771 to 0.805
h       fast    0.406, 0.435  0.290 to 0.315
======  ======  ============  ==================

No hold repair cell stands in line before the instruction SRAMs' address
and read enable pins at any corner in either build. The tree aims the
instruction SRAMs at 0.74 ns, measuring each lead on the placement
estimate as its buffer goes in, but the routed leads differ from that by
up to 0.17 ns between builds with the same settings. A probe of the tree
stage showed the cause: a buffer that goes in later on the same branch
loads the nets of those before it, by up to 0.145 ns at one SRAM, and the
routed wires differ from the estimates of the global routes. A trial on
build e's settings that measured and set all leads in rounds with every
buffer in place reached 0.76 to 0.78 ns at the tree, 0.70 to 0.72 ns on
the global routes and 0.65 to 0.67 ns routed, with sign-off slack of
+0.138 ns and +0.023 ns, but its global route left 1 track of overflow on
3 edges, so it was not taken. The slow window of 0.73 ns to 0.75 ns stays
unmet.
