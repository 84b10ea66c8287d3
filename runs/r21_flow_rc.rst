==================================================
Run 21: flow parasitics and the 6.666 ns grade
==================================================

The 300 Mvector/s grade times the 250 Mvector/s layout at a vclk period of
6.666 ns. This run gives the constraints a period of either grade, derives
the partition's port budgets for the new one, adds the grade's sign-off
configurations, and brings the flow's parasitics in line with sign-off's
extraction. The layout was built with ``make final THREADS=4`` at commit
``f995925`` (2 minutes 20 seconds for both levels) and timed with
``signoff run --only slack`` in ``pgen_part``, ``pgen_top``,
``pgen_part_300`` and ``pgen_top_300``. The RTL of this run is the base of
release 2.0, before the grade's RTL changes.

1. Constraints
==============

Both levels' constraints take the functional vclk period from
``VCLK_PERIOD``: a Tcl variable, else the environment, else 8 ns. The four
configurations set it in every mode, and the flow's own variant builds at
6.666 ns, so that the one layout serves both grades. At the top the
crossing bounds between hclk and vclk and the bound on ``vrst_n`` and
``hrst_n`` follow the period in every mode, shift included. ``make
flat-timing VCLK_PERIOD=6.666`` times at 6.666 ns: make hands a variable of
its command line to the sessions' environment, and the shift mode's setup
falls from +1.209 ns at 8 ns to -0.125 ns on the reset bound (section 5).

The partition's budgets were derived again from release 1.1's layout
timed at 6.666 ns, with each bus's longest route on the placed top at
0.7 ns/mm. At 8 ns each budget that would give the partition less time
than at 6.666 ns was cut to the 6.666 ns budget and the 1.334 ns between
the periods, so that the 6.666 ns build covers the slower grade. The
following table gives the budgets in ns from the mean clock arrival.

================================  ====  ======  ======  ============================================
ports                             dir   8 ns    6.666   derivation at 6.666 ns
================================  ====  ======  ======  ============================================
``fmt_*``                         out   3.7     3.7     the die's 3.2 ns and the port buffer
``cmp_*``                         in    4.1     4.1     the die's 3.6 ns and the port buffer
``seq_*``                         in    2.8     1.5     retiming registers north of the partition,
                                                        0.45 to 0.89 ns as placed
``pl_valid`` to ``pl_wdata``      in    4.0     3.4     loader registers, up to 3.0 mm of route
``pl_rdata``                      out   4.0     3.5     registered after the OR, up to 2.5 mm
``pl_ack``                        out   4.0     5.0     the partition's register drives the pin
``vrst_n``                        in    2.8     1.5     last reset register north of the partition
``fail_mask``, ``fail_match``     out   2.0     2.0     the top's retiming registers, unchanged
``scan_in``                       in    3.4     2.1     chain heads by the die's ports, up to 1.1 mm
``scan_out``                      out   2.8     1.5     chain tails by the die's ports, up to 0.39 mm
BIST and test pins                both  5.0     5.0     the die's budgets
================================  ====  ======  ======  ============================================

The placed top of release 1.1 reads up to 5.3 ns on ``pl_wdata``, a
2.9 mm route that two small buffers drive, and 5.35 ns on ``pl_ack``,
whose acknowledge logic takes 3.3 ns after the route. The partition keeps
0.6 ns of slack on ``pl_ack`` at 5.0 ns, so the top's logic must lose
0.35 ns or be registered.

2. Parasitics
=============

Sign-off extracts with the kit's rules after setting the cut resistances
of the kit's LEF (Via1 to Via4 20 ohm, TopVia1 4 ohm, TopVia2 2.2 ohm) and
scales the SPEF's capacitance unit to 1.12 pF at the slow corner and
0.88 pF at the fast one. The flow extracted with the same rules but with
the platform's via values of 2, 0.4 and 0.22 ohm, which its estimates had
written into the database, and with one capacitance for all corners. On
release 1.1's partition its nets' resistance was a median 0.18 of
sign-off's. ``extract_routed`` now sets the LEF's cut resistances, scales
the capacitance unit by corner, and reads the constraints again once the
wires are extracted. Until then the port budgets' reference register was
chosen before any wire was known: at the top a fail log register at
1.95 ns against a mean of 2.24 ns, which made the flow read the top's
``scan_out`` paths 0.29 ns worse than sign-off, against 0.21 ns now.

