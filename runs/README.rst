==================================
Hoyoso-PGEN runs
==================================

1. Run table
============

Each row is a build that decided something. Slack is in ns at the slow
corner for setup and the fast corner for hold, func mode, from the flow's
reports unless the stage says sign-off. Overflow is in tracks after global
route, DRC counts router markers, and area is standard-cell area in um2.

===  =========  ===============  ======  ======  ======  ========  ====  =======  ================================
run  level      stage reached    WNS     TNS     hold    overflow  DRC   area     record
===  =========  ===============  ======  ======  ======  ========  ====  =======  ================================
01   pgen_part  synthesis        0.00    0       n/a     n/a       n/a   320,000  r01_first_synthesis.rst
01   pgen_top   synthesis        0.00    0       n/a     n/a       n/a   n/a      r01_first_synthesis.rst
02   pgen_part  grid             n/a     n/a     n/a     n/a       n/a   n/a      r02_floorplan.rst (failed)
02   pgen_top   trial route      n/a     n/a     n/a     1,148 e   n/a   n/a      r02_floorplan.rst
03   pgen_top   placement        -0.573  -0.583  n/a     47 e      n/a   n/a      r03_placement.rst
03   pgen_top   placement        -0.337  -0.337  n/a     103 e     n/a   n/a      r03_placement.rst
03   pgen_part  placement        +1.328  0       n/a     12 e      n/a   n/a      r03_placement.rst
03   pgen_top   placement        +0.237  0       n/a     103 e     n/a   n/a      r03_placement.rst
05   pgen_part  detailed route   +0.709  0       +0.057  0         0     424,711  r05_routing.rst
05   pgen_top   detailed route   +0.485  0       +0.004  313       0     336,796  r05_routing.rst
05   pgen_top   detailed route   +0.281  0       +0.029  4         0     341,846  r05_routing.rst
05   pgen_part  detailed route   +0.564  0       +0.105  0         0     441,444  r05_routing.rst
05   pgen_top   detailed route   +0.246  0       +0.044  1         0     340,846  r05_routing.rst
06   pgen_part  sign-off         +0.354  0       +0.132  0         0     441,444  r06_partition_signoff.rst
08   pgen_part  sign-off PASS    +0.354  0       +0.132  0         0     441,444  r08_signoff.rst
08   pgen_top   sign-off         +0.523  0       +0.093  0         0     340,846  r08_signoff.rst
09   pgen_part  sign-off         +0.900  0       +0.133  0         0     440,357  r09_partition_budgets_and_decks.rst
10   pgen_top   sign-off         +0.154  0       +0.067  44        0     353,073  r10_top_floorplan.rst
11   pgen_part  ECO sign-off     +0.359  0       +0.133  n/a       0     447,961  r11_eco.rst
11   pgen_top   ECO sign-off     +0.178  0       +0.010  n/a       0     350,673  r11_eco.rst
12   pgen_part  sign-off PASS    +0.900  0       +0.133  0         0     440,357  r12_clean_signoff.rst
12   pgen_top   sign-off PASS    +0.338  0       +0.051  n/a       0     n/a      r12_clean_signoff.rst
12   pgen_part  ECO, PASS        +0.202  0       +0.127  n/a       0     n/a      r12_clean_signoff.rst
12   pgen_top   ECO, PASS        +0.201  0       +0.059  n/a       0     n/a      r12_clean_signoff.rst
13   pgen_part  sign-off PASS    +0.900  0       +0.133  0         0     440,357  r13_uninterrupted_signoff.rst
13   pgen_top   sign-off PASS    +0.338  0       +0.051  n/a       0     n/a      r13_uninterrupted_signoff.rst
13   pgen_part  ECO, release     +0.202  0       +0.127  n/a       0     n/a      r13_uninterrupted_signoff.rst
13   pgen_top   ECO, release     +0.201  0       +0.059  n/a       0     n/a      r13_uninterrupted_signoff.rst
14   pgen_part  sign-off PASS    +0.900  0       +0.133  0         0     440,357  r14_release.rst
14   pgen_top   sign-off PASS    +0.338  0       +0.051  n/a       0     n/a      r14_release.rst
14   pgen_part  ECO, release     +0.202  0       +0.127  n/a       0     n/a      r14_release.rst
14   pgen_top   ECO, release     +0.201  0       +0.059  n/a       0     n/a      r14_release.rst
15   pgen_top   sign-off slack   -0.304  n/a     +0.077  31        0     356,651  r15_spare_cells.rst
15   pgen_top   global route     +0.592  0       +0.046  3         n/a   n/a      r15_spare_cells.rst
15   pgen_top   sign-off slack   -0.059  n/a     +0.051  14        0     350,337  r15_spare_cells.rst
15   pgen_top   sign-off slack   +0.235  0       +0.050  14        0     350,827  r15_spare_cells.rst
16   pgen_top   fix, sign-off    -0.145  n/a     +0.063  n/a       0     n/a      r16_metal_fix.rst
16   pgen_top   fix, sign-off    +0.500  0       +0.033  n/a       0     n/a      r16_metal_fix.rst
17   pgen_top   fix, sign-off    n/a     n/a     n/a     n/a       n/a   n/a      r17_release_1_1.rst (failed)
19   pgen_part  sign-off PASS    +0.771  0       +0.103  n/a       0     n/a      r17_release_1_1.rst
19   pgen_top   sign-off PASS    +0.235  0       +0.050  n/a       0     n/a      r17_release_1_1.rst
19   pgen_part  ECO, release     +0.258  0       +0.144  n/a       0     n/a      r17_release_1_1.rst
19   pgen_top   ECO, PASS        +0.350  0       +0.028  n/a       0     n/a      r17_release_1_1.rst
19   pgen_top   fix, release     +0.350  0       +0.028  n/a       0     n/a      r17_release_1_1.rst
20   pgen_part  slack, 6.666 ns  -1.076  n/a     +0.144  n/a       0     n/a      r20_grade_first_timing.rst
20   pgen_top   slack, 6.666 ns  -0.984  n/a     +0.028  n/a       0     n/a      r20_grade_first_timing.rst
21   pgen_part  slack, 6.666 ns  +0.427  0       +0.080  n/a       0     n/a      r21_flow_rc.rst
21   pgen_top   slack, 6.666 ns  -2.325  n/a     +0.028  9         0     n/a      r21_flow_rc.rst
22   pgen_part  sign-off PASS    +0.852  0       +0.091  6         0     460,849  r22_release_2_0.rst
22   pgen_part  300, PASS        +0.036  0       +0.091  6         0     460,849  r22_release_2_0.rst
22   pgen_top   slack, 8 ns      +1.213  0       +0.015  13        0     389,873  r22_release_2_0.rst
22   pgen_top   slack, 300       -0.121  n/a     +0.015  13        0     389,873  r22_release_2_0.rst
23   pgen_part  sign-off PASS    +1.024  0       +0.082  0         0     461,785  r23_scan_in_and_first_signoff.rst
23   pgen_part  300, PASS        +0.546  0       +0.082  0         0     461,785  r23_scan_in_and_first_signoff.rst
23   pgen_top   sign-off PASS    +1.528  0       +0.045  6         0     379,135  r23_scan_in_and_first_signoff.rst
23   pgen_top   300, PASS        +0.194  0       +0.045  6         0     379,135  r23_scan_in_and_first_signoff.rst
24   pgen_part  sign-off PASS    +1.024  0       +0.082  0         0     461,785  r24_release_2_0_signoff.rst
24   pgen_part  300, PASS        +0.546  0       +0.082  0         0     461,785  r24_release_2_0_signoff.rst
24   pgen_top   sign-off PASS    +1.503  0       +0.064  1         0     380,786  r24_release_2_0_signoff.rst
24   pgen_top   300, PASS        +0.169  0       +0.064  1         0     380,786  r24_release_2_0_signoff.rst
25   pgen_part  detailed route   +0.473  0       +0.111  0         0     463,441  r25_outline_and_closure.rst
25   pgen_top   detailed route   -0.248  -0.248  -0.055  2         0     n/a      r25_outline_and_closure.rst
25   pgen_top   detailed route   -0.077  -0.077  +0.061  1         0     n/a      r25_outline_and_closure.rst
25   pgen_top   sign-off slack   +0.114  0       +0.031  0         0     n/a      r25_outline_and_closure.rst
25   pgen_top   sign-off slack   +0.151  0       +0.058  2         0     379,259  r25_outline_and_closure.rst
26   pgen_part  sign-off PASS    +0.573  0       +0.126  0         0     463,441  r26_release_2_1_signoff.rst
26   pgen_part  300, PASS        +0.539  0       +0.126  0         0     463,441  r26_release_2_1_signoff.rst
26   pgen_top   sign-off PASS    +1.485  0       +0.058  2         0     379,259  r26_release_2_1_signoff.rst
26   pgen_top   300, PASS        +0.151  0       +0.058  2         0     379,259  r26_release_2_1_signoff.rst
27   pgen_part  power window     n/a     n/a     n/a     n/a       n/a   n/a      r27_window_power.rst
27   pgen_top   power window     n/a     n/a     n/a     n/a       n/a   n/a      r27_window_power.rst
28   pgen_top   sign-off, 300    -0.485  n/a     n/a     n/a       0     n/a      r28_release_2_2_power.rst
28   pgen_part  sign-off PASS    +1.235  0       +0.114  6         0     456,173  r28_release_2_2_power.rst
28   pgen_part  300, PASS        +0.548  0       +0.114  6         0     456,173  r28_release_2_2_power.rst
28   pgen_top   sign-off PASS    +1.412  0       +0.045  2         0     387,373  r28_release_2_2_power.rst
28   pgen_top   300, PASS        +0.078  0       +0.045  2         0     387,373  r28_release_2_2_power.rst
29   pgen_part  sign-off PASS    +0.709  0       +0.144  1         0     467,420  r29_release_2_2_signoff.rst
29   pgen_part  300, PASS        +0.589  0       +0.144  1         0     467,420  r29_release_2_2_signoff.rst
29   pgen_top   sign-off PASS    +1.516  0       +0.052  8         0     385,230  r29_release_2_2_signoff.rst
29   pgen_top   300, PASS        +0.182  0       +0.052  8         0     385,230  r29_release_2_2_signoff.rst
30   pgen_part  sign-off PASS    +0.881  0       +0.140  0         0     461,300  r30_release_2_3_signoff.rst
30   pgen_part  300, PASS        +0.639  0       +0.140  0         0     461,300  r30_release_2_3_signoff.rst
30   pgen_top   sign-off PASS    +1.379  0       +0.016  10        0     397,664  r30_release_2_3_signoff.rst
30   pgen_top   300, PASS        +0.045  0       +0.016  10        0     397,664  r30_release_2_3_signoff.rst
31   pgen_top   trial 1, final   -0.012  n/a     +0.009  n/a       0     n/a      r31_balanced_partition_clocks.rst
31   pgen_top   trial 2, final   -0.007  n/a     +0.048  n/a       0     n/a      r31_balanced_partition_clocks.rst
31   pgen_top   trial 3, final   +0.075  0       +0.044  n/a       0     n/a      r31_balanced_partition_clocks.rst
31   pgen_top   trial 4, final   +0.016  0       +0.041  12        0     398,947  r31_balanced_partition_clocks.rst
31   pgen_part  sign-off PASS    +0.881  0       +0.140  0         0     461,300  r31_balanced_partition_clocks.rst
31   pgen_part  300, PASS        +0.639  0       +0.140  0         0     461,300  r31_balanced_partition_clocks.rst
31   pgen_top   sign-off PASS    +1.530  0       +0.043  12        0     398,947  r31_balanced_partition_clocks.rst
31   pgen_top   300, PASS        +0.196  0       +0.043  12        0     398,947  r31_balanced_partition_clocks.rst
32   pgen_top   b1, sign-off    +0.092  0       +0.072  21        0     n/a      r32_release_2_4_signoff.rst
32   pgen_top   b2, sign-off    +0.159  0       +0.055  20        0     n/a      r32_release_2_4_signoff.rst
32   pgen_top   b3, sign-off    +0.152  0       +0.064  3         0     n/a      r32_release_2_4_signoff.rst
32   pgen_top   b4, sign-off    +0.145  0       +0.082  7         0     n/a      r32_release_2_4_signoff.rst
32   pgen_top   b9, sign-off    +0.168  0       +0.074  4         0     n/a      r32_release_2_4_signoff.rst
32   pgen_part  sign-off PASS    +0.769  0       +0.148  0         0     464,953  r32_release_2_4_signoff.rst
32   pgen_part  300, PASS        +0.274  0       +0.148  0         0     464,953  r32_release_2_4_signoff.rst
32   pgen_top   sign-off PASS    +1.502  0       +0.074  4         0     397,622  r32_release_2_4_signoff.rst
32   pgen_top   300, PASS        +0.168  0       +0.074  4         0     397,622  r32_release_2_4_signoff.rst
===  =========  ===============  ======  ======  ======  ========  ====  =======  ================================

