===================================================
Run 26: release 2.1, signed off at both grades
===================================================

1. What was run
===============

A clean clone of commit ``44369a4`` ran ``make signoff THREADS=8
SIGNOFF_JOBS=4 SIGNOFF_FLAGS=--record``: both levels from synthesis to
GDS, the whole sign-off of ``pgen_part``, ``pgen_top``, ``pgen_part_300``
and ``pgen_top_300`` (each grade's chain beside the other's, each top
after its partition), the project's own checks and the hand-off views. It
took 42 minutes and ended with exit status 0. The sign-off runs wrote their
figures to ``runs/signoff.csv``, so their ``record`` check is not
applicable there. In the same build the four targets of ``make release``
then ran, the partitions' once their sign-off runs had written their
reports (``SIGNOFF_JOBS=3``) and the tops' after ``make signoff`` had
ended (``SIGNOFF_JOBS=4``).

A first clean clone, of ``c927b20``, gave SIGNOFF PASS at both partitions
and at their release bars, but eight checks of ``pgen_top`` failed or could
not run: the routed netlist held an instance and a net of the same name,
``early_clock_3_trim_1``, which a trim buffer of the clock tree and its
net had both been given, so sign-off's netlist reader refused it, and the
parasitics check found the net without parasitics. ``44369a4`` names the
net apart. Its routed DEF of the top differs from run 25's build h in
those two net names alone, and the partition's is byte for byte the one
of run 25's clean clone of ``fae0fa4``.

2. Layout
=========

The following table gives the flow's own final figures at 6.666 ns.

=========  ==========  ==========  ==================  ================
level      setup, ns   hold, ns    overflow (tracks)   router markers
=========  ==========  ==========  ==================  ================
pgen_part  +0.473      +0.111      none                0
pgen_top   +0.128      +0.019      2 on 2 edges        0
=========  ==========  ==========  ==================  ================

The starts are 61.85% in the partition and 61.98% in the top's region
(``make check-floorplan``), with 420 and 300 spare cells. ``make
early-clocks`` gives these leads over the capture registers, in ns.

======  ============  ==================
corner  fail log      instruction SRAMs
======  ============  ==================
slow    0.979, 1.008  0.771 to 0.805
fast    0.406, 0.435  0.290 to 0.315
======  ============  ==================

No hold repair cell stands in line before the instruction SRAMs' address
and read enable pins. One stands before an address pin of the fail log's
mask SRAM, adding 0.114 ns at the fast corner.

3. Sign-off
===========

The following table gives sign-off's figures. Release bars are those of
``make release`` in the same build.

=============  ======  ==========  =========  ========  ========  ============  ==========
configuration  checks  setup, ns   hold, ns   power     IR drop   mutants       release
=============  ======  ==========  =========  ========  ========  ============  ==========
pgen_part      29      +0.573      +0.126     12.5 mW   0.041%    26/30 17/20   PASS (30)
pgen_part_300  29      +0.539      +0.126     14.4 mW   0.049%    26/30 17/20   PASS (30)
pgen_top       30      +1.485      +0.058     66.8 mW   0.062%    29/30 20/20   PASS (31)
pgen_top_300   30      +0.151      +0.058     77.4 mW   0.074%    29/30 20/20   PASS (31)
=============  ======  ==========  =========  ========  ========  ============  ==========

Each top linked its own grade's partition run. ``pgen_top_300`` ran the
kit's whole DRC deck with the extra rules, which passed in 881 s. The
density rules were not run, since neither level carries fill. Coverage is
98.9% of lines and 98.3% of branches in the partition and 99.1% and 98.6%
at the top, as in release 2.0, since no RTL changed.

4. Worst paths
==============

The following excerpts are from sign-off's timing reports, func mode,
slow corner for setup and fast corner for hold.

Partition, worst setup at 8 ns, from ``vrst_n`` to the clock gate of FIFO
entry 5 (release 2.0: +1.024 ns, from ``vrst_n`` to a FIFO register).
The pin's budget at 8 ns is 1.3 ns longer than at 6.666 ns, so the
partition's own part of the path keeps the same time at both grades, and
a ``sg13g2_nand3_1`` drives the gate's enable over 70 fF.

