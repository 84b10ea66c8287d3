==================================
Hoyoso-PGEN design review
==================================

1. Result
=========

The plan was reviewed against the requirements before design work, and a
second set of cases was worked through it afterwards. Each row gives the
failing case, its severity, the fix now in the specification and the test
or run that covers it. Bench runs are named by their ``+test`` argument.

2. First review
===============

The first review found ten faults.

===  ==========================================  ========  ==========================================  ==============================
no.  failing case                                severity  fix                                         covered by
===  ==========================================  ========  ==========================================  ==============================
1    Nested loops whose inner loop end sits in   serious   Both slots execute, slot 0's flow change    ``+test=flow``, model
     slot 1 behind a fall-through in slot 0                wins, two counters may change in one pair,  tests
     were rejected as two flow changes in a                only two operations on one counter are an
     pair.                                                 error.
2    A flow change after short repeats (6 next,  serious   Throughput rule of at least three spare     ``+test=workload``,
     7 repeat 3, 8 loop end to 6) drops output             slots before a slot-0 change and two        ``+test=short``
     to 208 Mvector/s.                                     before a slot-1 change, FIFO depth derived
                                                           from it.
3    A late match-wait on a good device adds     serious   Held slots carry a match mark, give the     ``+test=match``
     500 fails to the counter and 500 log                  match result and are neither counted nor
     records.                                              logged.
4    A loop set right before its loop end reads  minor     Zero flags come from each counter's next    ``+test=flow``
     the old counter, so the body runs 65,537              value.
     times.
5    One reset alone during a bridge access      serious   Either reset clears both halves through     ``+test=vreset``, ``+test=hreset``
     replays or loses the next access.                     synchronized copies, an access in flight
                                                           at vrst_n ends with ERROR, requests start
                                                           only from an idle handshake.
6    A pin failing both slots every cycle        serious   Queue of eight, gap-free log of the first   ``+test=flog``
     leaves a log with gaps.                               failing slots, stop at the first refused
                                                           record, overflow flag and lost count.
7    MBIST entry during a pattern breaks the     minor     Synchronized mbist_en, functional enable    ``+test=mbist``
     SRAMs' BIST enable rule, and AHB loads in             held low, idle cycle on each side of a
     MBIST are lost with OKAY.                             BIST enable change, ERROR for memory
                                                           accesses in MBIST.
8    Partitions with unequal expect delays mix   minor     One broadcast expect delay with a copy at   ``+test=loadback``,
     vectors in the fail summary.                          the top.                                    ``+test=flog``
9    The next-address decode does not fit after  serious   The pair is registered at the SRAM pins     placed timing of ``pgen_top``
     the instruction read (about -0.3 ns).                 and decoded in a second cycle into the      at the slow corner, runs/
                                                           address pins, which get hold padding.
10   At 62% the partition and the die do not     minor     Partitions of about 880 x 1,450 um, die     first synthesis and
     fit the plan's outline and 7 mm2.                     about 3,600 x 1,930 um, cell area tracked   floorplan, floorplan check
                                                           from the first synthesis.                   in CI
===  ==========================================  ========  ==========================================  ==============================

3. Second review
================

The second set of cases was found by reading the plan. Each was entered
in the specification before the RTL was written.

===  ==========================================  ========  ==========================================  ==============================
no.  failing case                                severity  fix                                         covered by
===  ==========================================  ========  ==========================================  ==============================
11   A halt after a vector with repeat 60,000    serious   Stopped means sequencer idle, issue         ``+test=flog``, ``+test=loadback``
     reports stopped while the vector is still             pipeline, FIFO and packer empty, the last
     driven, so the host reads an incomplete               compare returned and the log queue
     log or changes the state map in use.                  written, for every access check, status
                                                           and interrupt.
12   hrst_n just before the vclk half captures   serious   Payload registers have no reset and change  ``+test=hreset``
     a bridge request writes a mixed address               only while the vclk half is idle; the
     or data.                                              other domain's reset is a synchronous
                                                           abort that lets an accepted access finish.
