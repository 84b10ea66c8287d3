# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel. A 16-channel partition, `pgen_part`, is
hardened once and placed four times along the south edge; the top,
`pgen_top`, holds the microcoded sequencer, the fail log, the AHB-Lite
slave and the BIST of its own SRAMs. Release 2.1 builds one layout and
signs it off in two speed grades: 250 Mvector/s with vclk at 125 MHz and
300 Mvector/s with vclk at 150 MHz.

![layout of pgen_top](doc/layout_top.png)

The picture shows the routed top of release 2.1 at commit `44369a4`
without its power grid and upper metal: the four partitions, the six
SRAMs, the keep-out, the north strip's cells with their Metal2 wiring, and
the south buffer strip. Release 2.1 keeps release 2.0's RTL, pins and pin
order, and derives both outlines again from the measured area at the
specification's 62% start.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |
| 2.0 | `6d5b899` | a new base that holds release 1.1's function in its RTL, and the 300 Mvector/s grade beside the 250 Mvector/s one on the same layout (run 24) |
| 2.1 | `44369a4` | release 2.0's RTL at the 62% start: synthesis area recovery, both outlines derived again, the floorplan check holding the start, and closure of both grades on the new layout (run 26) |

Releases 1.0, 1.1 and 2.0 stay buildable from their commits: `git
checkout 2df499b`, `573c65a` or `6d5b899` in a fresh clone, then `make
signoff THREADS=8` and `make release`, as runs 14, 19 and 24 did. Release
1.1's ECO and fix stages (`make eco-final`, `make fix-final`) live at its
commit. On main they are retired: the changes that they carried are part of
the RTL from release 2.0 on, and their scripts were bound to release 1.1's
patches and databases. A later metal ECO starts from those scripts and the
spare cells, which stay in the base of both levels.

## Targets and results

Release 2.1 is signed off. One `make signoff THREADS=8 SIGNOFF_JOBS=4
SIGNOFF_FLAGS=--record` from a clean clone of commit `44369a4` (run 26 in
[runs/README.rst](runs/README.rst)) built both levels once and gave
SIGNOFF PASS at all four configurations on that one layout, with the
project's own checks passing, and wrote the hand-off views. `make release`
in the same build then gave SIGNOFF PASS at the release bars on all four.
Every figure below comes from run 26 unless it names another run.

