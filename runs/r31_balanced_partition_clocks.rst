=================================================================
Run 31: partition clocks balanced, flat timing closed at 6.666 ns
=================================================================

Run 31 is one ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
from a clean clone of cd67c89, then ``make early-clocks`` and ``make
doc-pictures`` in the same build, all at 8 threads. Four trial builds of
the top came before it, each from run 30's build with the flow edited.
CI ran ``.ci/run`` on a clean clone of cd67c89 with an empty HOME beside
the sign-off run.

1. Cause
========

Run 30 failed flat timing at 6.666 ns by 0.073 ns, from ``scan_in[1]``
into ``u_part0/u_cmp.fail_mask[17]``. Flat timing reads the port budgets
from the mean clock arrival over every register, the partitions'
included, and that mean stood 0.19 ns later than the top's own, which
sign-off averages. The top meant its partitions to lead its own
registers by 0.08 ns, so the flat reference should have been the earlier
one.

The partitions came late for two reasons. The top took each partition's
insertion delay as the middle of the timing view's earliest and latest
register at the view's first slew, 1.263 ns. Measured flat, the mean
behind the pin was 1.379 ns, most of the difference being the pin's
routed slew of 0.2 ns. The wait chain in front of each pin could then
only add ``sg13g2_buf_4`` steps of about 0.28 ns, four times the
tolerance, so the aligner on the global routes kept one buffer and left
the pins 0.12 ns late.

2. Fix
======

* The partition's abstract step writes, beside each Liberty view, the
  mean clock arrival at its registers for pin slews of 0 to 0.4 ns, from
  its own routed extraction. The top interpolates it at the pin's slow
  slew. At 0.2 ns it reads 1.373 ns.
* Each step of a wait chain tries the four buffer sizes, resizing the
  last buffer, taking it out or adding one, and keeps the move that
  brings the partition's mean nearest the top's. The tolerance is
  0.03 ns and the lead is 0, so that views and flat timing count the
  budgets from one arrival.
* With the partitions earlier, the next binding path was the fail log
  info SRAM into ``u_flog.read_data[126]`` (flat -0.007 ns). Its routed
  lead was 0.85 ns on the mean, but that register stands 0.13 ns before
  the mean, which left 0.64 ns of skew against the 0.71 ns that the read
  needs (specification, section 11.6). The fail log now takes at least
  1.10 ns at the tree.
* That build left ``u_seq.u_iram_e0`` at 0.708 ns, under its window of
  0.73 to 0.75 ns, because detailed routing shortened a lead that the
  global routes had set at 0.726 ns and the routed trim can only shorten
  a lead. The tree and the global routes now aim 0.06 ns long, and the
  trim stage brings each lead down to 0.74 ns.

3. Trials
=========

The following table gives the four trial builds of the top. Slack is the
flow's at the slow and fast corners at 6.666 ns, flat is ``make
flat-timing-300``, and spread is the difference of the level means in
flat timing at the slow corner.

=====  ==========================  =======  ======  =====================  ======  ==================
trial  change                      setup    hold    flat, setup / hold     spread  early clocks
=====  ==========================  =======  ======  =====================  ======  ==================
run30  (reference)                 +0.003   +0.016  -0.073 / +0.108        0.191   in windows
1      table, buf_4 chain, lead 0  -0.012   +0.009  -0.054 / not read      0.205   not measured
2      every chain size, 0.03 ns   -0.007   +0.048  -0.007 / +0.015        0.096   fail log 0.845
3      fail log at 1.10 ns         +0.075   +0.044  pass                   0.096   iram_e0 0.708
4      aimed leads 0.06 ns long    +0.016   +0.041  +0.059 / +0.040        0.092   in windows
=====  ==========================  =======  ======  =====================  ======  ==================

Trial 1 also failed flat timing at 8 ns on hold, at ``scan_out[30]`` at
the fast corner (-0.01 ns), the output side of the same late reference.
Trial 4 is the committed flow, and run 31 repeated it exactly.

4. Sign-off
===========

All four configurations give SIGNOFF PASS. The partition's layout is run
30's, since its flow did not change.

=================  ======  =======  =======  ========  ======
configuration      checks  setup    hold     power     IR
=================  ======  =======  =======  ========  ======
``pgen_part``      29      +0.881   +0.140   25.39 mW  0.077%
``pgen_part_300``  29      +0.639   +0.140   30.47 mW  0.092%
``pgen_top``       30      +1.530   +0.043   121.17 mW 0.088%
``pgen_top_300``   30      +0.196   +0.043   145.35 mW 0.106%
=================  ======  =======  =======  ========  ======

Against run 30 the top's setup at 6.666 ns rose from +0.045 to +0.196 ns
and its hold from +0.016 to +0.043 ns. The top's power rose by 0.05 and
0.07 mW with the wait buffers, and stays within release 2.2's target of
121.18 mW at 8 ns but not of 145.32 mW at 6.666 ns, which it misses by
0.03 mW. The partition misses its target by 0.17 and 0.20 mW, as in run
30.

The project's own checks in ``make signoff`` all passed, including flat
timing at both grades:

=========  ========================  ========================
grade      slow, setup / hold        fast, setup / hold
=========  ========================  ========================
8 ns       +1.393 / +0.109           +2.172 / +0.040
6.666 ns   +0.059 / +0.109           +0.838 / +0.040
=========  ========================  ========================

Early clocks at the slow corner (``make early-clocks``): instruction
SRAMs 0.739, 0.740, 0.743 and 0.742 ns, fail log 1.089 and 1.147 ns. The
top's global route left 12 tracks of overflow on 12 edges (10 on 9 in
run 30), which detailed routing closed with no violation. The worst
slew at a top register's reset pin is 0.505 ns (0.566 ns in run 30), so
the least reset width of 1 ns still covers it.

``make signoff`` took 65 minutes with CI beside it. CI passed in 2,268 s.

5. Release bars
===============

``make -k release THREADS=8 SIGNOFF_JOBS=4`` ran on this build after
sign-off. ``pgen_top`` and ``pgen_top_300`` give SIGNOFF PASS with 31
checks each. ``pgen_part`` and ``pgen_part_300`` fail on mutants alone:

::

    FAIL  mutants      1 of 2 items passed, 689 s
            fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent)

A release counts the design's own twelve runs alone, which are at their
limit and stay as they are. The partition bench that catches survivors 0
and 7 counts only at sign-off, where the score is 27 of 30.