13   An AHB write in the first cycle after       serious   ``ahb_hreadyout`` is low while the          ``+test=hreset``
     hrst_n is released is acknowledged and                internal hclk reset is active.
     lost.
14   The formatter outputs are undefined when    minor     Filler slot defined: drive level and        ``+test=flow``,
     the packer has one vector or none.                    enable held, strobe off, timing set 0, no   ``+test=short``
                                                           compare or log; a lone vector never waits;
                                                           the same after a halt.
===  ==========================================  ========  ==========================================  ==============================

4. Review of the top floorplan revision
=======================================

The first full pass found the top's region at 47% and no top buffer at the
896 south ports. The floorplan was revised (fail log SRAMs side by side, a
south buffer strip, planned sizes corrected to the measured ones) and the
revision was read once more against the requirements. The cases are
entered in the specification, section 10.

===  ==========================================  ========  ==========================================  ==============================
no.  failing case                                severity  fix                                         covered by
===  ==========================================  ========  ==========================================  ==============================
15   The side-by-side fail log row needs about   serious   Keep-out at x = 1,400 to 1,700 um, 250 um   run 10, floorplan check
     1,603 um of the north edge with halos, and            west of the die's center and clear of the   (keep-out, off center, macro
     east of the old keep-out (x = 1,900 to                gaps between partitions; order AHB,         positions)
     2,200 um) there are 1,400 um.                         instruction cluster, keep-out, fail log
                                                           row from west to east.
16   The top's region was defined two ways: the  minor     The region is the strip north of the        floorplan check in CI, sign-off
     die less partitions, channels and                     partitions less the keep-out; the side      goal die_area_um2
     keep-out gives 56.7% for a 380 um strip,              margins and the south strip count as
     the strip alone 61.0%.                                channels. 62% needs about 375 um.
17   Five rows of the south strip have six       serious   The strip has its own VDD and VSS pair and  run 10, sign-off grid, ir and
     Metal1 rails, and a horizontal TopMetal2              vertical ties at a regular pitch down to    lvs at the top
     strap ties at most two, so four stay open.            every rail, clear of the signals' Metal2
                                                           and Metal4 tracks.
===  ==========================================  ========  ==========================================  ==============================

5. Review of the 300 Mvector/s grade
====================================

The grade was reviewed against the first timing of release 1.1's routed
layout at 6.666 ns, with the sign-off extraction at the slow corner. The
top's worst setup slack was -0.984 ns, in the loader's choice of read data
(``u_loader.phase`` to ``u_loader.access_rdata``), and the partition's was
-1.076 ns, from ``vrst_n``. Hold kept +0.028 ns at the top and +0.144 ns in
the partition. The cases are entered in the specification, section 11.
Each row has a state, which is open until the run that covers it passes.

===  ==========================================  ========  ==========================================  ==============================  ======
no.  failing case                                severity  fix                                         covered by                      state
===  ==========================================  ========  ==========================================  ==============================  ======
18   The two-cycle next-address loop does not    serious   The instruction SRAMs' read data drives     first timing of release 1.1's   closed
     fit two 6.666 ns cycles. The read into                only the pair register, and the BIST        layout at 6.666 ns in the run
     ``pair_even`` misses by 0.462 ns, into the            reduces the registered pair. The clock      records, sign-off setup of
     BIST reductions by 0.557 ns, and the                  tree clocks the instruction SRAMs early by  ``pgen_top_300`` in func and
     decode from ``pair_odd`` into                         the hold of their address and read enable   mbist
     ``fetch_even`` by 0.470 ns.                           pins, 0.73 ns at the slow corner, so the
                                                           decode paths need no hold padding. As
                                                           built the lead is 0.67 to 0.70 ns slow and
                                                           0.29 to 0.31 ns fast, which leaves up to
                                                           0.10 ns of hold repair on the direct
                                                           address paths (specification, 11.6).
