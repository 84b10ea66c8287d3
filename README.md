# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel. A 16-channel partition, `pgen_part`, is
hardened once and placed four times along the south edge; the top,
`pgen_top`, holds the microcoded sequencer, the fail log, the AHB-Lite
slave and the BIST of its own SRAMs. Release 2.0 builds one layout and
signs it off in two speed grades: 250 Mvector/s with vclk at 125 MHz and
300 Mvector/s with vclk at 150 MHz.

![layout of pgen_top](doc/layout_top.png)

The picture shows the routed top of release 2.0 at commit `6d5b899`
without its power grid and upper metal: the four partitions, the six
SRAMs, the keep-out, the north strip's cells with their Metal2 wiring, and
the south buffer strip. Release 2.0 keeps release 1.1's outline, pins and
macro places.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |
| 2.0 | `6d5b899` | a new base that holds release 1.1's function in its RTL, and the 300 Mvector/s grade beside the 250 Mvector/s one on the same layout (run 24) |

Release 1.0 and release 1.1 stay buildable from their commits: `git
checkout 2df499b` or `git checkout 573c65a` in a fresh clone, then `make
signoff THREADS=8` and `make release`, as runs 14 and 19 did. Release
1.1's ECO and fix stages (`make eco-final`, `make fix-final`) live at its
commit. On main they are retired: the changes that they carried are part of
the RTL from release 2.0 on, and their scripts were bound to release 1.1's
patches and databases. A later metal ECO on release 2.0 starts from those
scripts and the spare cells, which stay in the base of both levels.

## Targets and results

Release 2.0 is signed off. One `make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record` from a clean clone of commit `6d5b899` (run 24 in
[runs/README.rst](runs/README.rst)) built both levels once and gave
SIGNOFF PASS at all four configurations on that one layout, with the
project's own checks passing, and wrote the hand-off views. `make release`
in the same build then gave SIGNOFF PASS at the release bars on all four.
Every figure below comes from run 24 unless it names another run.

