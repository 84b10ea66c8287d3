# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel. A 16-channel partition, `pgen_part`, is
hardened once and placed four times along the south edge; the top,
`pgen_top`, holds the microcoded sequencer, the fail log, the AHB-Lite
slave and the BIST of its own SRAMs. Release 2.2 builds one layout and
signs it off in two speed grades: 250 Mvector/s with vclk at 125 MHz and
300 Mvector/s with vclk at 150 MHz.

![layout of pgen_top](doc/layout_top.png)

The picture shows the routed top of release 2.2 at commit `e18df37` (run
29) without its power grid and upper metal: the four partitions, the six
SRAMs, the keep-out, the north strip's cells with their Metal2 wiring, and
the south buffer strip. It was drawn by `make doc-pictures` from run 29's
build.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |
| 2.0 | `6d5b899` | a new base that holds release 1.1's function in its RTL, and the 300 Mvector/s grade beside the 250 Mvector/s one on the same layout (run 24) |
| 2.1 | `44369a4` | release 2.0's RTL at the 62% start: synthesis area recovery, both outlines derived again, the floorplan check holding the start, and closure of both grades on the new layout (run 26) |
| 2.2 (open) | `e18df37` | power measured over the workload window, registers that hold behind clock gates at both levels, the early clock trim on the routed top and a hold ECO on the routed databases of both levels (run 29; flat timing and two early clock windows miss, section Status) |

Releases 1.0, 1.1, 2.0 and 2.1 stay buildable from their commits: `git
checkout 2df499b`, `573c65a`, `6d5b899` or `44369a4` in a fresh clone, then
`make signoff THREADS=8` and `make release`, as runs 14, 19, 24 and 26
did. Release 1.1's ECO and fix stages (`make eco-final`, `make fix-final`)
live at its commit.

## Targets and results

Release 2.2 is built from commit `e18df37` (run 29 in
[runs/README.rst](runs/README.rst)): one `make signoff` from a clean clone,
then `make release` in the same build. The partitions of both grades and
the tops of both grades give SIGNOFF PASS on one layout. Every figure below
comes from run 29 unless it names another run. Power is measured by
sign-off over the bench's workload window, while vectors stream. Run 27
measured release 2.1's layout the same way, and run 26 gives its whole-run
figures.

