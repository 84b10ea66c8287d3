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

The picture shows the routed top of release 2.0 at commit `84524ea`
without its power grid and upper metal: the four partitions, the six
SRAMs, the keep-out, the north strip's cells with their Metal2 wiring, and
the south buffer strip. Release 2.0 keeps release 1.1's outline, pins and
macro places.

## Releases

| release | commit | holds |
|---|---|---|
| 1.0 | `2df499b` | frozen RTL and the expect inversion and mask ECO on the signed-off databases of both levels (run 14) |
| 1.1 | `573c65a` | spare cells in the base of both levels, the 1.0 ECO on that base, and the metal-only fix of the bridge's stall after a short vclk reset (run 19) |
| 2.0 (in progress) | `84524ea` | a new base that holds release 1.1's function in its RTL, and the 300 Mvector/s grade beside the 250 Mvector/s one on the same layout (run 22); the partition is signed off at both grades, the top is not yet |

Release 1.0 and release 1.1 stay buildable from their commits: `git
checkout 2df499b` or `git checkout 573c65a` in a fresh clone, then `make
signoff THREADS=8` and `make release`, as runs 14 and 19 did. Release
1.1's ECO and fix stages (`make eco-final`, `make fix-final`) live at its
commit. On main they are retired: the changes that they carried are part of
the RTL from release 2.0 on, and their scripts were bound to release 1.1's
patches and databases. A later metal ECO on release 2.0 starts from those
scripts and the spare cells, which stay in the base of both levels.

## Targets and results

Release 2.0 is not signed off yet. The partition is: one `make signoff`
from a clean clone of commit `76700d5` (run 22 in
[runs/README.rst](runs/README.rst)) gave SIGNOFF PASS at both of its
grades and recorded its figures in `runs/signoff.csv`, and `make release`
on `pgen_part` and `pgen_part_300` in the same build gave SIGNOFF PASS at
the release bars (30 checks each). The top's runs of that
build failed the `structure` check, and the fix (commit `84524ea`) moved the
top's scan wiring, so the top has had no whole sign-off run since. At
`84524ea` its slack, structure and equivalence checks pass at 8 ns, and at
6.666 ns its setup misses by 0.121 ns on the scan_in ports. The top's
figures below come from those checks and from CI on `84524ea`.

| configuration | grade | verdict |
|---|---|---|
| `pgen_part` | 250 Mvector/s, 8 ns | **SIGNOFF PASS** (29 checks), and at `--release` (30), run 22 at `76700d5` |
| `pgen_part_300` | 300 Mvector/s, 6.666 ns | **SIGNOFF PASS** (29 checks), and at `--release` (30), run 22 at `76700d5` |
| `pgen_top` | 250 Mvector/s, 8 ns | not signed off: no whole run on the current layout; slack, structure and equivalence pass |
| `pgen_top_300` | 300 Mvector/s, 6.666 ns | not signed off: setup -0.121 ns on the scan_in ports (`signoff/pending`) |

The following table gives the targets of both grades with the figure of
each and the run that made it. Figures come from run 22 unless they name
another.