::

  Startpoint: vrst_n (input port clocked by vclk)
  Endpoint: u_vfifo.g_entry[5].u_gate.u_cell
            (rising clock gating-check end-point clocked by vclk)
  Path Group: vclk
       7   36.0251    0.1283    0.2344    6.2523 ^ rebuffer4774/X (sg13g2_buf_2)
       7   38.9469    0.1370    0.2441    6.4964 ^ rebuffer4775/X (sg13g2_buf_2)
       1   70.5807    0.9956    0.8502    7.3466 v _17334_/Y (sg13g2_nand3_1)
                      0.9961    0.0129    7.3595 v u_vfifo.g_entry[5].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                                          7.3595   data arrival time
                                0.0000    8.4031   clock reconvergence pessimism
                               -0.4704    7.9328   library setup time
                                          7.9328   data required time
                                          0.5733   slack (MET)

Partition, worst setup at 6.666 ns, the same path (release 2.0:
+0.546 ns).

::

  Startpoint: vrst_n (input port clocked by vclk)
  Endpoint: u_vfifo.g_entry[5].u_gate.u_cell
            (rising clock gating-check end-point clocked by vclk)
  Path Group: vclk
       7   36.0251    0.1283    0.2344    4.9523 ^ rebuffer4774/X (sg13g2_buf_2)
       7   38.9469    0.1370    0.2441    5.1964 ^ rebuffer4775/X (sg13g2_buf_2)
       1   70.5807    0.9956    0.8502    6.0466 v _17334_/Y (sg13g2_nand3_1)
                      0.9961    0.0129    6.0595 v u_vfifo.g_entry[5].u_gate.u_cell/GATE (sg13g2_slgcp_1)
                                          6.0595   data arrival time
                                0.0000    7.0691   clock reconvergence pessimism
                               -0.4704    6.5988   library setup time
                                          6.5988   data required time
                                          0.5393   slack (MET)

Partition, worst hold at both grades, into an address pin of a vector
SRAM (release 2.0: +0.082 ns).

::

  Startpoint: u_plslave.req_addr[6]$_DFF_PN0_
              (rising edge-triggered flip-flop clocked by vclk)
  Endpoint: u_vbank.u_vram_e0.u_macro
            (rising edge-triggered flip-flop clocked by vclk)
  Path Group: vclk
       1   28.9454    0.1004    0.0889    0.8970 ^ _16980_/Y (sg13g2_o21ai_1)
       2   33.7656    0.0929    0.1193    1.0163 ^ load_slew7459/X (sg13g2_buf_1)
       1    5.9518    0.0247    0.0702    1.0866 ^ hold9876/X (sg13g2_buf_1)
                      0.0329    0.0003    1.0869 ^ u_vbank.u_vram_e0.u_macro/A_ADDR[4] (RM_IHPSG13_1P_256x64_c2_bm_bist)
                                          1.0869   data arrival time
                               -0.0271    0.6283   clock reconvergence pessimism
                                0.3324    0.9607   library hold time
                                          0.9607   data required time
                                          0.1262   slack (MET)

Top, worst setup at 8 ns, the fail log read under its early clock of
about 1 ns (release 2.0: +1.503 ns).

::

  Startpoint: u_flog.u_flog_mask.u_macro
              (rising edge-triggered flip-flop clocked by vclk)
  Endpoint: u_flog.read_data[34]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by vclk)
  Path Group: vclk
       2    9.4440    0.0356    0.2170    1.2981 ^ early_clock_1_buffer/X (sg13g2_buf_8)
                      0.0474    0.0006    1.2987 ^ u_flog.u_flog_mask.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
       1    7.0694    0.0727    6.7702    8.0689 ^ u_flog.u_flog_mask.u_macro/A_DOUT[34] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.0545    0.0004    8.0693 ^ u_flog.read_data[34]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                          8.0693   data arrival time
                                0.1030    9.8765   clock reconvergence pessimism
                               -0.3227    9.5539   library setup time
                                          9.5539   data required time
                                          1.4845   slack (MET)

Top, worst setup at 6.666 ns, the same read (release 2.0: +0.169 ns). The
fail log's mask SRAM leads its read register by 0.979 ns here, against
1.05 ns in release 2.0.