| configuration | grade | sign-off |
|---|---|---|
| `pgen_part` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (29 checks) |
| `pgen_top` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (30 checks) |
| `pgen_part_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (29 checks) |
| `pgen_top_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (30 checks, with the kit's extra DRC rules) |

| target | specification | 250 Mvector/s (8 ns) | 300 Mvector/s (6.666 ns) | from |
|---|---|---|---|---|
| power over the window | target 25.22 / 121.18 mW and 30.27 / 145.32 mW (specification, section 12.3) | partition 25.01 mW, top with its four partitions 119.24 mW | partition 30.02 mW, top 143.04 mW | sign-off power |
| power over the window, release 2.1 | | partition 25.90 mW, top 129.92 mW (run 27) | partition 31.08 mW, top 155.71 mW (run 27) | sign-off power |
| power over the whole run, release 2.1 | | partition 12.47 mW, top 66.84 mW (run 26) | partition 14.40 mW, top 77.36 mW (run 26) | sign-off power |
| static IR drop at the window's power | 1.5% per level | partition 0.081%, top 0.126% | partition 0.098%, top 0.151% | sign-off ir (ideal feeds) |
| starting utilization | 61.0% to 62.0%, the fewest whole rows | partition 61.96%, top region 61.90% | same layout | `make check-floorplan` |
| die area | at most 1.24 / 6.6 mm2 | partition 880 x 1,401.1 um (1.233 mm2), die 3,600 x 1,813.1 um (6.527 mm2) | same | floorplan, sign-off goals |
| vclk setup, slow corner | slack >= 0, and at least release 2.1's | partition +0.709 ns, top +1.516 ns (2.1: +0.573, +1.485) | partition +0.589 ns, top +0.182 ns (2.1: +0.539, +0.151) | sign-off slack |
| hold | slack >= 0, and at least release 2.1's | partition +0.144 ns, top +0.052 ns (2.1: +0.126, +0.058) | same | sign-off slack |
| early SRAM clocks, slow corner | fail log 0.75 to 1.25 ns, instruction SRAMs 0.73 to 0.75 ns | fail log 1.263 and 1.059 ns, instruction SRAMs 0.810, 0.742, 0.742 and 0.742 ns | same layout | `make early-clocks` |
| `A_BIST_EN` arrival | within its bounds | 30 pins within | same | `make bist-enable` |
| flat timing of both levels | slack >= 0 in every mode at both corners | setup +1.267 ns, hold -0.049 ns | setup -0.067 ns, hold -0.049 ns | `make flat-timing`, `make flat-timing-300` |
| throughput, fail return | 250 / 300 Mvector/s, 6 cycles | 250, 6 | 300, 6 | bench |
| equivalence | proved | both levels | same | `make equiv` |
| mutants | 26 of 30 and 14 of 20 | partition 26 / 17, top 29 / 20 | same | sign-off mutants |
| cells after synthesis | | partition 18,852, top 11,313 | same | sign-off size |
| global route overflow | none before detailed routing | partition 1 track on 1 edge, top 8 on 7 (`signoff/pending`) | same | flow's global route |

## Status

Closed in release 2.2: the limits' power window copied in from the
specification's limits, and release 2.1 measured again over it at all four
configurations (run 27); the power table by unit, cell class, register
group and clock tree with its bad input (`make power-table`,
`make power-table-bad`); the power target set from that table before any
RTL change (specification, section 12.3) and met at both levels and both
grades; 24 new clock gates at the top and 5 in each partition
(specification, section 12.4), with the partition's mutants run before its
gates were taken; one uninterrupted `make signoff` from a clean clone with
SIGNOFF PASS at all four configurations on one layout (run 29); setup at
least release 2.1's at all four and the partition's hold above it; the
partition's scan shift, the four-state check and every own check's bad
input on release 2.2's layout; the hand-off views of both grades; the
design review's findings 34 to 40; `make release` with SIGNOFF PASS at
all four configurations (run 29).

Open:

- Flat timing fails at both periods on port paths (run 29, section 4):
  hold -0.049 ns at `scan_out[25]` at the fast corner, and at 6.666 ns
  setup -0.067 ns from `scan_in[9]` into partition 1. Flat timing reads
  the port budgets from the mean clock arrival over all registers, 0.12
  to 0.25 ns later than the top's own registers that sign-off averages,
  and the hold ECO's `sg13g2_buf_1` took 0.31 ns at the slow corner on
  `scan_in[9]` against the 0.15 ns its setup guard counted. Sign-off
  passes both paths. Listed in `signoff/pending` with the three attempts.
- Two early clocks miss their windows at the slow corner: the fail log's
  info SRAM leads by 1.263 ns (window to 1.25 ns), since the tree moves an
  early buffer only while its lead is short, and `u_seq.u_iram_e0` by
  0.810 ns (window 0.73 to 0.75 ns), since the router laid 29.3 of the
  350 um detour asked and the early buffer's input net is shared. Both
  were inside in run 28. Listed in `signoff/pending`.
- The top's hold, +0.052 ns, is below release 2.1's +0.058 ns, on
  `cmp_low[3]` into partition 0 through the south buffer strip, whose
  nets the repair and the hold ECO leave as they are.
- The slot-address ring saved 1,993 uW against 2,365 uW predicted, since
  the slot pair still switches all 400 D pins in every cycle (run 28).
- Global route overflow at both levels, closed by detailed routing, in
  `signoff/pending` with the attempts made.
- The partition's mutant score, 26 of 30 and 17 of 20, sits at its bar,
  and partition mutant 0 shows a bench weakness (verification document,
  section 3).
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
the placed designs, the area table, the floorplan and scan target check
and its bad inputs, the `A_BIST_EN` bound check, and the equivalence check
of the last netlist against the RTL. In a clean clone of commit `69c92a1`
with an empty HOME on this machine, `.ci/run` passed in 26 minutes
(1,533 s); the commits after it change only documents and the rows of `signoff/pending`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of `pgen_part`, `pgen_top`, `pgen_part_300` and
`pgen_top_300` (the two grades' chains side by side, each top after its
partition), then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode at 8 ns and at 6.666 ns, the area table, the
floorplan and scan targets, the `A_BIST_EN` bounds, equivalence of both
levels, and each own check on its bad input), and writes the hand-off
views (`make handoff`). It runs outside CI. `make release` then runs the
release bars on all four configurations in the same build. In run 29
`make signoff` took 50 minutes with 8 threads and `SIGNOFF_JOBS=4`, of which
the top's DRC with the extra rules took 18, and `make release` 31. When an
own check fails, `make signoff` stops before the hand-off views, which then
come from `make handoff`, as in run 29.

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
