=================================================================
Run 32: release 2.4, vector accesses against MBIST entry
=================================================================

Run 32 is one ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
from a clean clone of 69784d3, then ``make -k release``, ``make
early-clocks`` and ``make doc-pictures`` in the same build, all at 8
threads. Nine trial builds of both levels came before it, from the
repaired RTL with the flow edited between them. CI ran ``.ci/run`` on a
clean clone of 69784d3 with an empty HOME beside the sign-off run.

1. Fault and repair
===================

Release 2.3 held a vector access that met the rise of ``mbist_en`` until
the BIST was over. The loader refused memory accesses on the top's
synchronized ``mbist_en``, registered once. Each partition granted a
vector access only with ``mbist_idle``, which fell one cycle after the
partition's own synchronizer rose. A request that the loader sent just
before its refusal reached the partition after that, waited through the
whole March C- run and on while ``mbist_en`` stayed high, and a write was
then carried out on the BIST's zeros. At 8 ns the bench sees this for a
rise 28 to 36 ns after the address phase; those transfers waited over
4,000 hclk cycles.

The repair is in the partition alone (design review, section 9):

* The engine starts three cycles after the partition's synchronized
  rise. A request that the loader sends reaches the partition at most
  three edges after that rise, when the top's synchronizer resolves one
  cycle after the partition's, and is granted in the next cycle.
* ``mbist_idle`` follows the engine's own window, so that request is
  granted with two idle edges before ``A_BIST_EN`` rises, as before.
* A vector request that meets the window anyway, which only the
  partition alone can see, is answered two cycles after ``pl_valid``
  without an SRAM access, a read with 0.

Issue reads still stop at the synchronized rise. The fail return stays at
six cycles, the next-address loop at two and the throughput at two
vectors per cycle at both grades (bench figures of sign-off). The runs
``mbist``, ``mbist_access``, ``mbist_access_full`` and ``part_load``
fail on release 2.3's RTL and pass on release 2.4's at 8 and 6.666 ns
(verification document, section 2.1).

2. Trials
=========

The RTL change gives the partition a new netlist, so both levels were
laid out again. The first build used run 31's flow unchanged. Each later
build kept the fixes before it. Slack is sign-off's (``--only
slack,electrical,clocks,sdc,constrained``) at the top, 8 ns / 6.666 ns
setup and hold; flat is ``make flat-timing`` and ``make
flat-timing-300``; leads are ``make early-clocks`` at the slow corner.

=====  ==============================  =====================  ===============================  ====================================  ========
build  change                          top setup / hold       flat 8 ns / 6.666 ns             result                                overflow
=====  ==============================  =====================  ===============================  ====================================  ========
1      repaired RTL, run 31's flow     +1.426 / +0.092,       hold -0.008 at scan_out[27],     flat timing fails                     21 on 21
                                       +0.072                 setup -0.028 at scan_in[1]
2      scan ports' hold to the ECO,    +1.493 / +0.159,       +1.351 / +0.010;                 slew 3.52 ns at a partition output    20 on 20
       scan_out ports padded           +0.055                 +0.017 / +0.010                  net, electrical fails
3      slew repair after the route's   +1.486 / +0.152,       +1.381 / +0.058;                 an early clock's tree buffer drives   3 on 3
       setup repair                    +0.064                 +0.047 / +0.058                  nine loads, electrical fails
4      early buffers within the        +1.479 / +0.145,       +1.376 / +0.062;                 fail log leads 1.367 and 1.316 ns     7 on 7
       fanout limit                    +0.082                 +0.042 / +0.062                  (window 0.75 to 1.25)
5-7    least leads trimmed, not        not read               not read                         fail log 1.151 / 1.180 ns,            4 on 4
       under their amount                                                                      iram_e0 0.767, iram_o1 0.781 ns
8      early buffer's size chosen on   not read               not read                         iram_e0 0.749, iram_o1 0.763 ns       4 on 4
       the global routes
9      slower size at the detour       +1.502 / +0.168,       +1.382 / +0.052;                 slack, electrical, flat and leads     4 on 4
       limit                           +0.074                 +0.048 / +0.052                  pass
=====  ==============================  =====================  ===============================  ====================================  ========

In the run table, rows b1 to b9 give these builds' top at 6.666 ns.
Build 5 only added log lines to build 4's tree stage. Build 6 trimmed the
fail log mask SRAM to 1.078 ns at the tree, under its 1.10 ns, so build 7
takes a trim out again when it goes under.

The causes, in the order they were met:

* Flat timing reads a scan port's budget from the register nearest the
  mean of both levels, and the partitions' registers are clocked later
  than the top's own reference. The tree's and the global route's hold
  repair, kept off the nets that feed only partition pins, had padded
  the port's side of the input buffer instead: ``scan_in[1]`` took a
  0.26 ns delay cell there, while flat timing read 0.178 ns of hold on the
  path. Those port nets are now kept as well, and the hold ECO on the
  routed wires, which counts each cell's slow delay against setup, pads
  the pins. The ECO also pads the top's ``scan_out`` ports to 0.25 ns of
  hold in the top's view, since flat timing read ``scan_out[27]`` 0.171
  ns below it.