An "e" marks a count of congested gcell edges from the trial route after
placement instead of tracks. Run 04 was a bench run and has no layout row.
Run 18 passed sign-off at all five configurations but has no row: its
build and logs were lost with the machine (``r17_release_1_1.rst``).

2. Records
==========

* ``r01_first_synthesis.rst``: cell counts and the sizing parameter
* ``r02_floorplan.rst``: partition and top grids, fail log channel
* ``r03_placement.rst``: port buffers and the registered BIST status
* ``r04_reset_of_gated_flops.rst``: clock gates open during reset
* ``r05_routing.rst``: clock trees, routing, antennas and clock latency
* ``r06_partition_signoff.rst``: first whole sign-off of the partition
* ``r07_rtl_freeze.rst``: RTL freeze and the outline at 62%
* ``r08_signoff.rst``: whole sign-off of both levels
* ``r09_partition_budgets_and_decks.rst``: partition south budgets, the top's decks on the partition's own run
* ``r10_top_floorplan.rst``: top strip at the 62% start, fail log row, south port buffers
* ``r11_eco.rst``: ECO of the expect inversion and mask on both routed levels
* ``r12_clean_signoff.rst``: sign-off of both levels and the ECO in a clean clone
* ``r13_uninterrupted_signoff.rst``: one uninterrupted ``make signoff``, and the release of the ECO
* ``r14_release.rst``: release 1.0, with the bench's extended mbist run
* ``r15_spare_cells.rst``: spare cells in the base, the top's overflow and
  read-path slack
