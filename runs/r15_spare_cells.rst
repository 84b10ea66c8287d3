==================================================
Run 15: spare cells in the base of both levels
==================================================

Release 1.1 puts spare cell clusters into both levels after global
placement (specification, section 10.6), so the base was placed anew. All
builds below ran with 8 threads in the working checkout unless a row says
otherwise; the slack figures marked sign-off come from ``signoff run
--only slack`` on the build, the others from the flow's final report.

1. First base with spares
=========================

The first build placed 26 clusters in the partition (520 cells, 2.0%) and
18 at the top (360 cells, 2.1%), with the partition grid at 160 um and the
top's at 400 x 100 um. The partition was unaffected (setup +1.180 ns,
hold +0.109 ns in the flow's report). The top failed sign-off setup:

::

  fail setup/func/slow_1p08V_125C: -0.30384 ns (at least 0),
       u_loader.phase[2]$_DFFE_PP0P_/Q to u_loader.access_rdata[27]$_DFFE_PP_/D

The loader's read multiplexer gathers words from the whole strip. Global
routing left it +0.534 ns, detailed routing -0.019 ns, so the detailed
router's detours cost 0.55 ns, and sign-off's extraction another 0.28 ns
(its vias count the LEF's 20 ohm against the router's 2 ohm, integration
notes, section 1.1). Run 14 had lost nothing between the two routers. The
global route's overflow had grown from 27 to 31 tracks.

2. Cause of the overflow
========================

A per-layer reading of the route guides located 18 of the 29 overflowing
edges at the west entry of the passage under the keep-out (x = 1,411 to
1,418 um), where Metal3 and Metal5 were both full. Every east-west wire of
the strip east of x = 1,400 um passes there, about 603 nets, against about
600 tracks, and the via stacks from the rails up to each TopMetal1 strap
take three of the 16 Metal5 tracks in the strap's gcell column. The spare
grid had put two clusters at x = 1,404.8 um, just inside the entry, which
moved the hot spot there from the cluster's east end.

Three attempts were judged at global route:

=====================================================  ==================  ==========================
change                                                 overflow            setup / hold (flow)
=====================================================  ==================  ==========================
none (4 threads)                                       31 tracks, 29 edges +0.534 / +0.024 ns
40% partial blockage over the passage                  337 tracks          about +0.49 / +0.05 ns
no cluster in x = 1,400 to 1,700; Metal4, Metal5 0.0   3 tracks, 7 edges   +0.592 / +0.046 ns
the same and Metal2 0.35, Metal3 0.25                  5 tracks, 13 edges  +0.589 / +0.063 ns
=====================================================  ==================  ==========================

The partial blockage acts as a hard one in the placer and emptied the
passage. The second change was kept: ``place_spare_lanes`` keeps clusters
out of the passage, and the Metal4 and Metal5 adjustments fall to zero,
because those layers carry no pins and the strap via stacks are taken off
their capacity already. At 4 threads that build routed clean with setup
+0.505 ns and hold +0.057 ns.

3. Spare count and the top's repair margin
==========================================

The partition's grid went to 180 um (21 clusters, 420 cells, 1.6%). With
the new partition views and 8 threads the top's overflow came out at 14
tracks on 18 edges, and sign-off setup at -0.059 ns on the same read
multiplexer. Two more trials followed:

=========================================  ================  =============  ==================
change                                     overflow          flow setup     sign-off setup/hold
=========================================  ================  =============  ==================
repair wires limited to 500 um             22 tracks         -0.523 ns      not run
Metal4 and Metal5 back at 0.05             68 tracks         +0.309 ns      -0.055 / +0.076 ns
route setup margin 0.45 to 0.70 ns         14 tracks         +0.395 ns      +0.235 / +0.050 ns
=========================================  ================  =============  ==================

The wire limit strung weak buffers on the pattern-load bus and made the
partition's ``pl_addr`` inputs the worst path, so it was dropped. The
larger margin makes the global-route repair reach +0.393 ns, which
detailed routing now keeps (+0.395 ns), and it was kept. The top holds 15
clusters (300 cells, 1.7%).

4. Open
=======

The top's global route still leaves 14 tracks of overflow on 19 edges,
under the instruction cluster (x = 763 to 777 um), at its east end and at
the x = 1,670 um strap; detailed routing closes them with no violation.
The target of no overflow before detailed routing is not met. Setup at
the top is 0.10 ns below run 14's +0.338 ns; the builds of this run show
a spread of more than 0.5 ns from changes of a few hundred spare cells,
so the difference lies within it, but it is a loss.
