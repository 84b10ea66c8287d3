================================
Run 08: sign-off of both levels
================================

The whole sign-off ran on the layout of commit ``bbfe735`` (``make final``,
4 threads), from a copy of the build folder, with ``signoff run`` and
``--record``. The partition's run took 35 minutes with 4 cores beside other
work, and the top's run followed it.

Partition
=========

The partition reaches SIGNOFF PASS. These are the verdict lines of its run
(``build/signoff/pgen_part``).

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  design       14 of 14 items passed, 2 s
  PASS  size         2 of 2 items passed, 8 s
  PASS  structure    7 of 7 items passed, 23 s
  PASS  antenna      1 of 1 items passed, 141 s
  PASS  placement    3 of 3 items passed, 153 s
  PASS  grid         7 of 7 items passed, 177 s
  PASS  equiv        6 of 6 items passed, 316 s
  PASS  crossings    4 of 4 items passed, 325 s
  PASS  bench        15 of 15 items passed, 343 s
  PASS  rtl          6 of 6 items passed, 422 s
  PASS  routing      6 of 6 items passed, 525 s
  PASS  lvs          10 of 10 items passed, 552 s
  PASS  coverage     3 of 3 items passed, 1077 s
  PASS  power        3 of 3 items passed, 1107 s
  PASS  parasitics   3 of 3 items passed, 1128 s
  PASS  electrical   28 of 28 items passed, 1128 s
  PASS  corners      15 of 15 items passed, 1129 s
  PASS  slack        63 of 63 items passed, 1129 s
  PASS  macros       7 of 7 items passed, 1149 s
  PASS  exceptions   3 of 3 items passed, 1439 s
  PASS  constrained  26 of 26 items passed, 1439 s
  PASS  clocks       15 of 15 items passed, 1439 s
  PASS  sdc          32 of 32 items passed, 1440 s
  PASS  ir           2 of 2 items passed, 1658 s
  PASS  gatesim      24 of 24 items passed, 1733 s
  PASS  drc          3 of 3 items passed, 1760 s
  PASS  mutants      2 of 2 items passed, 2085 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS pgen_part: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

=================================  ============
figure                             value
=================================  ============
setup slack (slow, max RC)         +0.354 ns
hold slack (fast, min RC)          +0.132 ns
clock latency, skew                1.313, 0.161 ns
static IR drop                     0.03%
power of the workload              11.3 mW
lines, branches covered            99.0%, 98.1%
mutants caught, control            87%, 90%
=================================  ============

Compared with run 06, the netlist now reads (scan enable buffers named
apart from their nets), the port budgets stand in the configuration, and the
unread ``test_mode`` input is listed with its reason.

Top
===

The top's whole run (``build/signoff/pgen_top``, 52 minutes, of which 46
were the DRC deck) passed 26 checks. These are its verdict lines.

::

  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   rebuilt      no [[rebuilt]] view is listed
  PASS  size         2 of 2 items passed, 3 s
  PASS  design       14 of 14 items passed, 7 s
  PASS  structure    7 of 7 items passed, 19 s
  PASS  placement    3 of 3 items passed, 33 s
  PASS  bench        16 of 16 items passed, 141 s
  PASS  grid         7 of 7 items passed, 146 s
  PASS  antenna      1 of 1 items passed, 158 s
  PASS  crossings    10 of 10 items passed, 160 s
  PASS  equiv        6 of 6 items passed, 191 s
  PASS  parasitics   3 of 3 items passed, 203 s
  PASS  slack        69 of 69 items passed, 214 s
  PASS  corners      15 of 15 items passed, 214 s
  PASS  coverage     3 of 3 items passed, 297 s
  PASS  macros       15 of 15 items passed, 384 s
  PASS  gatesim      24 of 24 items passed, 391 s
  PASS  clocks       24 of 24 items passed, 473 s
  PASS  exceptions   3 of 3 items passed, 478 s
  PASS  constrained  26 of 26 items passed, 503 s
  PASS  power        4 of 4 items passed, 508 s
  PASS  sdc          33 of 33 items passed, 543 s
  PASS  routing      6 of 6 items passed, 551 s
  PASS  ir           2 of 2 items passed, 634 s
  PASS  rtl          6 of 6 items passed, 714 s
  ERROR lvs          12 of 13 items passed, 730 s
  PASS  mutants      2 of 2 items passed, 1048 s
  FAIL  drc          3 of 4 items passed, 3147 s
  FAIL  levels       0 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  N/A   faults       no [[fault]] is listed for this run
  N/A   record       18 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL pgen_top (not signed off): 26 passed; failed: drc, lvs, levels; open: electrical; not a

The electrical check found 896 ports with no buffer (pending). The DRC
found 16,384 ``metal1_pin_Offgrid`` markers, and every marker lies inside
the four 256x64 SRAMs of a partition, in the kit's own cells
(``RM_IHPSG13_1P_BLDRV``). The same SRAMs are black boxes at the partition's
level, and the top's own SRAMs are black boxes at the top, so this stands as
a 'tool:' row. LVS could not yet read the partition's report, because the
partition's whole run had been made from a copy of the build folder outside
the project, whose report names no GDS of the project. The partition's
decks were then run inside the project (``--only drc,lvs``, both pass), and
the top's LVS passed in a run of its own (12 of 12 items). The levels check
still reads that partition run as PARTIAL.

==========================  ============
figure (top)                value
==========================  ============
setup slack (slow, max RC)  +0.523 ns
hold slack (fast, min RC)   +0.093 ns
clock skew                  0.290 ns
static IR drop              0.07%
power of the workload       15.4 mW
mutants caught, control     97%, 100%
==========================  ============