| configuration | grade | sign-off | release bars |
|---|---|---|---|
| `pgen_part` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30) |
| `pgen_top` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (31) |
| `pgen_part_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30) |
| `pgen_top_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (30 checks, with the kit's extra DRC rules) | **SIGNOFF PASS** (31) |

| target | specification | 250 Mvector/s (8 ns) | 300 Mvector/s (6.666 ns) | from |
|---|---|---|---|---|
| vclk setup, slow corner, max RC | slack >= 0 | partition +1.024 ns, top +1.503 ns | partition +0.546 ns, top +0.169 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | partition +0.082 ns, top +0.064 ns | partition +0.082 ns, top +0.064 ns | sign-off slack |
| flat timing across both levels, setup / hold | slack >= 0 | +1.372 / +0.059 ns | +0.038 / +0.059 ns | `make flat-timing`, `make flat-timing-300` (the flow's extraction and the kit's Liberty release) |
| throughput | 250 / 300 Mvector/s | 250 | 300 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 | 6 | bench |
| next-address loop | two cycles | two cycles, met | two cycles, met | sign-off slack |
| early SRAM clocks, slow corner | fail log 0.75 to 1.25 ns, instruction SRAMs 0.73 to 0.75 ns | fail log 1.05 ns, instruction SRAMs 0.67 to 0.70 ns | same layout | `make early-clocks` |
| `A_BIST_EN` arrival | 4.71 / 4.19 / 5.44 ns at the instruction, fail log and vector SRAMs | at most 3.90 ns (fail log, slow corner, bound 4.19 ns) | same layout | `make bist-enable` |
| power, typical corner, workload | | partition 12.2 mW, top with its four partitions 66.0 mW | partition 14.1 mW, top 76.3 mW | sign-off power |
| static IR drop at that power | 1.5% per level | partition 0.057%, top 0.077% | partition 0.068%, top 0.091% | sign-off ir (ideal feeds) |
| cells after synthesis | | partition 19,034, top 11,956 | same | sign-off size |
| die area | at most 1.23 / 6.5 mm2 | 880 x 1,392.3 um and 3,600 x 1,798 um, as release 1.1 | same | floorplan, sign-off goals |
| starting utilization | 62% | partition 62.5%, top region 63.2% (outline frozen) | same | floorplan check |
| global route overflow | none before detailed routing | partition none, top 1 track on 2 gcell edges (`signoff/pending`) | same | flow's global route |
| coverage | 90% lines and branches | partition 98.9% / 98.3%, top 99.1% / 98.6% | same | sign-off coverage |
| mutants | 85% and 70% caught | partition 86.7% / 85%, top 96.7% / 100% | same | sign-off mutants |
| DRC, LVS | no marker | pass at both levels (main rules) | pass at both levels, the top with the kit's extra rules | sign-off drc, lvs |

## Status

The RTL of the 300 Mvector/s grade is frozen at commit `15a64e4`. Placed
timing at the slow corner at 6.666 ns, with scan flops, clock gates,
derates and uncertainty in, was +0.579 ns in the partition and -0.26 ns at
the top (3.9% of the period) once the fail log's SRAM read is set apart:
with ideal clocks that read misses by 0.68 ns, and the early clock that the
tree builds for it is part of the design (specification, section 11).

Closed in release 2.0: the new base, with every bench run passing at 8 ns
and at 6.666 ns; the grade's section of the specification with its SRAM
budgets from the kit's Liberty; the grade's review findings with their
runs; the flow's parasitics set to sign-off's extraction and measured
against it (run 21); the grade's RTL changes, each from a path of run 20;
the early clocks of the fail log and instruction SRAMs, built by the clock
tree and reported at each corner (`make early-clocks`); the `A_BIST_EN`
bounds, held by `make bist-enable`; scan chains that end at flops beside
their pins; constraints that take the vclk period from each configuration
and derive every period bound from it; the partition's budgets derived
again for 6.666 ns, with the `scan_in` pins' hold repaired at the top
(run 23); the partition's global route without overflow; whole sign-off
and the release bars at both grades, the top's DRC with the kit's extra
rules; flat timing, scan shift and the hand-off views on the final layout.

Open:

- The top's global route leaves 1 track of overflow on 2 gcell edges
  before detailed routing, which closes it with no violation: one in the
  channel between partition 1 and the instruction SRAMs beside the
  TopMetal1 strap column at x = 1,223 um, one between the instruction
  SRAMs. Release 1.1 left 14 tracks. Listed in `signoff/pending` with the
  attempts that brought it down.
- The starting utilization is 62.5% in the partition and 63.2% in the
  top's region, above the specification's 62%, because the grade's
  registers grew the area and the outline of release 1.1 is kept.
- The instruction SRAMs lead their registers by 0.67 to 0.70 ns at the slow
  corner and 0.29 to 0.31 ns at the fast corner. The specification, section
  11.6 asks 0.73 to 0.75 ns slow and at least 0.39 ns fast; a lead taken
  from the tree's branches shrinks to about 0.44 of its slow value at the
  fast corner, so both cannot hold, and the direct address paths keep up
  to 0.10 ns of hold repair at the fast corner.
- The partition's mutant score, 26 of 30 and 17 of 20, meets the bars but
  is below release 1.1's 27 of 30 and 18 of 20; the locked bench cannot
  catch the new survivors (verification document, section 3).
- The flow reads a newer release of the standard cells' Liberty than
  sign-off, about 3% slower on the top's worst paths: at 6.666 ns the
  flow's final setup is +0.023 ns where sign-off's is +0.169 ns (runs 21,
  23 and 24).
  Flat timing reads the flow's release too, so it is the stricter of the
  two readings.
- In `test_mode`, a write answered with ERROR after a short vclk reset may
  have taken effect (specification, section 7.2).
- The kit's density rules were not run: neither level carries metal fill,
  which is left to chip integration.

## Building and testing

CI runs `make ci`, which is the project's test command. It runs the model's
tests, the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and the bench again at 6.666 ns, the flow at full
size through detailed routing at both levels with the routed layouts held
to their checks in all four configurations, the early constraint checks on
the placed designs, the floorplan and scan target check and its bad input,
the `A_BIST_EN` bound check, and the equivalence check of the last netlist
against the RTL. In a clean clone of commit `b60372a` with an empty HOME on this machine, `.ci/run` passed in 19 minutes; the commits after it change only the README.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of `pgen_part`, `pgen_top`, `pgen_part_300` and
`pgen_top_300` (the two grades' chains side by side, each top after its
partition), then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode at 8 ns and at 6.666 ns, the floorplan and scan
targets, the `A_BIST_EN` bounds, equivalence of both levels, and each own
check on its bad input), and writes the hand-off views (`make handoff`).
It runs outside CI. `make release` then runs the release bars on all four
configurations in the same build. In run 24 `make signoff` took 41 minutes with 8 threads and `SIGNOFF_JOBS=4`, of which the top's DRC with the extra rules took 17.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3 with pytest.
The synthesis, layout, simulation and equivalence tools and the steps each
one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification, floorplan and size, and the 300 Mvector/s grade |
| [doc/interface.rst](doc/interface.rst) | ports, registers and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants and open findings |
| [doc/integration.rst](doc/integration.rst) | hand-off views, power, budgets and notes for chip integration |
| [runs/README.rst](runs/README.rst) | run table and run records |