19   The partition does not close at 6.666 ns.   serious   ``pl_rdata`` is registered after its        sign-off setup of               closed
     The ``pl_rdata`` multiplexer misses by                multiplexer and the bridge's wait states    ``pgen_part_300``, and of
     1.034 ns and the write decode into                    take the extra cycle. The loader's choice   ``pgen_top_300`` for the
     ``channel_mask`` by 0.906 ns. At the top              of read data is pipelined within the        loader, ``+test=loadback``,
     the loader's choice of read data misses               bridge's access rules. The write decode     ``+test=eco_access``
     by 0.984 ns.                                          into ``channel_mask`` has no change of its
                                                           own yet and is judged again at the
                                                           sign-off extraction's RC in the flow.
20   The partition's reset recovery fails under  serious   The last register of each partition's       sign-off recovery slack of      closed
     its 4.0 ns ``vrst_n`` budget, by up to                reset chain stands just north of its        ``pgen_part_300`` and
     0.945 ns, and the worst path from                     partition at the same depth for all four,   ``pgen_top_300``,
     ``vrst_n`` misses by 1.076 ns.                        and the partition's ``vrst_n`` budget       ``+test=vreset``,
                                                           shrinks to about 1.5 ns.                    ``+test=fix_vreset``,
                                                                                                       ``+test=eco_resets``
21   The bounds of the crossings between hclk    serious   The constraints take the vclk period as a   sign-off's sdc and slack        closed
     and vclk and of the reset pins stay at                variable and derive every bound from the    checks of ``pgen_top_300`` in
     8 ns, so at 6.666 ns held data may settle             functional vclk period in every mode,       func, mbist and shift
     after the synchronized flag selects it.               shift included.
22   The fail log's early clock at its low end   serious   The fail log SRAMs are clocked early by     sign-off setup of               closed
     fails MBIST. The read into                            0.75 ns to 1.25 ns at the slow corner with  ``pgen_top_300`` in mbist at
     ``u_flog.read_data`` misses by 0.741 ns,              maximum RC and derates, with the clock      the slow corner, the clock
     at-speed BIST reads come every cycle, and             slew capped at 0.20 ns and the read data    tree's report of the fail log
     the Liberty asks for at least 0.71 ns of              load at 10 fF. If the tree cannot hold the  latencies
     skew at the caps.                                     skew at every corner, the fail log moves
                                                           to macros that meet the period.
23   A multicycle path on the fail log's         minor     No multicycle path is kept. The functional  ``+test=flog``,                 closed
     functional read would pass a register                 read is timed in one cycle, which the       ``+test=loadback``, sign-off
     that captures at the first edge, which the            early clock meets, so no assertion is       setup of ``pgen_top_300`` in
     bench's SRAM model cannot show.                       needed for one.                             func
24   The first budget read the SRAM ranges at    minor     Every range is taken over the whole table   the specification's tables      closed
     one slew and load, took 0.1 ns for the                and at the caps, with the scan flop's own   from the Liberty, sign-off
     setup, which left 0.24 ns of the fail log             setup, 0.30 ns at the slow corner.          setup of ``pgen_top_300`` and
     read and 0.2 ns of the scan flop's setup                                                          ``pgen_part_300`` at the slow
     unseen.                                                                                           corner
25   ``A_BIST_EN`` has no arc in the Liberty,    minor     Its path from the BIST controller is        ``make bist-enable``, which     closed
     so a late enable under an early clock                 bounded as the slowest enable pin under     holds the latest arrival at
     goes unchecked.                                       the early clock: 4.71 ns, 4.19 ns and       all 22 SRAMs to the bounds at
                                                           5.44 ns at the instruction, fail log and    each corner, ``+test=mbist``
                                                           vector SRAMs.
