==================================================
Runs 17 to 19: release 1.1
==================================================

Each run is one ``make signoff THREADS=8 SIGNOFF_JOBS=5`` in a fresh clone
beside the working checkout, with an empty build folder: both levels built
with their spare cells, the 1.0 ECO applied to their routed databases and
the metal-only fix to the top's ECO database, the sign-off of the five
configurations with the three top chains side by side, the project's own
checks and the hand-off of the three variants.

Run 17, commit ``037a489``: ``pgen_part``, ``pgen_part_eco``, ``pgen_top``
and ``pgen_top_eco`` reached SIGNOFF PASS with the figures of the
development build; ``pgen_top_fix`` failed, because ``make fix-final``
did not build the fix's patched sources and their synthesis, which the
configuration's checks read. In the development build they had been made
by their own make targets before. make stopped with
exit 2 before the own checks and the hand-off. Commit ``573c65a`` made
them prerequisites of ``fix-final``.

Run 18, commit ``573c65a``: ended with exit 0 after 67 minutes, with
SIGNOFF PASS at all five configurations (30, 31, 31, 32 and 32 checks)
and every own check passing. Its build folder was lost with the machine
before ``make release`` ran, so its logs are not kept and its figures are
not quoted here.

Run 19, commit ``573c65a`` again, on the replaced machine: ended with
exit 0 after 35 minutes, about half of run 18's time at the same thread
counts. ``make release SIGNOFF_JOBS=4`` then ran in the same build on what
ships and ended with exit 0 after 12 minutes. The figures below and in the README are run 19's.

1. Verdicts
===========

::

  SIGNOFF PASS pgen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pgen_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS pgen_top_eco: 32 passed; not applicable: rebuilt, faults
  SIGNOFF PASS pgen_top_fix: 32 passed; not applicable: rebuilt, faults

  make release (--release, in the same build, 12 minutes):
  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pgen_top_fix: 32 passed; not applicable: rebuilt, faults

``record`` compared every configuration with the figures that the
development build of runs 15 and 16 recorded, and passed; the slack,
size and coverage figures are run 17's for the four configurations that
passed there.

The project's own checks:

