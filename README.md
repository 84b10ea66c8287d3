# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel at 125 MHz (250 Mvector/s). A 16-channel
partition, `pgen_part`, is hardened once and placed four times along the
south edge; the top, `pgen_top`, holds the microcoded sequencer, the fail
log, the AHB-Lite slave and the BIST of its own SRAMs. Release 1.0 added the
per-channel expect inversion and mask as an ECO on the signed-off databases.
Release 1.1 puts spare cells into the base of both levels, applies that ECO
on the new base, and fixes a bridge stall in metal alone with those spares.

![layout of pgen_top](doc/layout_top.png)

The picture shows the routed top of run 19 without its power grid and
upper metal: the four partitions, the six SRAMs, the keep-out, the north
strip's cells with their Metal2 wiring, and the south buffer strip.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |

Release 1.0 stays buildable from its commit: `git checkout 2df499b` in a
fresh clone, then `make signoff THREADS=8` and `make release`, as run 14
did.

## Targets and results

Release 1.1 is signed off. The figures come from one uninterrupted `make
signoff` in a clean clone of commit `573c65a` (run 19 in
[runs/README.rst](runs/README.rst)): both levels built from RTL to GDS with
their spare cells, the 1.0 ECO applied to their routed databases, the fix
applied in metal to the top's ECO database, the whole sign-off of the five
configurations, the project's own checks and the hand-off views, followed
by `make release` on what ships in the same build.