26   ``scan_out`` misses its 5.0 ns budget by    minor     ``scan_out``, ``mbist_done`` and            sign-off output slack of        closed
     0.603 ns, since the budget leaves 1.42 ns             ``mbist_fail`` leave from registers at      ``pgen_top_300`` in func and
     inside the die at 6.666 ns, and                       their pins.                                 mbist
     ``mbist_done`` and ``mbist_fail`` have
     the same budget.
===  ==========================================  ========  ==========================================  ==============================  ======

The states come from run 24, one ``make signoff`` from a clean clone
that gave SIGNOFF PASS at ``pgen_part``, ``pgen_top``, ``pgen_part_300``
and ``pgen_top_300`` on one layout, and ``make release`` on the four.
Findings 18, 20, 22 and 26 rest on the slack checks of ``pgen_top_300``
in func and mbist, finding 19 on those of ``pgen_part_300`` and
``pgen_top_300``, and finding 21 on the sdc and slack checks of
``pgen_top_300`` in every mode. Finding 23 needs no multicycle path,
since the read is met in one cycle. Finding 25 is closed by ``make
bist-enable``, which extracts both routed levels at each corner and fails
when an SRAM's ``A_BIST_EN`` arrives after its bound; it runs in CI and in
``make signoff``, and fails on its bad input.

6. Review of the 62% start
==========================

The first plan for release 2.1, area recovery at the kept outline, was
reviewed once from the requirements, the plan, the released design of
release 2.0 and the kit's standard cell Liberty, before anything was
built. The plan was then rewritten as the specification's section 10.7.
Each row has a state from the run that covers it.

===  ==========================================  ========  ==========================================  ==============================  ======
no.  failing case                                severity  fix                                         covered by                      state
===  ==========================================  ========  ==========================================  ==============================  ======
27   Dropping resets saves no area. The kit's    serious   No register loses its reset, and release    the area table by cell class    closed
     library has no flop without a reset, so               2.1 changes no RTL.                         in run 25 (``make
     the FIFO's 1,296 and the expect delay's                                                           area-table``)
     1,056 storage flops would stay
     ``sg13g2_sdfrbpq_1`` with ``RESET_B``
     tied high, with about 294 more tie cells,
     and equivalence, scan shift and the
     four-state check cannot see a wrong
     removal.
28   The top cannot reach 62% by cutting         serious   Synthesis area recovery on paths with       ``make check-floorplan``, the   closed
     cells. On the specification's count it                slack, then the outline derived again:      die-area goals and sign-off of
     must lose about 15,400 um2 of standard                the partition's height and the top's strip  all four configurations in run
     cells (4.9%), and synthesis keeps every               grow by the fewest whole rows that bring    26
     register.                                             each start into 61.0% to 62.0%, and the
                                                           die-area goals become 1.24 and 6.6 mm2.
29   The planned utilization check fails at      serious   Both levels record the start at floorplan,  ``make check-floorplan`` and    closed
     every outcome. The partition's check had              and the check holds it to 61.0% to 62.0%,   ``make check-floorplan-bad``,
     no start figure and accepted 56% to 74%               fails where one row fewer would still       both in CI; run 25 ran the
     of placed area, and the top's branch for              reach 62%, and holds the spare cells at     check on release 2.0's placed
     a frozen outline failed below its target,             420 and 300.                                design too, which it failed
     so that only exactly 62.0% could pass.                                                            on both starts and spare
                                                                                                       counts
30   The partition's mutant score sits at its    serious   Release 2.1 takes area from synthesis       sign-off mutants of             closed
     bar (26 of 30). An RTL edit for area                  settings and the outline only.              ``pgen_part`` and
     draws new mutants from its text, and one                                                          ``pgen_part_300`` in run 26
     new survivor fails sign-off.
31   The top's global-route overflow lies on     minor     One attempt at that cause on the final      the global route of run 26      open
     two edges beside the TopMetal1 strap                  outline and netlist: in the instruction
     columns at x = 694 um and x = 1,223 um,               SRAMs' two channels, the straps at those
     and its place moved between placements.               columns keep a via stack to every second
                                                           rail of their own net only.
