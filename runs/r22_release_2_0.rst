==========================================================
Run 22: release 2.0, both grades on one layout
==========================================================

1. What was run
===============

Release 2.0's layout was built from a clean clone of commit ``76700d5``
with ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``,
followed in the same build by ``make release``. The release runs of each
level started as soon as the level's partition runs had written their
reports. The figures of the four configurations were recorded in
``runs/signoff.csv`` by the sign-off runs, whose ``record`` check is
therefore not applicable there, and the release runs compared against
them. Both partition runs gave SIGNOFF PASS. The top's runs failed the
``structure`` check and were stopped, and the top was mended and checked
again in part, at commit ``84524ea`` (section 4).

Two clean runs before it were stopped. The first (commit ``95feb7f``)
failed ``record`` on both partitions, because the grade moved cell area,
wire length and power by more than 2% from release 1.1's figures. A pass
with ``--record`` on the same layout then stopped at the top's power,
since the early clock buffers had the names of their nets, which a
netlist reader refused (mended in ``763322d``). The second (``763322d``)
failed the top's ``structure`` check: the partition's ``scan_out`` net
kept its port's name after the port moved to the chain's tail flop, so
the written netlist drove the port twice (mended in ``76700d5``).

2. Layout
=========

The following table gives the flow's own final figures at 6.666 ns, with
the sign-off extraction's parasitics.

=========  ==========  ==========  ==================  =================
level      setup, ns   hold, ns    overflow (tracks)   cells
=========  ==========  ==========  ==================  =================
pgen_part  +0.013      +0.075      6 on 9 edges        26,726
pgen_top   -0.001      +0.014      13 on 19 edges      18,862
=========  ==========  ==========  ==================  =================

Both outlines are release 1.1's (880 x 1,392.3 um and 3,600 x 1,798 um),
which the floorplan now keeps fixed. With the grade's registers the
starting utilization is 62.5% in the partition and 63.2% in the top's
region, against 62% in release 1.1.

The early SRAM clocks were reported by ``make early-clocks`` on the top
of commit ``84524ea``. The following table gives each group's lead over
its capture registers and the latest arrival of ``A_BIST_EN`` after the
macro's clock, in ns.

======  ============================  ===========  ============================  ===============
corner  fail log lead                 enable       instruction SRAMs lead        enable
======  ============================  ===========  ============================  ===============
slow    0.972 to 1.150                2.860        0.829 to 0.849                1.973
typ     0.607 to 0.713                1.743        0.531 to 0.549                1.199
fast    0.408 to 0.468                1.113        0.356 to 0.370                0.767
======  ============================  ===========  ============================  ===============

At the slow corner the fail log leads by more than the 0.75 ns that the
specification, section 11.6 asks, and every enable arrives within its
bound (4.19 ns at the fail log, 4.71 ns at the instruction SRAMs). The
instruction SRAMs lead by more than the 0.75 ns that the same section
allows: on the layout of ``76700d5`` they led by 0.58 to 0.60 ns, and the
new scan wiring of ``84524ea`` moved the branches that the early clocks
take.

3. Global route
===============

The overflow was read from the router's congestion report at each trial.
In the partition it sits on the Metal5 strap rows at x = 150 to 300 um,
where the strap's via stacks to the rails take vertical tracks beside the
vector banks' read nets. Lower placement densities spread those cells:
0.66 gave 29 tracks, 0.60 gave 2 and 0.57 gave 1 before the flow's RC
changed, and 6 on 9 edges after it. A trial at 0.54 gave none, but came
too late for this run. At the top the overflow sits in the channel under
the instruction SRAMs on the TopMetal1 strap column at x = 1,223 um, in
the gap between partitions 1 and 2, and at the keep-out's west edge. A
density of 0.64 took it from 7 to 1 track before the RC change. A trial
with a Metal3 adjustment of 0.25 and the 0.20 ns route setup margin of
run 21 left 2 tracks on 3 edges. Both levels route with no violation, and
both stay in ``signoff/pending`` with these figures.

4. Sign-off
===========

The following table gives the partition's runs, each with 29 checks
passed and ``frozen``, ``rebuilt``, ``levels``, ``faults`` and ``record``
not applicable (the last because the run recorded its figures).

=============  =========  ==========  ==========  ========  ==========  =========
configuration  verdict    setup, ns   hold, ns    power     IR drop     mutants
=============  =========  ==========  ==========  ========  ==========  =========
pgen_part      PASS       +0.852      +0.091      12.6 mW   0.034%      26/30, 17/20
pgen_part_300  PASS       +0.036      +0.091      14.5 mW   0.040%      26/30, 17/20
=============  =========  ==========  ==========  ========  ==========  =========

Coverage was 98.9% of lines and 98.3% of branches (97.9% and 97.2% by the
twelve runs alone). The top's runs failed ``structure``: 32 nets with
drivers that can fight, ``scan_out[0]`` to ``scan_out[31]``. The
partition's ``scan_out`` net had kept the port's name when the port moved
to the chain's tail flop, and sign-off's netlist then drove the port both
from the partition and from the tail. With the net renamed
(``76700d5``), ``equiv`` failed instead: 32 of the partitions' macro inputs
differed from the synthesized netlist, the ``scan_in`` pins that a top
flop ahead of each partition chain now drove. Commit ``84524ea`` keeps the
tails and takes the heads out. On that layout, built in the working tree
and timed by sign-off's own checks alone, the top gave the following.

=============  ===================================  ==========  ==========
configuration  checks run                           setup, ns   hold, ns
=============  ===================================  ==========  ==========
pgen_top       slack, structure, equiv: pass        +1.213      +0.015
pgen_top_300   structure, equiv: pass; slack: fail  -0.121      +0.015
=============  ===================================  ==========  ==========

At 6.666 ns seven endpoints miss, the partitions' ``scan_in`` pins fed
straight from the die's ports (worst ``scan_in[23]`` to
``u_part2/scan_in[7]``): 5.0 ns of input delay, 0.43 ns of buffers and
wire across the strip, and 0.35 ns of setup in the partition's view. The
partition's 2.1 ns budget on ``scan_in`` assumed a top flop ahead of the
pin.

5. Not run or not met
=====================

Not run: the top's whole sign-off at either grade on the final layout,
so its DRC with the kit's whole deck, LVS, power, IR drop, crossings,
coverage and mutants at the top, the project's own checks of ``make
signoff`` (scan shift, four-state check, flat timing at both periods) on
the final layout, the hand-off views, and ``make release`` on the tops.
The partitions' release runs, started in the same build after their
sign-off runs, gave SIGNOFF PASS at the release bars with 30 checks each,
``record`` compared against the figures that the sign-off runs wrote. Not met: the top's setup at 6.666 ns on the ``scan_in``
ports, the global route's overflow at both levels, the 62% starting
utilization, and the instruction SRAMs' early clock above its 0.75 ns
bound. Each is listed in the README.
