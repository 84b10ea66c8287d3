# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel. A 16-channel partition, `pgen_part`, is
hardened once and placed four times along the south edge; the top,
`pgen_top`, holds the microcoded sequencer, the fail log, the AHB-Lite
slave and the BIST of its own SRAMs. Release 2.4 builds one layout and
signs it off in two speed grades: 250 Mvector/s with vclk at 125 MHz and
300 Mvector/s with vclk at 150 MHz.

![layout of pgen_top](doc/layout_top.png)

The picture shows the routed top of release 2.4 at commit `69784d3` (run
32) without its power grid and upper metal: the four partitions, the six
SRAMs, the keep-out, the north strip's cells with their Metal2 wiring, and
the south buffer strip. It was drawn by `make doc-pictures` from run 32's
build.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |
| 2.0 | `6d5b899` | a new base that holds release 1.1's function in its RTL, and the 300 Mvector/s grade beside the 250 Mvector/s one on the same layout (run 24) |
| 2.1 | `44369a4` | release 2.0's RTL at the 62% start: synthesis area recovery, both outlines derived again, the floorplan check holding the start, and closure of both grades on the new layout (run 26) |
| 2.2 (open) | `e18df37` | power measured over the workload window, registers that hold behind clock gates at both levels, the early clock trim on the routed top and a hold ECO on the routed databases of both levels (run 29; flat timing and two early clock windows miss) |
| 2.3 | `cd67c89` | release 2.2's six functional faults mended in the RTL: the match-wait behind a backlog, the bridge after a short vclk reset, the fail log and the vector banks at MBIST entry, a change of the expect delay, and SRAM writes formed by a reset; a new layout of both levels (run 30), and the top again with its partitions' clocks balanced to its own, which closes flat timing (run 31) |
| 2.4 | `69784d3` | a vector access that meets the rise of `mbist_en` served before the BIST takes the banks, in the partition's RTL; a new layout of both levels with the flow's fixes for flat timing, slew, clock fanout and early clocks (run 32; section Status gives what stays open) |

Releases 1.0 to 2.3 stay buildable from their commits:
`git checkout 2df499b`, `573c65a`, `6d5b899`, `44369a4`, `e18df37` or
`cd67c89` in a fresh clone, then `make signoff THREADS=8` and `make
release`, as runs 14, 19, 24, 26, 29 and 31 did. Release 1.1's ECO and fix stages (`make eco-final`, `make fix-final`)
live at its commit.

## Targets and results

Release 2.4 is built from commit `69784d3` (run 32 in
[runs/README.rst](runs/README.rst)): one `make signoff` from a clean clone,
then `make -k release` in the same build. The partitions of both grades and
the tops of both grades give SIGNOFF PASS on one layout. Every figure below
comes from run 32 unless it names another run. Power is measured by
sign-off over the bench's workload window, while vectors stream.