``flow/rc.tcl`` replaces the platform's values for the estimates. Its
per-layer values are a least-squares fit of 30,000 routed signal nets of
both levels against sign-off's typical extraction, with the vias' share
taken off the resistance (0.45 ohm/um on Metal2 to Metal5, 0.016 ohm/um on
TopMetal1, 0.12 to 0.23 fF/um). The placement estimates take each kind's
total over its routed length (signal 2.69 ohm/um and 0.176 fF/um, clock
2.85 ohm/um and 0.137 fF/um). The slow corner's capacitance is 1.12 times,
and the fast one's 0.88 times, the typical one.

3. Agreement
============

``flow/compare_timing.py`` times the flow's final databases with the
flow's own SPEF in the final report's session and lists, for sign-off's
100 worst endpoints of each side, the flow's slack less sign-off's. The
following table gives the func mode in ns, with the mean difference and
the widest one on registers and macro pins and on ports; mbist is the same,
and shift stays within 0.44% of its 40 ns period.

=========  ======  ======  ==========  ==========  =========  =========  =====  =========
level      period  corner  side        sign-off    flow       mean diff  regs   ports
=========  ======  ======  ==========  ==========  =========  =========  =====  =========
pgen_part  8       slow    setup       +0.863      +0.735     -0.114     0.131  none
pgen_part  8       fast    hold        +0.080      +0.069     -0.018     0.038  0.063
pgen_part  6.666   slow    setup       +0.427      +0.250     -0.034     0.177  0.159
pgen_part  6.666   slow    hold        +0.355      +0.339     -0.028     0.075  0.106
pgen_part  6.666   fast    hold        +0.080      +0.069     -0.018     0.038  0.063
pgen_top   8       slow    setup       -0.991      -1.174     -0.051     0.046  0.210
pgen_top   8       fast    hold        +0.028      +0.017     -0.013     0.032  none
pgen_top   6.666   slow    setup       -2.325      -2.508     -0.051     0.046  0.210
pgen_top   6.666   fast    setup       -0.152      -0.250     -0.051     0.043  0.127
pgen_top   6.666   fast    hold        +0.028      +0.017     -0.013     0.032  none
=========  ======  ======  ==========  ==========  =========  =========  =====  =========

The widest differences are the flow's pessimism. On registers they stay
within 2% of the period except at the partition's slow-corner setup at
6.666 ns, where ``u_plslave.pl_rdata[2]`` reads 0.177 ns (2.66%) worse in
the flow. Three causes remain, each measured by changing it alone.

* Liberty: the flow reads the kit's standard cells, release 0.1.4, and
  sign-off the platform's 0.1.3, whose pin capacitances are single values
  where 0.1.4 gives ranges. Timed with sign-off's Liberty the flow's widest
  register difference falls to 0.068 ns at the partition (1.0% of
  6.666 ns) and 0.028 ns at the top, the mean slow-corner setup
  difference to between -0.047 and -0.004 ns, and ``pl_rdata[2]``'s to
  0.066 ns. The SRAMs' views agree apart from one capacitance limit.
* Ports: for a port's delay against a reference register the flow's timer
  takes the register's early, derated clock arrival with reconvergence
  credit, sign-off's its late arrival. That costs the top's ``scan_out``
  outputs 0.175 to 0.21 ns and the partition's ``fmt_*`` hold 0.1 ns.
* Extraction: the flow's extractor gives a net a median 6.6% and in all
  1.6% more capacitance than sign-off's on the same layout and rules, and
  resistance within 0.5%. No option of its extraction command changed
  that.