| target | specification | 250 Mvector/s (8 ns) | 300 Mvector/s (6.666 ns) | from |
|---|---|---|---|---|
| vclk setup, slow corner, max RC | slack >= 0 | partition +0.852 ns, top +1.213 ns | partition +0.036 ns, top -0.121 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | partition +0.091 ns, top +0.015 ns | partition +0.091 ns, top +0.015 ns | sign-off slack |
| throughput | 250 / 300 Mvector/s | 250 | 300 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 | 6 | bench |
| next-address loop | two cycles | two cycles, met | two cycles, met | sign-off slack |
| early SRAM clocks, slow corner | fail log 0.75 to 1.25 ns, instruction SRAMs 0.73 to 0.75 ns | fail log 0.97 to 1.15 ns, instruction SRAMs 0.83 to 0.85 ns | same layout | `make early-clocks` at `84524ea` |
| power, typical corner, workload | | partition 12.6 mW | partition 14.5 mW | sign-off power |
| static IR drop | 1.5% per level | partition 0.034% | partition 0.040% | sign-off ir (ideal feeds) |
| cells after synthesis | | partition 19,034, top 11,956 | same | sign-off size |
| die area | at most 1.23 / 6.5 mm2 | 880 x 1,392.3 um and 3,600 x 1,798 um, as release 1.1 | same | floorplan, sign-off goals |
| starting utilization | 62% | partition 62.5%, top region 63.2% (outline frozen) | same | floorplan check |
| global route overflow | none before detailed routing | partition 6 tracks, top 13 tracks (`signoff/pending`) | same | flow's global route |
| coverage | 90% lines and branches | partition 98.9% / 98.3% (97.9% / 97.2% by the design's own twelve runs, which bind at a release) | same | sign-off coverage |
| mutants | 85% and 70% caught | partition 86.7% / 85% | same | sign-off mutants |
| DRC, LVS | no marker | partition pass | partition pass | sign-off drc, lvs |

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
tree and reported at each corner (`make early-clocks`); scan chains that
begin and end at flops beside their pins; constraints that take the vclk
period from each configuration and derive every period bound from it;
the partition's budgets derived again for 6.666 ns.

Open:

- The top is not signed off at either grade (above). Its next whole run
  needs the scan_in fix below.
- At 6.666 ns the die's scan_in ports reach the partitions' scan_in pins
  0.121 ns late (7 endpoints): the 5.0 ns port budget leaves 1.42 ns for the
  route across the north strip and the partition's own path to its first
  chain flop. The partition's scan_in budget of 2.1 ns was derived for a
  top flop ahead of the pin, which changed the partition's pins in the
  functional mode and was taken out. Listed in `signoff/pending`.
- The global route leaves overflow at both levels before detailed
  routing, which closes it with no violation: 6 tracks in the partition
  and 13 at the top, on the straps' via stacks (run 22). A placement
  density of 0.54 cleared the partition's in a trial, and a Metal3
  adjustment of 0.25 with a 0.20 ns route setup margin left 2 tracks at
  the top; neither is in the signed-off layout. Listed in
  `signoff/pending`.
- The starting utilization is 62.5% in the partition and 63.2% in the
  top's region, above the specification's 62%, because the grade's
  registers grew the area and the outline of release 1.1 is kept.
- The partition's mutant score, 26 of 30 and 17 of 20, meets the bars but
  is below release 1.1's 27 of 30 and 18 of 20; the locked bench cannot
  catch the new survivors (verification document, section 3).
- The flow's timing agrees with sign-off's within 2% of the period on
  register endpoints but for one partition path (2.66%), because the flow
  reads a newer release of the standard cells' Liberty (run 21).
- Power and IR drop at the top were not measured on the current layout.
- Hold at the top is thin: +0.015 ns at sign-off.
- The instruction SRAMs lead their registers by 0.83 to 0.85 ns at the
  slow corner, above the 0.75 ns that the specification, section 11.6
  allows; the tree builder's branches moved when the scan wiring changed.
  The top's setup at 6.666 ns meets it apart from the scan_in ports.
- In `test_mode`, a write answered with ERROR after a short vclk reset may
  have taken effect (specification, section 7.2).
- The top's DRC takes the kit's whole deck in `pgen_top_300`; no such run
  has finished on a release layout yet. A trial of the DRC alone, on the
  top of commit `76700d5`, found 16,384 `metal1_pin_Offgrid` markers in
  the main rules with the extra rules switched on. Release 1.0 found
  markers of that rule and count all inside the kit's 256x64 SRAMs of the
  partitions; where these lie was not read. The extra rules' own deck had
  not ended after an hour on one core. Neither level carries metal fill.

## Building and testing

CI runs `make ci`, which is the project's test command. It runs the model's
tests, the sign-off command's lock, design, bench, coverage and mutant
checks at both levels and the bench again at 6.666 ns, the flow at full
size through detailed routing at both levels with the routed layouts held
to their checks in all four configurations, the early constraint checks on
the placed designs, the floorplan and scan target check and its bad input,
and the equivalence check of the last netlist against the RTL. In a clean
clone of commit `84524ea` with an empty HOME on this machine, the model,
function and flow stages took 20 minutes and stopped at the top's slack at
6.666 ns, whose pending rows had a wrong key. With the key mended
(`0f15829`) the flow, early and check stages passed in 10 minutes, of
which the rebuild took 5, so a whole run takes about 25 minutes.

`make signoff` rebuilds both levels from a clean checkout to GDS, runs the
whole sign-off of `pgen_part`, `pgen_top`, `pgen_part_300` and
`pgen_top_300` (the two grades' chains side by side, each top after its
partition), then the project's own checks (scan shift through every
chain, the four-state check after reset, flat timing across both levels at
both corners in every mode at 8 ns and at 6.666 ns, the floorplan and scan
targets, equivalence of both levels, and each own check on its bad input),
and writes the hand-off views (`make handoff`). It runs outside CI.
`make release` then runs the release bars on all four configurations in
the same build. In run 22 the partitions' runs of both grades took 25 minutes after a five-minute build, with 8 threads and `SIGNOFF_JOBS=4`.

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
