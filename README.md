# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel at 125 MHz (250 Mvector/s). A 16-channel
partition, `pgen_part`, is hardened once and placed four times along the
south edge; the top, `pgen_top`, holds the microcoded sequencer, the fail
log, the AHB-Lite slave and the BIST of its own SRAMs. Release 1.0 adds the
per-channel expect inversion and mask as an ECO on the signed-off databases.

![layout of pgen_top](doc/layout_top.png)

## Targets and results

Release 1.0 is signed off. The figures come from one uninterrupted `make
signoff` in a clean clone of commit `0294523` (run 14 in
[runs/README.rst](runs/README.rst)): both levels built from RTL to GDS, the
ECO applied to their routed databases, the whole sign-off of the four
configurations, the project's own checks and the hand-off views, followed
by `make release` in the same build.

| configuration | verdict |
|---|---|
| `pgen_part` | **SIGNOFF PASS** (30 checks) |
| `pgen_top` | **SIGNOFF PASS** (31 checks, with the partition's run linked) |
| `pgen_part_eco` | **SIGNOFF PASS** (31 checks, `frozen` against the signed-off DEF), and at `--release` |
| `pgen_top_eco` | **SIGNOFF PASS** (32 checks), and at `--release` |

The project's own checks passed on both variants, and no pending row is
left (`signoff/pending` does not exist). Run 13 made the same run at
`2784529`, before the bench change of the mbist run, with the same layout
figures.

| target | specification | pgen_part | pgen_top | from |
|---|---|---|---|---|
| vclk setup, slow corner, max RC | 8 ns, slack >= 0 | +0.900 ns (ECO +0.202) | +0.338 ns (ECO +0.201) | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.133 ns (ECO +0.127) | +0.051 ns (ECO +0.059) | sign-off slack |
| flat timing across both levels | slack >= 0 | setup +0.324, hold +0.055 ns (ECO +0.307, +0.069) | | `make flat-timing` |
| throughput | 250 Mvector/s | 250 | 250 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 (ECO 6) | 6 (ECO 6) | bench, `+test=match`, `+test=eco_return` |
| compare stage slack for the ECO | at least 1.5 ns | +2.64 ns after the ECO (flow's extraction) | | layout tool's timing, run 12 |
| cells after synthesis | about 19,000 / 11,600 measured | 18,969 (ECO 18,812) | 11,795 (ECO 11,675) | sign-off size |
| flops | plan 3,600 / 4,100 | 3,740 (ECO 3,772) | 3,435 | sign-off |
| die area | at most 1.23 / 6.5 mm2 | 880 x 1,392.3 um, 1.225 mm2 | 3,600 x 1,798 um, 6.473 mm2, 2.0 : 1 | sign-off goals |
| starting utilization | 62% | 61.9% (63.8% placed) | 61.8% of the top region (63.7% placed) | floorplan check |
| channels between partitions | at most 40 um | | 20 um | floorplan check |
| keep-out | 300 x 200 um, off center | | x = 1,400 to 1,700 um, empty | floorplan check |
| scan chains | at most 700 flops | 8 of 467 to 468 (ECO chain 4: 499) | 40 chains through both levels | scan shift simulation |
| static IR drop | 1.5% per level | 0.025% | 0.066% | sign-off ir (ideal feeds) |
| DRC, LVS | no marker | pass | pass | sign-off drc, lvs |
| coverage | 90% lines and branches | 99.0% / 98.1% | 98.7% / 98.0% | sign-off coverage |
| mutants | 85% and 70% caught | 90% / 90% | 97% / 100% | sign-off mutants |
| port buffers | every die port | pass | pass, 896 in the south strip | sign-off electrical |

## Status

The RTL is frozen at commit `9407646`. The ECO adds the per-channel
`INVERT` and `MASK` registers (specification, section 5.7) as patches in
`eco/`, applied to the signed-off routed databases of both levels.

Closed: every level and the ECO at full size to GDS with SIGNOFF PASS in
one uninterrupted `make signoff` from a clean checkout, and the release
bars on the ECO's configurations; the top's region at the 62% start with
the fail log SRAMs side by side and the keep-out at x = 1,400 to 1,700 um;
a top buffer at every die port, with the south strip on its own supply
pair; the partition's budgets re-derived for the new top; the hand-off
views of both variants (`make handoff`); the specification's floorplan and
size section, the integration notes, the verification document and the
labelled floorplan pictures in `doc/`.

Open:

- Thin hold margins at the top: +0.051 ns at sign-off and +0.055 ns flat.
- Global routing of the top leaves 30 to 50 tracks of overflow, which
  detailed routing closes with no violation.
- In `test_mode`, a `vrst_n` pulse shorter than one hclk period during an
  AHB access can leave the bridge stalled until the next reset. It lies
  outside the specified modes and was found by a probe run of the bench
  (verification document, section 4); the frozen RTL does not guard
  against it.
- Six mutants survive the bench (five at the partition, one at the top).
  The verification document, section 3 gives for each why no stimulus at
  the ports can show it.
- The compare stage's slack after the ECO (+2.64 ns) is the layout tool's
  figure from nominal extraction, not a sign-off figure.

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
checks at both levels, the flow at full size through detailed routing at
both levels with the routed layouts held to their checks, the early
constraint checks on the placed designs, the floorplan and scan target check
and its bad input, and the equivalence check of the last netlist against the
RTL. It took 24 minutes in a clean clone of commit `ad75afd` with an empty
HOME on this machine.

`make signoff` rebuilds every level from a clean checkout to GDS, applies
the ECO to the routed databases (`make eco-final`), runs the whole sign-off
of `pgen_part`, `pgen_top`, `pgen_part_eco` and `pgen_top_eco`, then the
project's own checks (scan shift through every chain, the four-state check
after reset, flat timing across both levels at both corners in every mode,
the floorplan and scan targets, equivalence of both levels and of the ECO),
and writes the hand-off views (`make handoff`). It runs outside CI and took
62 minutes in run 13 and 67 in run 14 with 8 threads, with the frozen and
the ECO chains side by side. `make release` then runs the release bars on both ECO
configurations in the same build.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3 with pytest.
The synthesis, layout, simulation and equivalence tools and the steps each
one runs are listed in [tools/README.rst](tools/README.rst).

## ECO

The change lives in `eco/`: the RTL patch, the bench patch and the make
steps that apply them to a copy of the frozen sources (`make eco-src`),
synthesize the patched RTL (`make eco-synth`), run every bench run on it
(`make eco-bench`) and apply it to the signed-off routed databases
(`make eco-final`, `flow/eco.tcl`). The frozen RTL and scripts are
unchanged, so `make final` still rebuilds the frozen database. The
configurations `signoff/pgen_part_eco.toml` and `signoff/pgen_top_eco.toml`
hold the same locked limits, a `[frozen]` table against the signed-off DEF
(ports, pins, pin order, outline) and the ECO's own goals.

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification, floorplan and size |
| [doc/interface.rst](doc/interface.rst) | ports, registers and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [doc/verification.rst](doc/verification.rst) | bench runs, surviving mutants and open findings |
| [doc/integration.rst](doc/integration.rst) | hand-off views, power, budgets and notes for chip integration |
| [runs/README.rst](runs/README.rst) | run table and run records |
