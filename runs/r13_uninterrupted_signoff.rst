==================================================
Run 13: one uninterrupted sign-off, and the release
==================================================

``make signoff THREADS=8 SIGNOFF_JOBS=7`` ran once, without a stop or a
repair, in a fresh clone of commit ``2784529`` beside the working checkout
(so ``lock`` compares) with an empty build folder. It rebuilt both levels
from RTL to GDS, applied the ECO to their routed databases, ran the whole
sign-off of the four configurations (the frozen and the ECO chains side by
side), the project's own checks and the hand-off of both variants. The run
took 62 minutes of wall time and at most 3.8 GB, and ended with exit 0.
It ran without ``--record``, so ``record`` held every main figure to
``runs/signoff.csv`` from run 12.

1. Verdicts
===========

::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgen_part: 30 passed; not applicable: frozen, rebuilt, levels, faults
  PASS  frozen       4 of 4 items passed, 287 s
  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pgen_top: 31 passed; not applicable: frozen, rebuilt, faults
  PASS  frozen       4 of 4 items passed, 392 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  record       20 of 20 items passed, 0 s
  SIGNOFF PASS pgen_top_eco: 32 passed; not applicable: rebuilt, faults

Every figure came out equal to run 12's (setup +0.900, +0.338, ECO +0.202,
+0.201 ns; hold +0.133, +0.051, ECO +0.127, +0.059 ns; 18,969 and 11,795
cells after synthesis), since every stage repeats exactly at a fixed thread
count and run 12's repairs had ended at the same commits.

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

The equivalence lines are named by their make targets. Flat timing read
setup +0.324 ns and hold +0.055 ns (ECO +0.307 and +0.069 ns), worst over
both corners and the three modes.

2. Release
==========

``signoff run signoff/NAME.toml --release -j 7`` then ran on the ECO
configurations in the same build, each with its own output folder:

::

  SIGNOFF PASS pgen_part_eco: 31 passed; not applicable: rebuilt, levels, faults
  SIGNOFF PASS pgen_top_eco: 32 passed; not applicable: rebuilt, faults

A release leaves the ECO's seven bench runs (``[[extra_bench]]``) out of
coverage and mutants, so both were judged on the twelve frozen runs alone,
and both passed. It also leaves out the kit's extra DRC rules on designs of
over 10,000 cells, which the partition runs in its normal sign-off. The
density rules ran in neither kind of run, since neither level carries
metal fill.

3. Notes
========

* The mutant survivors of this run are those of run 12: six at the
  partition and one at the top. They are studied in the verification
  document, section 3, and the bench change that catches partition mutant
  6 came after this commit (run 14).
* The size check counts 16,932 cells in the partition against its
  limit of 44,000, which is twice the plan's estimate. The specification,
  section 10.1 gives the measured sizes, and nothing was padded.