* The setup repair on the global routes rebuffered a partition's fail
  mask output and left 2.7 mm of wire behind one buffer. Slew and
  capacitance are now repaired again after it.
* The four instruction SRAMs' early buffers went onto one tree net,
  whose buffer then drove nine loads. A net at the limit of eight now
  passes an early buffer up its branch.
* The fail log's lead has no trim, and one step up its branch took it
  from under 1.05 ns to 1.36 ns. Least leads now trim as aimed ones do,
  never under their amount.
* A trim buffer moves a lead by about 0.11 ns, and the routed detour by
  about 0.08 ns at its 500 um limit. On the global routes the early
  buffer's size now takes the nearest lead, and at the detour limit a
  faster buffer takes the trim stage's slower size.

3. Sign-off
===========

All four configurations give SIGNOFF PASS on one layout, with
``mbist_access`` and ``part_load`` among the further bench runs. ``make
signoff`` took 74 minutes with CI beside it and ended with exit 0.
That CI trial, run with an empty environment as well as an empty HOME,
failed at the SRAM write-control check, which reads ``PDK_ROOT`` from the
environment while the Makefile set it without exporting it. With the
export (1a0f67e), ``.ci/run`` passed in 2,433 s.

=================  ======  =======  =======  =========  ======
configuration      checks  setup    hold     power      IR
=================  ======  =======  =======  =========  ======
``pgen_part``      29      +0.769   +0.148   25.58 mW   0.086%
``pgen_part_300``  29      +0.274   +0.148   30.70 mW   0.103%
``pgen_top``       30      +1.502   +0.074   121.57 mW  0.109%
``pgen_top_300``   30      +0.168   +0.074   145.83 mW  0.131%
=================  ======  =======  =======  =========  ======

Against run 31 the partition's setup fell from +0.881 / +0.639 ns to
+0.769 / +0.274 ns. Its worst path at 6.666 ns now runs from the
``pl_addr[11]`` input, within its port budget, to the pattern-load
slave's counter write selects (``u_plslave.write_count``). The top's hold rose from +0.043 to
+0.074 ns, and its setup at 6.666 ns fell from +0.196 to +0.168 ns, below
release 2.2's +0.182 ns. Window power rose by 0.19 and 0.23 mW at the
partition and by 0.40 and 0.48 mW at the top, so all four are now over
release 2.2's targets (25.22, 30.27, 121.18 and 145.32 mW). The partition
has 18,314 cells after synthesis (18,357 in run 31).

The sign-off's mutants: the partition 27 of 30 and 17 of 20 (25 of 30 and
17 of 20 by the design's own runs), the top 29 of 30 and 19 of 20 (27 of
30 and 19 of 20 by its own runs). The survivors are the partition's 1, 20
and 27 (section 3.3 of the verification document) and the top's 20.

The project's own checks in ``make signoff`` all passed: scan shift
through 8 and 40 chains, the four-state check, the area table, the
floorplan targets, the ``A_BIST_EN`` bounds (30 pins), the SRAM write
controls (4 and 6 SRAMs), equivalence of both levels, the power table,
each check's bad input, and flat timing:

=========  ========================  ========================
grade      slow, setup / hold        fast, setup / hold
=========  ========================  ========================
8 ns       +1.382 / +0.192           +2.169 / +0.052
6.666 ns   +0.048 / +0.192           +0.835 / +0.052
=========  ========================  ========================

Early clocks at the slow corner (``make early-clocks``): instruction
SRAMs 0.742, 0.742, 0.737 and 0.736 ns, fail log 1.147 and 1.176 ns. The
top's global route left 4 tracks of overflow on 4 edges, which detailed
routing closed with no violation. The worst slew at a register's reset
pin, read at the slow corner by a script outside the repository, is
0.493 ns at the top (0.505 ns in run 31) and 0.414 ns in the partition,
so the least reset width of 1 ns still covers it.

4. Release bars
===============

``make -k release THREADS=8 SIGNOFF_JOBS=4`` ran on this build after
sign-off. ``pgen_top`` and ``pgen_top_300`` give SIGNOFF PASS with 31
checks each. ``pgen_part`` and ``pgen_part_300`` fail on mutants alone,
as in run 31:

::

    FAIL  mutants      1 of 2 items passed, 941 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

A release counts the design's own twelve runs alone, which are at their
limit and stay as they are. The partition bench and the further runs
that catch survivors 0 and 7 count only at sign-off, where the score is
27 of 30.

5. Not run
==========

The kit's density rules were not run, since neither level carries fill.
``mbist_access_full`` is in the project's list of runs (``make -f
tools/bench.mk bench-all``), which passed at 8 and 6.666 ns on the
repaired RTL before this run, but neither sign-off nor CI runs it. The latest request that
the top can send, four edges after a partition's synchronizer takes
``mbist_en`` high, was shown at the partition alone.

