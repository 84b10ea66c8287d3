===================================================
Run 11: ECO of the expect inversion and mask
===================================================

The per-channel ``INVERT`` and ``MASK`` registers (specification, section
5.7) were put into the signed-off routed databases of both levels as a
functional ECO. The stage reads ``build/LEVEL/final.odb`` as make left it and
writes its results under ``build/eco/LEVEL``, so the frozen databases are
never written. The partition started from its signed-off build, and the top
from a build with the port budgets of commit ``719d7f6``. Every step ran with
3 threads, on the patched sources and synthesis that ``eco/eco.mk`` makes.

1. Stage
========

``flow/eco_cones.py`` reads the patched synthesis and the netlist of the
signed-off database. It takes the fan-in cones of the registers that
``eco/LEVEL.cones`` lists and of the new registers, up to registers, SRAM and
partition pins and ports, and joins them to the database by register and
port name. Logic that the database already holds is reused: nets are
numbered by structure, up to drive strength, the order of like pins, buffers
and inverter pairs. The old cones' cells that nothing else reads are
removed, repair buffers included.

``flow/eco.tcl`` applies the edits. New flops are scan flops
(``sg13g2_sdfrbpq_1``), take the scan enable of the nearest scan flop and go
into the chain whose flop lies nearest. New clock sinks hang on leaf buffers
of their own with at most eight loads, which join the vclk tree at its
nearest net with a free load. New cells start at the mean of their
neighbours and are legalized with every unchanged cell locked. Repair,
incremental global routing, detailed routing and antenna repair follow. A
further repair round runs on the extracted wires when the ECO's own paths
lie below the flow's setup margin of 0.2 ns.

The registers of the change are given in the following table.

=====================================  =====  ==========================================
registers                              count  change
=====================================  =====  ==========================================
``u_cmp.fail[31:0]``                   32     inversion and mask ahead of the flop
``u_plslave.pl_rdata[31:0]``           32     read data of words 0x40 and 0x41
``u_plslave.expect_invert[15:0]``      16     new enable flops on ``vclk``
``u_plslave.channel_mask[15:0]``       16     new enable flops on ``vclk``
``u_loader`` sequencing and response   63     refusal of the two words while running
``u_bridge`` vclk half                 5      behind the loader's access completion
=====================================  =====  ==========================================

The first top ECO listed the loader's registers alone. Its equivalence run
failed on the partitions' ``pl_write`` inputs and named the bridge's gates
as suspects, and the bridge's five registers were added to the list.

2. Layout
=========

The figures below come from sign-off's ``frozen`` check, which compares the
final DEF with the DEF of the signed-off database, and from the stage's own
report (``reports/eco.txt``, ``reports/eco_cones.txt``).

=========================  =========  =========
figure                     pgen_part  pgen_top
=========================  =========  =========
cone cells removed         508        601
cone cells added           754        495
cone cells reused          476        161
cells added                1,062      1,096
cells removed              524        641
cells resized              84         204
cells moved                60         177
nets rerouted              3,171      3,625
leaf clock buffers added   4          0
router violations          0          0
antenna nets               0          0
=========================  =========  =========

The 32 new flops went into scan chain 4 of the partition, which now holds
499 flops. Cells are counted as moved when they end at their old size in a
new place, which happens to cells that repair resized and later set back.

3. Timing
=========

Slack is given in ns, func mode, at the slow corner for setup and the fast
corner for hold. The flow's figures come from its report sessions, one
corner each. Sign-off's figures come from ``--only slack`` runs against the
same port budgets, before the ECO on the signed-off configuration. The top's
runs read the partition's views, the signed-off ones before and the ECO's
after.

=========================  ===========  ========  ==========  =======
figure                     part before  part ECO  top before  top ECO
=========================  ===========  ========  ==========  =======
setup, flow report         +0.564       +0.769    +0.246      +0.227
hold, flow report          +0.105       +0.133    +0.044      +0.012
setup, sign-off            +0.354       +0.359    +0.406      +0.178
hold, sign-off             +0.132       +0.133    +0.011      +0.010
fail return (bench)        6 cycles     6 cycles
=========================  ===========  ========  ==========  =======

