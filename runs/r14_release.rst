==================================================
Run 14: release 1.0
==================================================

Run 14 repeated run 13 on commit ``0294523``, which adds the mbist run's
entry with a held vector read (verification document, section 3.2) and
the verification document. The RTL, the constraints and the flow are
those of run 13.

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran once, without a stop, in a
fresh clone beside the working checkout with an empty build folder, and
ended with exit 0 after 67 minutes (at most 4.2 GB). ``make release
SIGNOFF_JOBS=3`` then ran in the same build, with the checkout moved to
commit ``ad75afd``, which adds the ``release`` target and changes
documents only.

1. Verdicts
===========

::

  SIGNOFF PASS pgen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pgen_top: 31 passed; not applicable: frozen, rebuilt, faults
  SIGNOFF PASS pgen_top_eco: 32 passed; not applicable: rebuilt, faults

``record`` passed in all four runs (19, 19, 20 and 20 figures within 2% of
``runs/signoff.csv``). Every layout figure equals run 13's. The gate-level
runs of ``gatesim`` passed with the new mbist entry on the synthesized and
the routed netlists of both variants.

The project's own checks passed on both variants:

::

  scan-sim pgen_part: PASS (8 chains)
  scan-sim pgen_top: PASS (40 chains)
  xcheck pgen_top: PASS (11 outputs known)
  flat-timing: PASS
  flat-timing-eco: PASS
  check_floorplan pgen_part: PASS
  check_floorplan pgen_top: PASS
  equiv pgen_part: PASS (equivalent)
  equiv pgen_top: PASS (equivalent)
  equiv-eco pgen_part: PASS (equivalent)     (against the patched RTL)
  equiv-eco pgen_top: PASS (equivalent)      (against the patched RTL)

The scan lines appear once for each variant, and the equivalence lines
are named by their make targets.

2. Mutants
==========

The partition's survivors fell from six to five: mutant 6
(``u_pbist.bist_en_last`` stuck at 0) is now caught by the mbist run, at
both the frozen and the ECO partition. The remaining five at the
partition and one at the top are explained in the verification document,
section 3.3.

==========================  =========  =========
mutants caught              run 13     run 14
==========================  =========  =========
pgen_part, all, control     26 / 18    27 / 18
pgen_top, all, control      29 / 20    29 / 20
==========================  =========  =========

3. Release
==========

``make release`` ran the release bars on both ECO configurations side by
side, each in its own output folder:

::

  PASS  mutants      2 of 2 items passed, 1929 s
  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  mutants      2 of 2 items passed, 1916 s
  SIGNOFF PASS pgen_top_eco: 32 passed; not applicable: rebuilt, faults

As in run 13, coverage and mutants were judged on the twelve frozen runs
alone, without the ECO's seven runs, and the DRC ran the kit's main rules
only, as a release of over 10,000 cells does. The density rules did not
run, since neither level carries metal fill.

4. Notes
========

* The hand-off manifests name commit ``0294523``.
* CI (``.ci/run``) passed in 24 minutes in a clean clone of ``ad75afd``
  with an empty HOME.
* The top's hold margin stays at +0.051 ns (+0.055 ns flat), and the
  top's global routing still leaves 30 to 50 tracks of overflow that
  detailed routing closes.