32   The instruction SRAMs' early clock falls    minor     The tree aims at 0.74 ns at the slow        ``make early-clocks`` in run    open
     short at the slow corner, since the flow              corner, measured as each early buffer goes  26
     aimed at 0.70 ns with 0.05 ns of                      in and again on the global routes, and the
     tolerance, and the fast-corner rule of                fast-corner rule is restated from the
     the specification cannot hold with it.                paths (specification, section 11.6).
33   Release 2.0 placed 540 and 380 spare        minor     The count is held: the grid points whose    ``make check-floorplan``        closed
     cells, not the 420 and 300 of the                     windows hold the most cells take the 17
     specification, because its spread                     and 9 regular clusters (specification,
     placement let more grid points count.                 section 10.6).
===  ==========================================  ========  ==========================================  ==============================  ======

The states come from run 26, one ``make signoff`` from a clean clone that
gave SIGNOFF PASS at all four configurations on one layout with both
starts within 61.0% to 62.0%, and ``make release`` on the four. Finding 30
rests on the partition's mutant score of 26 of 30 and 17 of 20, unchanged
since no RTL changed. Finding 31 stays open: run 26's global route leaves
2 tracks of overflow on 2 gcell edges at x = 1,260 um, listed in
``signoff/pending``, where one build of run 25 had none. Finding 32 stays
open for the slow window: the routed leads are 0.77 to 0.81 ns, up to
0.06 ns over it, while the restated fast-corner rule holds with no repair
cell before the instruction SRAMs' address and read enable pins. Finding
33 was found while this review's check was written, by running it on
release 2.0's placed design. Spare cells stay apart from the start, as the
specification defines it, and no flop leaves the scan chains.

7. Review of the power plan
===========================

The plan for release 2.2 was reviewed from the requirements, the plan,
release 2.1's design and bench and the kit's typical Liberty before any
work. Findings 34 and 35 are its two serious findings, and 36 to 40 its
minor points.

===  ==========================================  ========  ==========================================  ==============================  ======
no.  failing case                                severity  fix                                         covered by                      state
===  ==========================================  ========  ==========================================  ==============================  ======
34   A numeric power goal set before any         serious   No power goal is locked. The target is set  ``make power-table`` on run 27  closed
     measurement was not backed by the groups              from the table of register groups, before   and run 28, sign-off power at
     named, and the die would have missed it.              any RTL change (specification, section      all four configurations
                                                           12.3).
35   Sign-off averaged power over the whole      serious   The limits measure power and IR drop over   sign-off power and ir in runs   closed
     workload run, of which the vectors stream             the bench's workload window, and release    27 and 28, integration notes
     for about a quarter, so the operating                 2.1 was measured again that way.
     power was understated.
36   The per-flop figures came from flop         minor     Held flop and closed gate measured in the   ``make power-table``, run 27    closed
     counts, not from measurement.                         window: 5.37 uW and 1.87 uW.
37   The ring may push the top's start over      minor     The area change is tabled and the outline   ``make area-table``, ``make     closed
     62%, so the strip may grow.                           derived again by the rule of section 10.7.  check-floorplan``, run 28
38   One ``sg13g2_buf_2`` trims 0.08 ns, four    minor     A routed detour on the early buffer's own   ``make early-clocks``, run 28   closed
     times the instruction SRAMs' window.                  output net, with trim buffers taken out
                                                           for a short lead (stage 5_3_early_trim).
39   A gate enable mutant in the partition that  minor     The partition's mutants were run before     sign-off mutants of             closed
     the locked bench cannot catch would drop              its gates were taken: 26 of 30 and 17 of    ``pgen_part`` in run 28
     its score below the bar.                              20, as before.
40   ``sg13g2_slgcp_1`` drives about 0.167 ns    minor     The tree buffers after each gate, which     sign-off clocks (slew at most   closed
     of slew on 39 fF, over the 150 ps limit               the power table counts against the          150 ps at the typical corner)
     at register clock pins.                               saving.