| configuration | grade | sign-off | release bars |
|---|---|---|---|
| `pgen_part` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30) |
| `pgen_top` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (30 checks) | **SIGNOFF PASS** (31) |
| `pgen_part_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (29 checks) | **SIGNOFF PASS** (30) |
| `pgen_top_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (30 checks, with the kit's extra DRC rules) | **SIGNOFF PASS** (31) |

| target | specification | 250 Mvector/s (8 ns) | 300 Mvector/s (6.666 ns) | from |
|---|---|---|---|---|
| starting utilization | at most 62%, the fewest whole rows | partition 61.85%, top region 61.98% | same layout | floorplan, `make check-floorplan` |
| die area | at most 1.24 / 6.6 mm2 | partition 880 x 1,404.9 um (1.236 mm2), die 3,600 x 1,816.9 um (6.541 mm2) | same | floorplan, sign-off goals |
| vclk setup, slow corner, max RC | slack >= 0 | partition +0.573 ns, top +1.485 ns | partition +0.539 ns, top +0.151 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | partition +0.126 ns, top +0.058 ns | partition +0.126 ns, top +0.058 ns | sign-off slack |
| flat timing across both levels, setup / hold | slack >= 0 | +1.360 / +0.002 ns | +0.026 / +0.002 ns | `make flat-timing`, `make flat-timing-300` (the flow's extraction and the kit's Liberty release) |
| throughput | 250 / 300 Mvector/s | 250 | 300 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 | 6 | bench |
| next-address loop | two cycles | two cycles, met | two cycles, met | sign-off slack |
| early SRAM clocks, slow corner | fail log 0.75 to 1.25 ns, instruction SRAMs 0.73 to 0.75 ns | fail log 0.98 to 1.01 ns, instruction SRAMs 0.77 to 0.81 ns | same layout | `make early-clocks` |
| hold repair before the instruction SRAMs' address and read enable pins | counted (specification, section 11.6) | none | same layout | `make early-clocks` |
| `A_BIST_EN` arrival | 4.71 / 4.19 / 5.44 ns at the instruction, fail log and vector SRAMs | at most 3.34 ns (instruction SRAMs, slow corner, bound 4.71 ns) | same layout | `make bist-enable` |
| power, typical corner, workload | | partition 12.5 mW, top with its four partitions 66.8 mW | partition 14.4 mW, top 77.4 mW | sign-off power |
| static IR drop at that power | 1.5% per level | partition 0.041%, top 0.062% | partition 0.049%, top 0.074% | sign-off ir (ideal feeds) |
| cells after synthesis | | partition 19,002, top 11,659 | same | sign-off size |
| global route overflow | none before detailed routing | partition none, top 2 tracks on 2 gcell edges (`signoff/pending`) | same | flow's global route |
| coverage | 90% lines and branches | partition 98.9% / 98.3%, top 99.1% / 98.6% | same | sign-off coverage |
| mutants | 85% and 70% caught | partition 86.7% / 85%, top 96.7% / 100% | same | sign-off mutants |
| DRC, LVS | no marker | pass at both levels (main rules) | pass at both levels, the top with the kit's extra rules | sign-off drc, lvs |

Power by group, in mW from sign-off's power reports, is in the following
table (`flow/power_groups.py`; at the top the macros include the four
partitions). Release 2.0's is in run 25, section 4.

| configuration | macros | clock tree | registers | logic | total |
|---|---|---|---|---|---|
| `pgen_part` | 2.14 | 3.21 | 5.53 | 1.60 | 12.47 |
| `pgen_part_300` | 2.35 | 3.83 | 6.45 | 1.78 | 14.40 |
| `pgen_top` | 51.55 | 5.36 | 9.28 | 0.65 | 66.84 |
| `pgen_top_300` | 59.39 | 6.33 | 10.94 | 0.70 | 77.36 |

## Status

Closed in release 2.1: the area table by unit and cell class at synthesis
(`make area-table`); synthesis area recovery at high effort, set once with
its reason, which took 2,128 um2 in the partition and 1,992 um2 at the top
with the same registers; both outlines derived again as the fewest whole
rows at the 62% start, 61.85% in the partition and 61.98% in the top's
region, within the die-area goals of 1.24 and 6.6 mm2; the floorplan check,
which records the start at floorplan, holds it to 61.0% to 62.0% and holds
the spare cells at 420 and 300, and fails on its bad inputs and on release
2.0's placement; the spare clusters held at 21 and 15 where release 2.0's
placement had grown them to 27 and 19; power by group at both grades
before and after (run 25, section 4, and run 26); the review of the 62%
start with its findings 27 to 33; whole sign-off and the release bars at
both grades on the new layout, the top's DRC with the kit's extra rules;
flat timing at both periods, scan shift, the four-state check,
equivalence and the hand-off views on the final layout.

Open:

- The top's global route leaves 2 tracks of overflow on 2 gcell edges at
  x = 1,260 um in the channel between partition 1 and the instruction
  SRAMs, which detailed routing closes with no violation. The thinned via
  stacks of the TopMetal1 straps beside it left no overflow on one
  placement of run 25 and 1 to 3 tracks on others. Listed in
  `signoff/pending` with its four attempts.
- The instruction SRAMs lead their registers by 0.77 to 0.81 ns at the slow
  corner, over the specification's window of 0.73 to 0.75 ns by up to
  0.06 ns. The tree aims at 0.74 ns, but it measures each lead before the
  buffers that go in after it on the same branch load its nets, and the
  routed leads ranged from 0.57 to 0.81 ns between builds with the same
  settings (run 25, section 7). The fast-corner rule is restated from the
  paths (specification, section 11.6): no hold repair cell stands before
  the SRAMs' address and read enable pins.
- Setup and hold at the top are below release 2.0's: +1.485 and +0.058 ns
  at 8 ns against +1.503 and +0.064 ns, and +0.151 and +0.058 ns at
  6.666 ns against +0.169 and +0.064 ns. The worst setup path is the fail
  log read under its early clock, whose lead is 0.98 ns against 1.05 ns in
  release 2.0, and the worst hold path runs from the die's `scan_in[31]`
  into partition 3's pin, in a window that the 5.0 ns port budget leaves
  a few tens of picoseconds wide at 6.666 ns (runs 25 and 26). The partition's setup at 8 ns is +0.573 ns against
  +1.024 ns, on the path from `vrst_n` to the clock gate of FIFO entry 5:
  the pin's budget at 8 ns is 1.3 ns longer, so the partition's own part
  of that path keeps the same time at both grades, +0.539 ns at 6.666 ns.
- Flat timing passes thinly: +0.002 ns of hold at both periods and
  +0.026 ns of setup at 6.666 ns, read with the flow's extraction and the
  kit's newer Liberty release, which is about 3% slower than sign-off's.
  A clean run of the layout before the port buffers were kept from later
  repairs failed it by 0.077 ns at 6.666 ns (run 25).
- The partition's mutant score, 26 of 30 and 17 of 20, meets the bars but
  is below release 1.1's 27 of 30 and 18 of 20; the locked bench cannot
  catch the new survivors (verification document, section 3).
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
of the last netlist against the RTL. In a clean clone of commit `44369a4`
with an empty HOME on this machine, `.ci/run` passed in 21 minutes
(1,281 s); the commits after it change only documents and run records.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of `pgen_part`, `pgen_top`, `pgen_part_300` and
`pgen_top_300` (the two grades' chains side by side, each top after its
partition), then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode at 8 ns and at 6.666 ns, the area table, the
floorplan and scan targets, the `A_BIST_EN` bounds, equivalence of both
levels, and each own check on its bad input), and writes the hand-off
views (`make handoff`). It runs outside CI. `make release` then runs the
release bars on all four configurations in the same build. In run 26
`make signoff` took 42 minutes with 8 threads and `SIGNOFF_JOBS=4`, of which
the top's DRC with the extra rules took 15.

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