| configuration | what it is | verdict |
|---|---|---|
| `pgen_part` | partition base with spares | **SIGNOFF PASS** (30 checks) |
| `pgen_top` | top base with spares | **SIGNOFF PASS** (31 checks, with the partition's run linked) |
| `pgen_part_eco` | partition with the ECO, ships | **SIGNOFF PASS** (31 checks), and at `--release` |
| `pgen_top_eco` | top with the ECO | **SIGNOFF PASS** (32 checks) |
| `pgen_top_fix` | top with the ECO and the metal-only fix, ships | **SIGNOFF PASS** (32 checks, `frozen` keeping the base layers and Metal5 up), and at `--release` |

The project's own checks passed on all three variants. One row stands in
`signoff/pending`, under a key of the project's own: the top's global
route leaves 14 tracks of overflow before detailed routing, which closes
it with no violation (run 15).

| target | specification | pgen_part | pgen_top | from |
|---|---|---|---|---|
| vclk setup, slow corner, max RC | 8 ns, slack >= 0 | +0.771 ns (ECO +0.258) | +0.235 ns (ECO +0.350, fix +0.350) | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.103 ns (ECO +0.144) | +0.050 ns (ECO +0.028, fix +0.028) | sign-off slack |
| flat timing across both levels | slack >= 0 | setup +0.395, hold +0.073 ns (ECO +0.560, +0.064; fix +0.560, +0.065) | | `make flat-timing` |
| throughput | 250 Mvector/s | 250 | 250 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 (ECO 6) | 6 (ECO 6, fix 6) | bench, sign-off goal of the fix |
| compare stage slack for the ECO | at least 1.5 ns | +1.733 ns, ECO partition (run 19; run 14: +2.171) | | sign-off endpoint list, slow corner, max RC |
| bridge after a vclk reset of any width | no stall, ERROR or normal completion | | fix: 0 stalls in 6 runs (1.0: 72 stalls) | bench, `+test=fix_*` |
| spare cells | 1% to 2% of the cells | 420 cells, 21 clusters (1.6%) | 300 cells, 15 clusters (1.7%) | placement log |
| metal-only fix | no cell added, removed, moved or resized | | 0, 0, 0, 0; 31 nets rerouted on Metal1 to Metal4 | sign-off frozen |
| cells after synthesis | about 19,000 / 11,600 measured | 18,969 (ECO 18,812) | 11,795 (ECO 11,675, fix 11,606) | sign-off size |
| die area | at most 1.23 / 6.5 mm2 | 880 x 1,392.3 um, 1.225 mm2 | 3,600 x 1,798 um, 6.473 mm2, 2.0 : 1 | sign-off goals |
| starting utilization | 62% | 61.9% (64.1% placed with spares) | 61.8% of the top region (63.9% placed with spares) | floorplan check |
| channels between partitions | at most 40 um | | 20 um | floorplan check |
| keep-out | 300 x 200 um, off center | | x = 1,400 to 1,700 um, empty | floorplan check |
| scan chains | at most 700 flops | 8 of 467 to 468 | 40 chains through both levels; spare flops tied off | scan shift simulation |
| static IR drop | 1.5% per level | 0.032% | 0.066% | sign-off ir (ideal feeds) |
| DRC, LVS | no marker | pass | pass | sign-off drc, lvs |
| coverage | 90% lines and branches | 99.0% / 98.1% | 98.7% / 98.0% (fix 99.1% / 98.5%) | sign-off coverage |
| mutants | 85% and 70% caught | 90% / 90% | 97% / 100% (fix 97% / 100%) | sign-off mutants |

Against release 1.0 (run 14), setup at the partition is 0.13 ns and at the
top 0.10 ns lower, and hold at the partition 0.03 ns and at the top's ECO
0.03 ns lower. The spares moved the placement, and the builds of run 15
spread by more than 0.5 ns in setup from changes of a few hundred cells,
so these differences lie inside that spread; they are losses all the same.

## Status

The RTL is frozen at commit `9407646`. The 1.0 ECO adds the per-channel
`INVERT` and `MASK` registers (specification, section 5.7), and the 1.1
fix lets the bridge refuse a request left over a vclk reset
(specification, section 7.2), each as patches in `eco/` applied to copies
of the frozen sources.

Closed: spare cell clusters in the base of both levels, placed by
`flow/spares.tcl` after global placement on a regular grid and beside the
units most likely to change (specification, section 10.6); the 1.0 ECO on
the new base; the metal-only fix with ten to twelve spare gates, routed
with every other wire held, in its own configuration whose `[frozen]`
table keeps ports, pins, pin order, outline, placement and base layers
and holds Metal5, TopMetal1, TopMetal2 and their vias; the bench runs of
the fix, which catch the stall on release 1.0's design; every level, the
ECO and the fix to GDS with SIGNOFF PASS in one uninterrupted `make
signoff` from a clean checkout, and the release bars on what ships; the
compare stage's slack from the sign-off timing; the hand-off of each
level's one extraction under its own name.

Open:

- The top's global route leaves 14 tracks of overflow on 19 gcell edges
  before detailed routing, under the instruction cluster and at the
  x = 1,670 um strap (`signoff/pending`, run 15). Three attempts brought
  it down from 31 tracks; detailed routing closes it with no violation.
- Thin hold margins at the top: +0.050 ns at sign-off (+0.028 ns with the
  ECO and the fix). The flow's own reports, on the router's extraction,
  read -0.001 and -0.021 ns there, where sign-off reads the minimum RC of
  its own extraction.
- In `test_mode`, a write answered with ERROR after a short vclk reset may
  have taken effect (specification, section 7.2). The bench found no such
  case in the functional mode, which is not proved free of it.
- One mutant survives the top's bench, at every configuration, and five
  the partition's; the verification document, section 3 gives for each
  why no stimulus at the ports can show it.

The top's DRC runs the kit's main rules only (`[decks] extra_rules =
false`), because the extra rules run on one core and take over an hour on
this die; the partition runs both, and a release runs the main rules at
both levels. Neither level carries metal fill, so the kit's density rules
are not run; fill and density are left to the chip's assembly. Static IR
drop is computed with ideal feeds on each level's top straps, so it is an
estimate.

## Building and testing

CI runs `make ci`, which is the project's test command. It runs the model's
tests, the sign-off command's lock, design, bench, coverage and mutant
checks at both levels, every bench run on the fix's patched sources, the
flow at full size through detailed routing at both levels with the routed
layouts held to their checks, the early constraint checks on the placed
designs, the floorplan and scan target check and its bad input, and the
equivalence check of the last netlist against the RTL. It took 15
minutes in a clean clone of commit `573c65a` with an empty HOME on this
machine.

`make signoff` rebuilds every level from a clean checkout to GDS, applies
the ECO to the routed databases (`make eco-final`) and the fix to the
top's ECO database (`make fix-final`), runs the whole sign-off of
`pgen_part`, `pgen_top`, `pgen_part_eco`, `pgen_top_eco` and
`pgen_top_fix`, then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode, the floorplan and scan targets, equivalence of
both levels, of the ECO and of the fix, and the fix's RTL against the ECO's
netlist as a bad input), and writes the hand-off views of the three
variants (`make handoff`). It runs outside CI and took 35
minutes in run 19 with 8 threads and `SIGNOFF_JOBS=5`, with the three top
chains side by side. `make release` then runs the release bars on
`pgen_part_eco` and `pgen_top_fix` in the same build.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3 with pytest.
The synthesis, layout, simulation and equivalence tools and the steps each
one runs are listed in [tools/README.rst](tools/README.rst).

## ECO and fix

The changes live in `eco/`: the ECO's RTL and bench patches, the fix's RTL
and bench patches (`fix.patch`, `fix_tb.patch`), the fix's map onto spare
cells (`fix.map`), and the make steps that apply the patches to copies of
the frozen sources (`make eco-src`, `make fix-src`), synthesize them
(`make eco-synth`, `make fix-synth`), run every bench run on them (`make
eco-bench`, `make fix-bench`), and apply them to the routed databases
(`make eco-final` with `flow/eco.tcl`; `make fix-final` with
`flow/fix.tcl`, `flow/fix_route.tcl` and `flow/fix_splice.py`). The frozen
RTL and the 1.0 patches are unchanged. The configurations
`signoff/pgen_part_eco.toml`, `signoff/pgen_top_eco.toml` and
`signoff/pgen_top_fix.toml` hold the same locked limits, a `[frozen]`
table against their start and their own goals.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification, floorplan and size |
| [doc/interface.rst](doc/interface.rst) | ports, registers and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants and open findings |
| [doc/integration.rst](doc/integration.rst) | hand-off views, power, budgets and notes for chip integration |
| [runs/README.rst](runs/README.rst) | run table and run records |