::

  scan-sim pgen_part: PASS (8 chains)          (frozen and ECO)
  scan-sim pgen_top: PASS (40 chains)          (frozen, ECO and fix)
  xcheck pgen_top: PASS (11 outputs known)
  flat-timing: PASS
  flat-timing-eco: PASS
  flat-timing-fix: PASS
  check_floorplan pgen_part: PASS
  check_floorplan pgen_top: PASS
  equiv pgen_part: PASS (equivalent)
  equiv pgen_top: PASS (equivalent)
  equiv-eco pgen_part: PASS (equivalent)       (against the ECO's patched RTL)
  equiv-eco pgen_top: PASS (equivalent)        (against the ECO's patched RTL)
  equiv-fix pgen_top: PASS (equivalent)        (against the fix's patched RTL)
  equiv-fix-bad pgen_top: FAIL (not equivalent), as it must
                                               (the fix's netlist against the ECO's RTL)

The equivalence lines are named by their make targets. The hand-off's
extraction check read the ECO partition's two report sessions within
3.7e-03 and the fix top's as equal, and wrote the three variants.

2. The fix
==========

The fix stage joined twelve spares of the top's clusters 9, 11 and 12
(two beside the bridge, one beside the AHB slave):

::

  gate request_sync   sg13g2_inv_1     spare_11_0    108.2 um from its pins' centre
  gate pending_n      sg13g2_nand2_1   spare_11_5     53.5 um
  gate quiet          sg13g2_nor2_1    spare_11_9     94.5 um
  gate idle_n         sg13g2_inv_1     spare_11_1    119.8 um
  gate waiting_n      sg13g2_nand2_1   spare_11_7      2.5 um
  gate refused        sg13g2_nor2_1    spare_11_8      5.2 um
  gate refused_n      sg13g2_inv_1     spare_11_2     14.1 um
  gate ack_next       sg13g2_mux2_1    spare_11_13    50.1 um
  gate idle_quiet_n   sg13g2_nand2_1   spare_11_6     63.1 um
  gate abort_select   sg13g2_nand2_1   spare_12_7     20.8 um
  gate abort_next     sg13g2_mux2_1    spare_12_13    53.9 um
  gate error_ok       sg13g2_mux2_1    spare_9_13     52.2 um
  pin u_bridge.ack D joined to fix_ack_next
  pin u_bridge.aborted D joined to fix_abort_next
  spares used 12, tie nets changed 6, left without load 0
  nets over the used spares' pins, routed again: 6
  layers of the removed wires: Metal1 Metal2 Metal3 Metal4 Via1 Via2 Via3
  nets to route: 33

(spare names shortened from ``spare_11_0_sg13g2_inv_1`` and so on; two
loads of the old error path moved to ``fix_error_ok``)

Sign-off's ``frozen`` check against the ECO's DEF passed all twelve
items: ports, pins, pin order, outline, placement (no start cell moved or
removed), base layers (the same cells in the same places, fill too) and
the wires, vias and fill of Metal5, TopMetal1, TopMetal2, Via4, TopVia1 and
TopVia2. Its figures: cells added 0, removed 0, resized 0, moved 0, nets
rerouted 31.

The mask layers that changed are Metal1 to Metal4 and Via1 to Via3. The
fix's new nets and the nets whose pins changed were routed on Metal2 to
Metal4, with pin access on Metal1, and their old wires were removed from
Metal1 to Metal4; six nets whose Metal1 or Metal2 wires lay over a used
spare's pins were routed again with them. Metal4 changes because four of
the bridge's register outputs that the fix reads ran partly on it. No
layer above Metal4 changes.

Slack before and after the fix, from sign-off (slow corner, maximum RC,
for setup; fast corner, minimum RC, for hold), in ns:

============================================  ==========  ==========
figure                                        ECO         fix
============================================  ==========  ==========
worst setup of the level                      +0.350      +0.350
worst hold of the level                       +0.028      +0.028
worst setup into ``u_bridge`` registers       +1.358      +0.805
worst hold into ``u_bridge`` registers        +0.138      +0.139
============================================  ==========  ==========

The bridge's figures come from sign-off's endpoint list,
``timing/func/CORNER/sta.tsv``, of each configuration, with
``awk -F'\t' '$1=="slack" && $6 ~ /^u_bridge\./'``. The bridge's worst
setup path after the fix ends at the D input of ``u_bridge.aborted``,
through the ``abort_select`` and ``abort_next`` spares, 54 um and 21 um
from their pins' centres; it keeps 0.805 ns, above the fix's goal of zero.
Its worst hold endpoint, ``u_request_sync``'s second stage, is the one it
was before the fix. The worst paths of the level are outside the bridge
and unchanged.

3. Bench of the fix
===================

The six runs of ``eco/fix_tb.patch`` on release 1.0's design (frozen RTL
with the 1.0 patches and the fix's bench patch, without ``fix.patch``),
from run 16:

::

  fix_pulse_read: BENCH FAIL    38 stalled of 312 probes
  fix_pulse_write: BENCH FAIL   34 stalled of 312 probes
  fix_pulse_width: BENCH PASS
  fix_pulse_after: BENCH PASS
  fix_vreset: BENCH PASS
  fix_hreset: BENCH PASS

On the fixed design all 25 runs pass (``make fix-bench``, run again by CI
at ``573c65a``), and sign-off's ``bench``, ``coverage``, ``mutants`` and
``gatesim`` passed with them in ``pgen_top_fix`` (lines 99.1%, branches
98.5%). Mutants on the fixed RTL: 96.7% caught, control mutants 100%; the
one survivor is the top's survivor of release 1.0, explained in the
verification document, section 3.

4. Compare stage of the ECO partition
=====================================

The worst setup path into the compare stage's registers in
``pgen_part_eco``, from sign-off's endpoint list at the slow corner with
maximum RC (``timing/func/slow_1p08V_125C/sta.tsv``, endpoints
``u_cmp.fail[*]`` D), runs from ``u_plslave.expect_invert[11]`` to
``u_cmp.fail[22]`` with +1.733 ns, above the specification's 1.5 ns and
0.438 ns below run 14's +2.171 ns on the base without spares. The worst
hold into them is +0.363 ns (fast corner, minimum RC, from
``u_cmp.high_sampled[28]``).

5. Timing views of the partition
================================

Each corner's timing view of the partition is written in a report session
of its own, with only that corner's libraries loaded (``flow/abstract.tcl``).
In run 19's ECO partition the rising-edge arcs of the three views span
0.020 to 3.573 ns (slow), 0.013 to 2.286 ns (typical) and 0.008 to
1.506 ns (fast), read from the views' tables; the fast view does not carry
the slow corner's clock-to-output.

6. What was not met
===================

The top's global route leaves 14 tracks of overflow on 19 gcell edges
(run 15), which detailed routing closes; it stands in ``signoff/pending``
under a key of the project's own. Hold at the top is thin: +0.050 ns in
the base and +0.028 ns with the ECO and the fix, at the fast corner. The
figures of setup and hold lie below run 14's (the README's targets
section gives the differences), inside the spread that run 15 measured.

The hand-off's check that the two report sessions' extractions agree (``flow/spef_agree.py``) was seen to
fail on a bad input, two extractions of different layouts.