===  ==========================================  ========  ==========================================  ==============================  ======

The states come from run 28. Finding 34 is closed because the target was
set from run 27's table and met at all four configurations, 119.88 mW at
the top against 121.18 mW and 143.80 mW against 145.32 mW, although the
slot-address ring saved 372 uW less than its prediction. Finding 38 is
closed on run 28's layout, whose instruction SRAMs lead by 0.740 to
0.742 ns at the slow corner.

8. Faults of release 2.2
========================

Release 2.2 broke six rules of its own specification. Five were shown in
simulation and traced in the RTL, and the sixth, a reset-timing hazard,
was found by reading the SRAM input logic. Release 2.3 mends each at its
cause. The following table gives each fault with its repair and the run
that shows it.

===  ==========================================  ========  ==========================================  ==============================  ======
no.  failing case                                severity  fix                                         covered by                      state
===  ==========================================  ========  ==========================================  ==============================  ======
41   A match-wait ended on the marked slots of   serious   ``u_shadow`` tags each held vector with its  bench run ``wait_backlog``      closed
     an earlier wait that timed out behind a               wait, the slot-address ring carries the
     repeat, and took the wrong branch.                    tag's match to the summary, and only the
                                                           wait in progress counts (specification,
                                                           section 4.5).
42   After a short ``vrst_n`` pulse a read got   serious   The hclk half ends an access on its own     bench runs                      closed
     OKAY with an earlier access's data, and a             acknowledge, the vclk half's outcome flag   ``bridge_stale_read`` and
     write got ERROR but was carried out.                  holds through the reset, and early ERROR    ``bridge_stale_write``
                                                           needs the reset seen five cycles after the
                                                           request (specification, section 7.2).
43   Records of a pattern that MBIST stopped     serious   MBIST empties the fail log's queue and      bench run ``mbist_flog``        closed
     were written to the fail log after the                counts and drops records until the pattern
     BIST.                                                 has drained (specification, section 8).
44   MBIST entered as a pattern started showed   serious   An entry whose bank read was dropped for    bench run ``mbist_start``       closed
     a slot read while the BIST held the                   the BIST goes no further, and the FIFO and
     banks.                                                packer stay empty while the BIST holds the
                                                           banks (specification, section 8).
45   A larger ``EXPECT_DELAY`` written at        minor     A write of the delay discards every slot    bench run ``delay_change``      closed
     ``STATUS.STOPPED`` compared the ended                 held in the expect delay and in the
     pattern's slots again.                                top's ring (specification, section 5.4).
46   A ``vrst_n`` at any point of the cycle      serious   Every SRAM write enable is an AND of        netlist structure, run 30       closed
     could form a write at an SRAM from a                  registers that reset to 0, and the address
     partly cleared address, data or enable.               and data of a write are not reset
                                                           (specification, section 2.2).
===  ==========================================  ========  ==========================================  ==============================  ======

9. Fault of release 2.3
=======================

Release 2.3 broke the rule that memory accesses during MBIST get ERROR
and that the SRAMs hold zeros after it, for a vector access that met the
rise of ``mbist_en``. Release 2.4 mends it in the partition. The
following table gives the fault with its repair and the runs that show
it.

===  ==========================================  ========  ==========================================  ==============================  ======
no.  failing case                                severity  fix                                         covered by                      state
===  ==========================================  ========  ==========================================  ==============================  ======
47   A vector access that the loader sent just   serious   The partition's engine starts three cycles  bench runs ``mbist_access``,    closed
     before its synchronized ``mbist_en`` rose             after its synchronized rise, so the last    ``mbist`` and ``part_load``
     waited in the partition through the whole             request that the loader sends is granted
     BIST and was then carried out, and the                before ``A_BIST_EN`` rises, and a request
     AHB transfer waited as long.                          that meets the BIST is answered without an
                                                           SRAM access (specification, section 8).
===  ==========================================  ========  ==========================================  ==============================  ======