The fail return is the bench figure ``fail_return_cycles`` of the runs
``match`` and ``eco_return`` on the patched RTL (``make eco-bench``, every
one of its 19 runs passes).

The first partition ECO ended at +0.083 ns after detailed routing, where
the global routes had estimated +0.575 ns. The worst paths run from the
request registers through the new read multiplexer of ``pl_rdata``, whose
inputs are the fail counters across the whole partition, and sign-off read
them another 0.46 to 0.53 ns lower, against 0.21 ns on the signed-off
layout. A late derate of 15% on the ECO's own cells matched sign-off on
those paths and now stands in every repair of the session. The partition
then needed no round on the extracted wires.

At the top, a session with both corners loaded read the signed-off database
at -0.528 ns, against +0.246 ns in the report sessions, so no margin could
be taken from the whole level. The rounds therefore judge the ECO's own
endpoints alone, with every other endpoint a false path in the session. The
top's ECO paths went from -0.185 ns to +0.176 ns in one round on that
reading.

The compare stage (the ``u_cmp.fail`` registers, edge 2 of the fail
return) must keep at least 1.5 ns of setup slack at the slow corner for
the inversion and mask (specification, section 5.5). Its figure was
first given as +2.64 ns, the router's nominal estimate from a report
session on the flow's own extraction. The sign-off figures below replace
it. They come from run 14's sign-off of ``pgen_part_eco`` in func mode,
whose timing sessions at the slow corner (maximum RC) and the fast corner
(minimum RC) were run again from sign-off's own script and inputs, with
reports of the paths into the 388 ``u_cmp`` registers added. The reruns'
endpoint slacks, path reports and effective constraints are the same as
sign-off's own, and mbist mode gives the same figures.

The worst paths into the ``u_cmp`` registers are given in the following
table, in ns.

=========================  ==========  =======  =====================================  ==========================================
check                      corner, RC  slack    start                                  end
=========================  ==========  =======  =====================================  ==========================================
setup, compare stage       slow, max   +2.171   ``u_plslave.expect_invert[11]``        ``u_cmp.fail[22]``, D
setup, router's estimate   slow, nom.  +2.64    (not recorded)                         ``u_cmp.fail`` registers
setup, any ``u_cmp``       slow, max   +1.359   ``u_cmp.fail[30]``                     ``u_cmp.g_count[15].count[11]``, D
recovery                   slow, max   +0.928   ``vrst_n``                             ``u_cmp.fail[14]``, RESET_B
hold, compare stage        fast, min   +0.381   ``u_cmp.high_sampled[28]``             ``u_cmp.fail[28]``, D
hold, any ``u_cmp``        fast, min   +0.156   ``u_expand.fmt_strobe_enable[9]``      ``u_cmp.low_sampled[4]``, SCD
removal                    fast, min   +0.419   ``vrst_n``                             ``u_cmp.fail_mask[15]``, RESET_B
=========================  ==========  =======  =====================================  ==========================================

The compare stage meets its 1.5 ns with 0.67 ns to spare, 0.47 ns below
the router's estimate. Its worst path runs from the inversion register
through four cells that the ECO added and ends with a 2.08 ns slew at the
D pin. These lines come from the added report (fanout, capacitance in fF,
slew, delay and time in ns):

::

     5  163.9844    1.0339    1.0721    2.4397 ^ u_plslave.expect_invert[11]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     1   50.6236    0.6608    0.9160    3.3557 v eco_630/Y (sg13g2_nand2_1)
     2   12.0450    0.2905    0.4091    3.7648 ^ eco_631/Y (sg13g2_xnor2_1)
     1   68.6213    0.4329    0.4594    4.2242 v eco_632/Y (sg13g2_nor3_1)
     1   78.8897    2.0808    1.8334    6.0576 ^ eco_634/Y (sg13g2_nor4_1)
                    2.0815    0.0334    6.0910 ^ u_cmp.fail[22]$_DFF_PN0_/D (sg13g2_sdfrbpq_1)
                                        2.1710   slack (MET)

