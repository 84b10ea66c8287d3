=====================================================
Run 28: release 2.2, registers that hold behind gates
=====================================================

Run 28 is one ``make signoff THREADS=8 SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``
from a clean clone of 812f892, whose top sign-off failed, then the top
again from a pull of c6bcba2 with the two fixes below. The partitions'
runs of the first pass stand, since the fixes touched the top alone.

1. First pass
=============

Both partitions gave SIGNOFF PASS. Both tops failed three checks. The
crossing check found the AHB read data's new clock gate opened by the
bridge's held response, which the configuration's qualified crossing did
not name. The clock check found the fail log's pin registers 0.53 ns
late, 0.03 ns over the port skew bar. At 6.666 ns the fail log's read
missed setup by 0.48 ns, because the info SRAM's early clock led by
0.375 ns only. The tree had chosen that tap by its estimate and never
measured it once the buffer was in:

::

    fail setup/func/slow_1p08V_125C: -0.48453 ns (at least 0), u_flog.u_flog_info.u_macro/A_DOUT[62]
         to u_flog.read_data[126]$_DFF_PP0_/D; 68 of 8904 endpoints miss
    u_flog.u_flog_info.u_macro               clock 1.864 ns, registers 2.304 ns, early by 0.440 ns

The tree now measures every early clock once its buffer is in and moves
the buffer up its branch while the lead is short, and the crossing names
the gate. The rebuilt top leads by 0.917 and 0.994 ns at the fail log and
0.740 to 0.742 ns at the instruction SRAMs, and its port skew passed.

2. Results
==========

The following table gives the sign-off figures against release 2.1.
Power is over the workload window, against run 27 on release 2.1's
layout.

==============  ================  ================  ================  ================  ========
configuration   verdict           setup (2.1)       hold (2.1)        power (2.1)       IR
==============  ================  ================  ================  ================  ========
pgen_part       PASS, 29          +1.235 (+0.573)   +0.114 (+0.126)   25.16 (25.90)     0.051%
pgen_part_300   PASS, 29          +0.548 (+0.539)   +0.114 (+0.126)   30.20 (31.08)     0.062%
pgen_top        PASS, 30          +1.412 (+1.485)   +0.045 (+0.058)   119.88 (129.92)   0.112%
pgen_top_300    PASS, 30          +0.078 (+0.151)   +0.045 (+0.058)   143.80 (155.71)   0.134%
==============  ================  ================  ================  ================  ========

The power targets of the specification, section 12.3, are met at both
levels and grades: the partition draws 25.16 mW against 25.22 mW and
30.20 mW against 30.27 mW, and the top 119.88 mW against 121.18 mW and
143.80 mW against 145.32 mW. The top's own cells went from 26.31 mW to 19.24 mW.

The following table gives each group's window power before and after at
8 ns, with its gates, from the two runs' per-instance power.

====================  ========  ========  ========  ==========
group                 before    after     saving    predicted
====================  ========  ========  ========  ==========
slot-address ring     2,636 uW  643 uW    1,993 uW  2,365 uW
read data             691 uW    2 uW      689 uW    689 uW
fail cycle            258 uW    14 uW     244 uW    256 uW
lost count            176 uW    3 uW      173 uW    174 uW
fail mask retiming    690 uW    8 uW      682 uW    682 uW
sequencer load        227 uW    4 uW      222 uW    225 uW
loader access         590 uW    8 uW      582 uW    584 uW
host side             536 uW    6 uW      530 uW    528 uW
issue data fields     927 uW    604 uW    323 uW    210 uW
top BIST              316 uW    14 uW     303 uW    313 uW
====================  ========  ========  ========  ==========

The ring fell 372 uW short of its prediction. Each entry is clocked in
one cycle of 20, but the slot pair still switches the D pins of all 400
flops in every cycle, and the prediction counted the clock pins alone.
The top's clock tree went from 5.72 mW to 4.32 mW, which the predictions
did not count. The partition's slave saved 0.74 mW against 0.68 mW
predicted.

The worst paths are named here where a figure fell below release 2.1's.
The top's setup at both periods (+1.412 and +0.078 ns) is ``scan_in[5]``
into ``u_part0``, in the port budget's window. Its hold is ``u_flog.pin_info_din[62]`` into the fail log
SRAM's ``A_DIN``, under the early clock. The partition's hold is
``u_plslave.req_wdata[27]`` into a vector bank's ``A_DIN``, at +0.114 ns.

3. Layout
=========

The partition's gates took area out, so it is one row shorter, 880 x
1,401.1 um at a start of 61.96%. The top keeps its strip, and its region
starts at 61.90%, so the die is 3,600 x 1,813.1 um (6.527 mm2). The spare
cells stay at 420 and 300. The top's early clock trim kept all four
instruction SRAMs inside their window, and its hold ECO put a
``sg13g2_dlygate4sd1_1`` in front of four ``scan_in`` pins of partitions 0
and 1, each 0.003 to 0.008 ns short of its 0.05 ns margin. The global
route leaves 2 tracks of overflow on 8 gcell edges at the top and 6 on 5
in the partition, and detailed routing closes both with no violation.

4. Not run
==========

``make signoff`` stopped after the first pass's failed sign-off, so the
project's own checks ran on the rebuilt top one by one: the area table,
the floorplan check, the A_BIST_EN bounds, the early clocks, equivalence
at both levels, the power table of all four configurations, the top's
scan shift (40 chains, pass), the early sign-off runs of both levels and
flat timing at both periods. Flat timing passes at 8 ns and fails at
6.666 ns by 0.060 ns of setup, from ``scan_in[5]`` into partition 0's
``u_vbank.issue_repeat1[7]``, the path that sign-off passes at +0.078 ns
with the partition's views; the flat run reads the flow's extraction and
the kit's newer Liberty, about 3% slower. Its hold is +0.034 ns. This is
listed as a miss. The partition's scan shift, the four-state check, the
bad inputs and the hand-off views were not run on this layout, nor
``make release`` or CI.
