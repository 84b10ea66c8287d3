======================================================
Run 29: release 2.2, one clean sign-off of both grades
======================================================

Run 29 is one ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
from a clean clone of e18df37, then ``make release``, ``make handoff``,
``make early-clocks`` and ``make doc-pictures`` in the same build, all at 8
threads. ``make signoff`` ran through without a stop: its four sign-off
runs passed, and its own checks ended in error on flat timing, so its last
step, the hand-off views, ran as ``make handoff`` after it. A hand-off run at
4 threads in the same build first rebuilt both levels (the thread count is
part of every stage's signature) while a first ``make release`` ran; that
release was stopped, both levels were built again at 8 threads, and their
final DEFs were byte for byte those that sign-off had exported from the
signed-off databases (``build/signoff/LEVEL/layout/final.def``). Release,
hand-off, early clocks and pictures then ran on that rebuild.

1. Changes since run 28
=======================

* The hold ECO on the routed database (stage ``5_4_hold_eco``) runs at
  both levels and pads SRAM input pins as well as partition input pins.
  A pin short of its margin by up to 0.03 ns takes ``sg13g2_buf_1`` in
  place of ``sg13g2_dlygate4sd1_1``: in run 28 a 0.28 ns delay cell went in
  front of ``scan_in`` pins 0.003 to 0.008 ns short, and flat timing then
  missed setup by 0.060 ns. A session of its own reads each pin's setup at
  the slow corner first, and a pin that cannot keep its setup margin after
  the cell's slow delay keeps its hold and is reported. The partition pads
  its SRAM pins to 0.13 ns (15 cells), the top to 0.06 ns (33 cells; 2
  pins left, without the setup for a cell).
* The partition's rails reach its TopMetal1 straps by via stacks at most
  two cuts wide. The five-cut stacks closed the vertical tracks of Metal2
  to Metal5 under every strap, where the global route overflowed beside
  the vector banks' read stages.
* The partition's repair stages bound its reset tree to the top's
  ``test_mode`` reset bound less the top's share, 3.566 ns at 6.666 ns.
  On the new grid the tree took 3.63 ns from the pin, and flat timing in
  shift mode missed the top's bound by 0.309 ns at
  ``u_part3/u_vfifo.g_entry[11].stored[49]``; run 29 passes it by
  0.115 ns.
* The flow's overflow count now sums the router's overflow against the
  adjusted capacity. It had taken usage over the full capacity, so run
  28's top figure of 2 tracks on 8 edges was 8 tracks on 8 edges.

2. Attempts judged before the run
=================================

Each trial ran in a build of its own at 8 threads, from run 28's build.

Partition overflow, at global route (router's count):

====================================================  ================  ===========
attempt                                               overflow          setup (ns)
====================================================  ================  ===========
run 28 (density 0.54, five-cut rail stacks)           6 on 6 edges      +0.12
routability-driven global placement                   7 on 7 edges      +0.27
placement density 0.52                                7 on 7 edges      +0.21
rail stacks at most two cuts (taken)                  1 on 1 edge       +0.18
rail stacks one cut                                   2 on 2 edges      +0.18
====================================================  ================  ===========

The top's ``scan_in`` paths into the partitions fit between a hold need at
the fast corner and the 5.0 ns budget at the slow one, and the fail log's
SRAMs hold the north edge over partition 2, where inputs may not stand, so
its ``scan_in`` ports stand at x = 1,394 and 3,298 um, over partitions 1
and 3. Three ways were tried in the main build: the hold ECO's small
buffer with its setup guard at 0.15 ns (flat setup -0.038 ns, sign-off hold
+0.048 ns at ``u_part0/scan_in[2]``), hold repair keeping 0.15 ns of setup
in the route stages (flat setup -0.079 ns, withdrawn), and the guard at
0.10 ns (taken).

3. Results
==========

Sign-off, against release 2.1 (run 26) and run 28. Power is over the
workload window. Slack is in ns.

==============  ========  ================  ================  =========  ========
configuration   verdict   setup (2.1)       hold (2.1)        power      IR
==============  ========  ================  ================  =========  ========
pgen_part       PASS, 29  +0.709 (+0.573)   +0.144 (+0.126)   25.01 mW   0.081%
pgen_part_300   PASS, 29  +0.589 (+0.539)   +0.144 (+0.126)   30.02 mW   0.098%
pgen_top        PASS, 30  +1.516 (+1.485)   +0.052 (+0.058)   119.24 mW  0.126%
pgen_top_300    PASS, 30  +0.182 (+0.151)   +0.052 (+0.058)   143.04 mW  0.151%
==============  ========  ================  ================  =========  ========

The power targets of the specification, section 12.3 (25.22 / 121.18 mW
at 8 ns, 30.27 / 145.32 mW at 6.666 ns) are met at both levels and grades.
Setup is at least release 2.1's everywhere. The top's hold is below it.
The mutant scores are unchanged: 26 of 30 and 17 of 20 in the partition,
29 of 30 and 20 of 20 at the top, with the survivors of the verification
document, section 3.1.

Worst paths, from sign-off's timing at the slow corner (setup) and the fast
corner (hold), all modes:

::

    pgen_part      setup +0.709  vrst_n -> u_vfifo.g_entry[10].u_gate.u_cell/GATE
    pgen_part      hold  +0.144  u_plslave.req_wdata[5] -> u_vbank.u_vram_o0.u_macro/A_DIN[37]
    pgen_part_300  setup +0.589  pl_addr[2] -> u_plslave.write_map[7]/D
    pgen_part_300  hold  +0.144  u_plslave.req_wdata[5] -> u_vbank.u_vram_o0.u_macro/A_DIN[37]
    pgen_top       setup +1.516  scan_in[9] -> u_part1/scan_in[1]
    pgen_top       hold  +0.052  cmp_low[3] -> u_part0/cmp_low[3]
    pgen_top_300   setup +0.182  scan_in[9] -> u_part1/scan_in[1]
    pgen_top_300   hold  +0.052  cmp_low[3] -> u_part0/cmp_low[3]

The top's hold is a south port wired to its partition pin through the
south buffer strip, whose nets the placement keeps as they are and the
hold ECO leaves alone; it sits 0.006 ns below release 2.1's +0.058 ns.

4. Own checks
=============

Run by ``make signoff`` on the signed-off layout: the partition's scan
shift (8 chains) and the top's (40 chains), the four-state check (11
outputs known), the area table (starts 61.96% and 61.90%), the floorplan
and scan targets of both levels, the ``A_BIST_EN`` bounds (30 pins),
equivalence at both levels, the power table of all four configurations,
and each own check on its bad input, including the power table's cut-off
file: all pass. Flat timing fails at both periods:

::

    flat-timing      8 ns      slow: setup +1.267, hold +0.037 (all modes)   fast: hold -0.049 (all modes)
    flat-timing-300  6.666 ns  slow: setup -0.067 func and mbist, +0.115 shift   fast: hold -0.049

The hold miss is ``scan_out[25]``, from the fail log's
``g_entry[4].stored_info[50]`` through its output buffer; the setup miss is
``scan_in[9]`` into ``u_part1/u_cmp.fail_mask[15]``, through the hold
ECO's ``sg13g2_buf_1``, which took 0.31 ns at the slow corner against the
0.15 ns that the ECO's guard counted. Both are port paths. Flat timing
reads the port budgets from the mean clock arrival over all registers,
the partitions' included, which is 0.121 ns (fast) to 0.253 ns (slow) later
than the top's own registers that sign-off's hierarchical run averages,
so an input loses setup and an output loses hold by about as much. Both
are listed as misses.

``make early-clocks`` at the slow corner: fail log 1.263 and 1.059 ns,
instruction SRAMs 0.810, 0.742, 0.742 and 0.742 ns. Two leads miss their
windows of the specification: the fail log's info SRAM by 0.013 ns over
1.25 ns, since the tree moves an early buffer only while its lead is
short, and ``u_seq.u_iram_e0`` by 0.060 ns over 0.75 ns, since the router
laid 29.3 of the 350 um detour asked and the early buffer's input net is
shared, so its slower size was not taken. Both were inside in run 28.

``make release`` passes on all four configurations (section 6).

5. Layout
=========

The partition is 880 x 1,401.1 um at a start of 61.96%, with 27,243 cells
after routing. The die is 3,600 x 1,813.1 um (6.527 mm2), the top's region
starting at 61.90%, with 18,588 cells. The global route leaves 1 track of
overflow on 1 gcell edge in the partition and 8 tracks on 7 edges at the
top (``signoff/pending``); detailed routing closes both with no violation.
The partition's IR drop rose from 0.051% to 0.081% with the two-cut rail
stacks, against the 1.5% limit.

6. Release and hand-off
=======================

``make release THREADS=8 SIGNOFF_JOBS=4`` took 31 minutes and gave:

::

    SIGNOFF PASS pgen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pgen_part_300: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS pgen_top: 31 passed; not applicable: frozen, rebuilt, faults
    SIGNOFF PASS pgen_top_300: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff`` took 50 minutes, of which the top's DRC with the extra
rules took 18. ``make handoff`` wrote the views of both grades in
``build/handoff/frozen/`` with their manifest. ``make doc-pictures`` drew
the README's picture and the two floorplan pictures from this build.