With the old extraction on the same layout the top's register
differences were 0.093 ns in setup and 0.092 ns in hold; the partition's
mean setup difference was +0.010 ns, because the missing 12% of slow
capacitance hid the Liberty's pessimism.

4. Hold and the route margin
============================

Hold repair runs at both corners with each corner's own wire values, the
fast one at 0.88 times the capacitance. The flow's final reports now close
hold on their own figures, +0.069 ns at the partition and +0.017 ns at the
top, 0.011 ns under sign-off's. From the global-route estimate to the
extracted wires the fast corner's hold loses at most 0.07 ns at the
partition and 0.10 ns at the top, which their margins of 0.15 and 0.10 ns
cover. A top hold margin of 0.15 ns put in 1,746 hold buffers after the
tree (19,243 cells against 17,732), raised the global route's overflow to
34 tracks against 9, and left the worst hold at +0.012 ns: the top's worst
hold endpoints are the partitions' ``cmp_`` pins, which have no top cell
to pad and rest on the partitions' clock alignment. The margins stay.

From the global-route estimate to the extracted wires the top's 100 worst
setup endpoints lose at most 0.11 ns (0.05 ns on registers), and the
partition's 0.07 ns. The top's route setup margin of 0.70 ns, set when its
global route read 0.16 ns better than sign-off (run 15), fell to 0.20 ns.
Sign-off's worst register setup moved from +0.440 to +0.405 ns at 8 ns and
from -0.894 to -0.929 ns at 6.666 ns, the cell count stayed at 17,732, and
the overflow fell from 13 to 9 tracks. Release 2.0's layout (run 22) was
built and signed off before this change reached it, so it keeps the
0.70 ns margin; the 0.20 ns margin goes into the next layout.

5. Results
==========

``pgen_part`` and ``pgen_part_300`` pass sign-off's slack check (setup
+0.863 and +0.427 ns, hold +0.080 ns). ``pgen_top`` fails at 8 ns with
-0.991 ns and ``pgen_top_300`` at 6.666 ns with -2.325 ns. At 8 ns only the
partitions' ``scan_out`` paths to the die's ports fail: the partition was
built to a 1.5 ns ``scan_out`` budget that counts on chain tails at the
top, which the RTL of this run lacks, and its ``scan_out`` now arrives
4.5 ns after its clock. At 6.666 ns the failing classes are the scan ports
(-2.325 ns out, -0.929 ns in), the fail log's SRAM reads into
``u_flog.read_data`` (-0.760 ns, 128 endpoints) and the instruction SRAMs
into ``u_tbist`` (-0.688 ns), all in the RTL that changes for the grade.
Flat timing fails at 8 ns (-1.056 ns) and at 6.666 ns (-2.390 ns) on the
same paths, and its hold is +0.043 ns. In shift mode at 6.666 ns it also
fails the reset bound by 0.125 ns: ``vrst_n`` reaches the partitions'
registers through the top's test-mode mux (1.09 ns into 0.23 pF) and each
partition's reset tree (about 3.5 ns). The top's sign-off reads +0.976 ns
there, because the partition's view folds its clock insertion into the
pin's setup, which a bound that ignores clock latency should not credit.
The sign-off checks of constraints, exceptions, clocks and electrical
limits pass in all four configurations.

Synthesis at 6.666 ns made the partition's measured area one row step
larger, so it is 880 x 1,396.1 um (1.229 mm2) and the die 3,600 x
1,801.8 um (6.486 mm2), under the specification's 1.23 and 6.5 mm2.

6. Not checked
==============

The typical corner was not compared, since the flow reports slow and fast
only. Only sign-off's 100 worst endpoints of each side, mode and corner
were compared, and the placement estimates were not compared with the
extraction. The wire values were fitted on release 1.1's layouts and not
refitted on this build. The bench, coverage and the other sign-off checks
were not run on the new configurations. The hand-off was not run: its
check that the two corners' extractions agree now stops at their
different capacitance units.
