==================================================
Run 16: the metal-only fix of the bridge
==================================================

The fix of release 1.1 (specification, section 7.2; ``eco/fix.patch``)
lets the bridge's vclk half refuse a request that it finds high when it
leaves a reset. It was made on the top's ECO database with spare cells and
wiring alone (``make fix-final``): ``flow/fix.tcl`` joins the spares that
``eco/fix.map`` names, ``flow/fix_route.tcl`` routes the changed nets in a
session of their own with every other routed net held as special wiring,
and ``flow/fix_splice.py`` puts their wiring into the patched DEF. These
are the development builds on run 15's base; the figures of the release
are in run 19 (record of runs 17 to 19).

1. Mapping
==========

The patch changes the next state of ``u_bridge.ack`` and
``u_bridge.aborted`` and adds ``aborted`` to the hclk half's error term.
Synthesis of the patched RTL gives the same cones with 14 more gates; the
map uses ten to twelve spares instead, by hand, and equivalence decides.

============================================  ====================================================
finding                                       change
============================================  ====================================================
the used spares' pins are dont_touch          released on the used spares only (ODB-0370)
``!access_error`` also feeds the loader's     the error term is taken after the AND with
own hold, so moving all its loads changed     ``vclk_up`` that only the hclk half reads
a vclk register                               (``BOTH:`` reference, through repair buffers)
that inverter's net runs to TopMetal1         the AND's output is short: removed wires then
                                              lie on Metal1 to Metal4 only
DRT-0073: a held tie wire shut in a spare     nets whose Metal1 or Metal2 wires lie over a used
inverter's output                             spare's pins are routed again (5 to 7 nets)
ODB-0465 on writing the scratch DEF (a        held wires are dropped before the scratch DEF is
5 x 175 nm special patch)                     written, which serves the fix's nets alone
equiv and rtl: ``ack`` and ``aborted``        the request synchronizer resets to 1, so the kit's
differ                                        flop stores it inverted: an inverter was added
setup -0.092 ns, then -0.145 and -0.052 ns,   the old next states come from the ECO's late
``u_loader.stopped`` to ``u_bridge.aborted``  loader path; each now passes one multiplexer's
                                              data input (0.25 ns) instead of two gates or a
                                              select (0.49 ns)
============================================  ====================================================

The final map needs two ``sg13g2_inv_1`` (three with ``refused_n``),
four ``sg13g2_nand2_1``, two ``sg13g2_nor2_1`` and three
``sg13g2_mux2_1``, and no flop, since the abort flag carries the refusal.
They come from the two clusters beside the bridge and one beside the AHB
slave.

2. Result on run 15's base
==========================

``signoff run signoff/pgen_top_fix.toml --only frozen,equiv,slack`` on the
last development build:

::

  PASS  frozen       12 of 12 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        69 of 69 items passed
  figures: period_ns=8 setup_slack_ns=0.49964 hold_slack_ns=0.032844

The ``[frozen]`` table keeps ports, pins, pin order, outline, placement
and base layers, and holds Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2. The fix's wires lie on Metal2 to Metal4, and the removed ones on
Metal1 to Metal4, so those layers and Via1 to Via3 change.