| configuration | grade | sign-off |
|---|---|---|
| `pgen_part` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (29 checks) |
| `pgen_top` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (30 checks) |
| `pgen_part_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (29 checks) |
| `pgen_top_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (30 checks, with the kit's extra DRC rules) |

| target | specification | 250 Mvector/s (8 ns) | 300 Mvector/s (6.666 ns) | from |
|---|---|---|---|---|
| power over the window | release 2.2's target 25.22 / 121.18 mW and 30.27 / 145.32 mW (specification, section 12.3) | partition 25.58 mW, top with its four partitions 121.57 mW | partition 30.70 mW, top 145.83 mW | sign-off power |
| power over the window, release 2.3 | | partition 25.39 mW, top 121.17 mW (run 31) | partition 30.47 mW, top 145.35 mW (run 31) | sign-off power |
| static IR drop at the window's power | 1.5% per level | partition 0.086%, top 0.109% | partition 0.103%, top 0.131% | sign-off ir (ideal feeds) |
| starting utilization | 61.0% to 62.0%, the fewest whole rows | partition 61.96%, top region 61.81% | same layout | `make check-floorplan` |
| die area | at most 1.24 / 6.6 mm2 | partition 880 x 1,397.3 um (1.230 mm2), die 3,600 x 1,816.9 um (6.541 mm2) | same | floorplan, sign-off goals |
| vclk setup, slow corner | slack >= 0 | partition +0.769 ns, top +1.502 ns (2.3: +0.881, +1.530) | partition +0.274 ns, top +0.168 ns (2.3: +0.639, +0.196) | sign-off slack |
| hold | slack >= 0 | partition +0.148 ns, top +0.074 ns (2.3: +0.140, +0.043) | same | sign-off slack |
| early SRAM clocks, slow corner | fail log 0.75 to 1.25 ns, instruction SRAMs 0.73 to 0.75 ns | fail log 1.147 and 1.176 ns, instruction SRAMs 0.742, 0.742, 0.737 and 0.736 ns | same layout | `make early-clocks` |
| `A_BIST_EN` arrival | within its bounds | 30 pins within | same | `make bist-enable` |
| SRAM write controls in a reset | only fall (specification, section 2.2) | 22 SRAMs at both levels | same | `make sram-inputs` |
| flat timing of both levels | slack >= 0 in every mode at both corners | setup +1.382 ns, hold +0.052 ns | setup +0.048 ns, hold +0.052 ns | `make flat-timing`, `make flat-timing-300` |
| vector access against MBIST entry | answered in its normal time, never carried out after the BIST (specification, section 8) | bench runs `mbist`, `mbist_access`, `part_load` pass | same | bench |
| throughput, fail return | 250 / 300 Mvector/s, 6 cycles | 250, 6 | 300, 6 | bench |
| equivalence | proved | both levels | same | `make equiv` |
| mutants | 26 of 30 and 14 of 20 | partition 27 / 17 (25 / 17 by the design's own runs), top 29 / 19 (27 / 19) | same | sign-off mutants |
| cells after synthesis | | partition 18,314, top 11,890 | same | sign-off size |
| global route overflow | none before detailed routing | partition none, top 4 tracks on 4 edges (`signoff/pending`) | same | flow's global route |

## Status

Closed in release 2.4: the fault of release 2.3 (design review, section
9). A vector memory access that meets the rise of `mbist_en` is now
answered in its normal time in every partition, refused with ERROR or
carried out before the BIST takes the banks, and none is carried out
after it. The bench runs `mbist` (its entry race), `mbist_access`,
`mbist_access_full` and `part_load` fail on release 2.3's RTL
(`mbist_access_full` was tried there at 8 ns only) and pass now at 8 and
6.666 ns. The specification (section 8) and the interface
(sections 2.1 and 5) state the outcome. Both levels were laid out again
with the flow's fixes of run 32 (section 2 of its record), and one `make
signoff` from a clean clone gave SIGNOFF PASS at all four configurations
with every project check passing, flat timing at both grades included.
The top's hold (+0.074 ns) is again above release 2.2's +0.052 ns. The
design is signed off at commit `69784d3`.

Open:

- `make -k release` on run 32's build: `pgen_top` and `pgen_top_300`
  SIGNOFF PASS (31 checks each); `pgen_part` and
  `pgen_part_300` FAIL on mutants alone, 25 of 30 by the design's own
  twelve runs, which a release counts alone and which are at their limit
  (the partition bench that catches two others counts only at sign-off).
- Window power is over release 2.2's targets in all four configurations
  (specification, section 12.3): the partition 25.58 and 30.70 mW against
  25.22 and 30.27 mW, the top 121.57 and 145.83 mW against 121.18 and
  145.32 mW (run 32, section 3).
- The top's setup at 6.666 ns, +0.168 ns, is below release 2.2's
  +0.182 ns and release 2.3's +0.196 ns.
- The top's global route leaves 4 tracks of overflow on 4 edges, closed
  by detailed routing, in `signoff/pending` with the attempts made.
- The bench shows a request at the partition four edges after its
  synchronizer's rise, the latest that the top can send, only at the
  partition alone, since the top's synchronizers resolve together in
  simulation. It does not show that such a write took effect before the
  march, and the top's sweep meets one hclk phase at 8 ns (verification
  document, section 2.1).
- The SRAM input check proves that no write enable rises in a reset, but
  not that a memory enable or an address cone holds while a write enable
  is high; those rest on arguments in run 30's record.
- The bridge's guard after a late refusal and its early ERROR count hclk
  cycles against the synchronizers' latency, with the vclk period no
  longer than the hclk period, which every mode meets; a probe outside the
  repository placed 162,462 pulses without a fault (run 30, section 2).
- MBIST with `mbist_en` pulsed for one cycle, or low for one or two cycles
  in mid-march, is outside the specification (the test pins are static in
  each mode). On release 2.3 it was seen to grant a held vector write next
  to an `A_BIST_EN` change and to end with `mbist_done` without a march.
  Release 2.4 was not probed again; its partitions start their engines
  only once their synchronized `mbist_en` has been high for three cycles.
- The kit's density rules were not run: neither level carries metal fill,
  which is left to chip integration.

## Building and testing

CI runs `make ci`, which is the project's test command. It runs the model's
tests, the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and the bench again at 6.666 ns, the flow at full
size through detailed routing at both levels with the routed layouts held
to their checks in all four configurations, the early constraint checks on
the placed designs, the area table, the floorplan and scan target check
and its bad inputs, the `A_BIST_EN` bound check, the SRAM write control
check, and the equivalence check of the last netlist against the RTL. In a
clean clone of commit `1a0f67e` with an empty HOME and no other
environment on this machine, `.ci/run` passed in 41 minutes (2,433 s),
while run 32's `make -k release` shared the machine. Commit `1a0f67e`
differs from the signed-off `69784d3` only in the Makefile's export of
`PDK_ROOT`, which the SRAM write-control check reads and which an earlier
trial with an empty environment had lacked; the commits after it change
only documents, the layout picture, runs/signoff.csv and the rows of
`signoff/pending`.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of `pgen_part`, `pgen_top`, `pgen_part_300` and
`pgen_top_300` (the two grades' chains side by side, each top after its
partition), then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode at 8 ns and at 6.666 ns, the area table, the
floorplan and scan targets, the `A_BIST_EN` bounds, the SRAM write
controls, equivalence of both levels, the power table, and each own check
on its bad input), and writes the hand-off views (`make handoff`). It runs
outside CI. `make release` then runs the release bars on all four
configurations in the same build. In run 32 `make signoff` took 74 minutes
with 8 threads and `SIGNOFF_JOBS=4`, with CI running beside it, and wrote
the hand-off views. When an own check fails, `make signoff` stops before
the hand-off views, which then come from `make handoff`.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD with its `sta`, KLayout, Verilator and Python 3
with pytest.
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