The fail counters behind the fail flops read +1.359 ns, below 1.5 ns.
They lie after edge 2, so the inversion and mask do not reach them and
the 1.5 ns does not apply. The counters' clock gates
(``u_cmp.g_count[*].u_count_cg``) are not registers. Their enable check
from ``vrst_n`` reads +0.665 ns in sign-off's endpoint list.

4. Checks
=========

These are the verdict lines of ``signoff run signoff/pgen_part_eco.toml -j
3 --only frozen,equiv,slack,electrical,routing,antenna,grid --out
build/signoff/eco_try``.

::

  PASS  antenna      1 of 1 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 49 s
  PASS  grid         7 of 7 items passed, 62 s
  PASS  frozen       4 of 4 items passed, 77 s
  PASS  routing      6 of 6 items passed, 306 s
  PASS  electrical   28 of 28 items passed, 359 s
  PASS  slack        63 of 63 items passed, 360 s
  SIGNOFF PARTIAL pgen_part_eco (not signed off): 7 passed; not run: lock, design, ...

These are the top's, with ``--out build/signoff/eco_top_try``.

::

  PASS  grid         7 of 7 items passed, 30 s
  PASS  antenna      1 of 1 items passed, 39 s
  PASS  equiv        6 of 6 items passed, 40 s
  PASS  frozen       4 of 4 items passed, 63 s
  FAIL  electrical   27 of 28 items passed, 263 s
          fail port_buffers: 896 ports meet logic with no buffer or pad between: cmp_high[0], ...
  PASS  slack        69 of 69 items passed, 265 s
  PASS  routing      6 of 6 items passed, 314 s
  SIGNOFF FAIL pgen_top_eco (not signed off): 6 passed; failed: electrical; not run: lock, design, ...

The project's own checks gave the following results.

========================================  ======================================================
check                                     result
========================================  ======================================================
``make equiv-eco LEVEL=pgen_part``        PASS (equivalent)
``make equiv-eco LEVEL=pgen_top``         PASS (equivalent), the partition a black box
``make equiv-eco-bad LEVEL=pgen_part``    the signed-off netlist is rejected (``fail_mask[1]``)
``make scan-sim BUILD=build/eco``         PASS at both levels (8 and 40 chains)
``make eco-bench``                        19 of 19 runs pass
========================================  ======================================================

5. Open
=======

The following is not done or not met.

* The top's ``electrical`` check fails on the same 896 ports without a top
  buffer that the signed-off top lists as open. Its row in
  ``signoff/pending`` is keyed to ``pgen_top`` and does not cover the
  configuration ``pgen_top_eco``, and no row was added.
* Only the checks above ran on the ECO. The whole sign-off (lock, design,
  bench, gatesim, crossings, drc, lvs, ir and the rest) has not run on
  either level, and the top's ``[[macro]]`` entry names the report of a
  whole partition run (``build/signoff/pgen_part_eco``) that does not exist
  yet. Flat timing was not run on the ECO.
* The design check of the patched bench fails: it reaches inside the design
  at ``dut.u_part0`` to ``dut.u_part3`` (``fail_mask``, in the bench patch).
  Sign-off's bench check runs the design's twelve runs, and the seven
  inversion and mask runs stand under ``[[extra_bench]]``, which counts for
  coverage and mutants alone. All nineteen pass in ``make eco-bench``.
* The top's hold at the fast corner stays at +0.010 ns, as signed off.
* The partition started from its signed-off build, made with 4 threads.
  Every stage's signature holds the thread count, so ``make`` at 3 threads
  would have rebuilt the frozen stages; the ECO targets were made with
  ``-o`` for each frozen file. The top started from a build whose partition
  views came from a newer partition build with the same pins.
* The 15% derate and the repair rounds' false paths hold for this session
  alone. The derate was measured on the partition's read paths and then
  served the top.

These items were taken up afterwards. The bench no longer reaches inside
the design (the ``fail_mask`` bits are judged through counts, records and
the match result) and reads the new case images from the patched copy. The
top's port buffers came with run 10, and the whole sign-off of both ECO
configurations ran in run 12 on the new top floor, where the new leaf
clock buffers also had to move down the tree (port skew).