::

  Startpoint: u_flog.u_flog_mask.u_macro
              (rising edge-triggered flip-flop clocked by vclk)
  Endpoint: u_flog.read_data[34]$_DFF_PP0_
            (rising edge-triggered flip-flop clocked by vclk)
  Path Group: vclk
       2    9.4440    0.0356    0.2170    1.2981 ^ early_clock_1_buffer/X (sg13g2_buf_8)
                      0.0474    0.0006    1.2987 ^ u_flog.u_flog_mask.u_macro/A_CLK (RM_IHPSG13_1P_512x64_c2_bm_bist)
       1    7.0694    0.0727    6.7702    8.0689 ^ u_flog.u_flog_mask.u_macro/A_DOUT[34] (RM_IHPSG13_1P_512x64_c2_bm_bist)
                      0.0545    0.0004    8.0693 ^ u_flog.read_data[34]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
                                          8.0693   data arrival time
                                0.1030    8.5425   clock reconvergence pessimism
                               -0.3227    8.2199   library setup time
                                          8.2199   data required time
                                          0.1505   slack (MET)

Top, worst hold at both grades, from the die's ``scan_in[31]`` into the
partition's pin (release 2.0: +0.064 ns). The port's ``sg13g2_buf_8`` and
one hold buffer sit in a window set by the 5.0 ns input budget at the slow
corner and the partition's hold at the fast corner.

::

  Startpoint: scan_in[31] (input port clocked by vclk)
  Endpoint: u_part3 (rising edge-triggered flip-flop clocked by vclk)
  Path Group: vclk
       1   11.2109    0.0193    0.0099    0.9160 v scan_in[31] (in)
       1   79.4866    0.0278    0.0507    0.9667 v input4394/X (sg13g2_buf_8)
       1    6.3858    0.0210    0.0756    1.0423 v hold12430/X (sg13g2_buf_1)
                      0.0210    0.0004    1.0427 v u_part3/scan_in[7] (pgen_part)
                                          1.0427   data arrival time
                                0.0000    0.4820   clock reconvergence pessimism
                                0.5022    0.9842   library hold time
                                          0.9842   data required time
                                          0.0584   slack (MET)


5. Power by group
=================

The following table is written by ``flow/power_groups.py`` from this
run's sign-off reports, in mW at the typical corner on the workload. At
the top the macros include the four partitions' views. Release 2.0's
figures are in run 25, section 4.

=============  ======  ==========  =========  =====  =====
configuration  macros  clock tree  registers  logic  total
=============  ======  ==========  =========  =====  =====
pgen_part      2.14    3.21        5.53       1.60   12.47
pgen_part_300  2.35    3.83        6.45       1.78   14.40
pgen_top       51.55   5.36        9.28       0.65   66.84
pgen_top_300   59.39   6.33        10.94      0.70   77.36
=============  ======  ==========  =========  =====  =====

Against release 2.0 the partition's clock tree draws 0.17 and 0.21 mW
more and its logic 0.05 and 0.07 mW more, and the top's macros 0.9 and
1.1 mW more, four partitions' worth. The static IR drop fell at both
levels, from 0.057% and 0.068% to 0.041% and 0.049% in the partition and
from 0.077% and 0.091% to 0.062% and 0.074% at the top.

6. Own checks
=============

The project's own checks in ``make signoff`` all passed. The following
table gives their figures.

============================  ==========================================
check                         result
============================  ==========================================
scan shift                    8 chains in the partition, 40 at the top
four-state check              11 outputs known after reset
flat timing at 8 ns           setup +1.360 ns, hold +0.002 ns
flat timing at 6.666 ns       setup +0.026 ns, hold +0.002 ns
area table                    written at both levels
floorplan and scan            starts 61.85% and 61.98%, 420 and 300
                              spare cells, every chain within 700 flops
``A_BIST_EN`` bounds          latest 3.336 ns at the instruction SRAMs,
                              bound 4.71 ns; tightest margin at the fail
                              log, 1.236 ns against 4.19 ns
equivalence                   both levels equivalent
bad inputs                    all five faults detected
============================  ==========================================

The hand-off views of both grades were written to
``build/handoff/frozen/``. In a clean clone of ``44369a4`` with an empty
HOME, ``.ci/run`` passed in 1,281 s.