* ``r16_metal_fix.rst``: development of the metal-only fix of the bridge
* ``r17_release_1_1.rst``: runs 17 to 19, release 1.1: ``make signoff``
  from a clean clone, and ``make release`` on what ships
* ``r20_grade_first_timing.rst``: release 1.1's layout timed at 6.666 ns,
  failing paths by class
* ``r21_flow_rc.rst``: the flow's parasitics brought to sign-off's, and
  its timing measured against sign-off's at both grades
* ``r22_release_2_0.rst``: release 2.0's clean sign-off run, the
  partition at both grades and the top's checks after its scan fix
* ``r23_scan_in_and_first_signoff.rst``: the top's scan_in paths at
  6.666 ns, the overflow at both levels, and a first whole sign-off of
  all four configurations, whose flat timing found clock buffers without
  sinks
* ``r24_release_2_0_signoff.rst``: release 2.0, one ``make signoff`` from
  a clean clone and ``make release`` on all four configurations
* ``r25_outline_and_closure.rst``: area by unit and cell class, synthesis
  area recovery, both outlines derived again at the 62% start, and the
  top's closure on them
* ``r26_release_2_1_signoff.rst``: release 2.1, one ``make signoff`` from
  a clean clone and ``make release`` on all four configurations
* ``r27_window_power.rst``: release 2.1's layout measured over the
  workload window
* ``r28_release_2_2_power.rst``: release 2.2's clock gates, power targets
  and savings by group, and the top signed off again after its fixes
* ``r29_release_2_2_signoff.rst``: release 2.2, one ``make signoff`` from
  a clean clone, ``make release``, the hold ECO at both levels, and the
  partition's overflow attempts
* ``r30_release_2_3_signoff.rst``: release 2.3, six faults of release
  2.2 mended in the RTL, the bridge's forms judged against a pulse probe,
  the SRAM write control check, the partition bench for the new mutants,
  and one ``make signoff`` from a clean clone
* ``r31_balanced_partition_clocks.rst``: the partitions' registers
  balanced to the top's own clock arrival, the fail log and instruction
  early clocks set again, flat timing closed at both grades, and one
  ``make signoff`` from a clean clone
* ``r32_release_2_4_signoff.rst``: release 2.4, a vector access that meets
  the rise of ``mbist_en`` served before the BIST takes the banks, nine
  builds of both levels on the repaired RTL with the flow's fixes for
  flat timing, slew, clock fanout and early clocks, and one ``make
  signoff`` from a clean clone
