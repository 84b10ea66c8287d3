# Hoyoso-PGEN

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel at 125 MHz (250 Mvector/s). A 16-channel
partition, `pgen_part`, is hardened once and placed four times along the
south edge; the top, `pgen_top`, holds the microcoded sequencer, the fail
log, the AHB-Lite slave and the BIST of its own SRAMs.

![layout of pgen_top](doc/layout_top.png)

## Targets and results

The figures come from the layout built by `make final` at commit `bbfe735`,
judged by the sign-off command (run 08 in [runs/README.rst](runs/README.rst)),
and from the bench and the project's own checks on the same build. The
partition `pgen_part` reached **SIGNOFF PASS**. The top `pgen_top` is
**not signed off**: its open items are listed in `signoff/pending` and
below, so the design as a whole is not signed off.

| target | specification | pgen_part | pgen_top | from |
|---|---|---|---|---|
| vclk setup, slow corner, max RC | 8 ns, slack >= 0 | +0.354 ns | +0.523 ns | sign-off slack |
| hold, slow and fast corners | slack >= 0 | +0.132 ns | +0.093 ns | sign-off slack |
| flat timing across both levels | slack >= 0 | setup +0.367 ns, hold +0.057 ns | | `make flat-timing` |
| throughput | 250 Mvector/s | 250 | 250 | bench, `+test=workload` |
| fail return | at most 6 cycles | 6 | 6 | bench, `+test=match` |
| cells after synthesis | plan 22,000 / 27,000 | 16,932 logic, 18,969 all | 10,854 logic, 11,581 all | sign-off size |
| flops | plan 3,600 / 4,100 | 3,740 | 3,433 | synthesis |
| die | 2:1, at most 7 mm2 | 880 x 1,392 um | 3,600 x 1,896 um, 6.83 mm2 | sign-off placement |
| channels between partitions | at most 40 um | | 20 um | floorplan check |
| starting utilization | 62% | 62.0% (67.3% routed) | 47% of the top region (open) | floorplan check |
| scan chains | at most 700 flops | 8 of 467 to 468 | 8 of 154 to 469, plus the partitions' 32 | scan shift simulation |
| static IR drop | 1.5% per level | 0.03% (ideal feeds on TopMetal1) | 0.07% (ideal feeds on TopMetal2) | sign-off ir |
| DRC, LVS | no marker | pass | LVS pass; DRC 16,384 off-grid markers inside the kit SRAMs (open, tool) | sign-off drc, lvs |
| coverage | 90% lines and branches | 99.0% / 98.1% | 98.7% / 98.0% | sign-off coverage |
| mutants | 85% and 70% caught | 87% / 90% | 97% / 100% | sign-off mutants |
| port buffers | every switching port | pass | 896 south ports open | sign-off electrical |

## Status

The RTL is frozen at commit `9407646`; the outline it gives at 62%
utilization per level is recorded in
[runs/r07_rtl_freeze.rst](runs/r07_rtl_freeze.rst).


Closed at both levels: the RTL at full size with every unit and SRAM, the
bench with its figures, coverage and mutants, synthesis, scan, floorplan,
placement, clock trees, routing with no router marker, timing at every
corner and mode, GDS, the partition's views, equivalence of the last
netlists, the scan shift simulation through all 40 chains and the four-state
check of the outputs after reset.

Open items, each with its figure in `signoff/pending`:

- The top's region starts at 47% utilization instead of 62%, because the
  top logic synthesizes to 43% of its planned size and the two stacked fail
  log SRAMs set the strip's height.
- The 896 south ports of the top meet the partitions' own port buffers with
  no buffer at the top.
- The top's DRC finds 16,384 off-grid Metal1 pin shapes, every one inside
  the kit's 256x64 SRAMs within the partitions. The same SRAMs are taken as
  black boxes where a level places them, so this stands as a pending row
  whose reason starts with 'tool:', and the partition's own DRC stands in.
- The top's levels check reads a partition run of the decks alone, because
  the partition's whole run (SIGNOFF PASS) was made from a copy of the build
  folder outside the project.

The top's LVS passed in a run of its own (`build/signoff/pgen_top_lvs`),
after the partition's decks ran inside the project; in the whole top run it
could not yet find the partition's report.

The top's DRC runs the kit's main rules only (`[decks] extra_rules = false`),
because the extra rules run on one core and take over an hour on this die;
the partition runs both.

## Building and testing

CI runs `make ci`, which is the project's test command. It runs the model's
tests, the sign-off command's lock, design, bench and mutant checks at both
levels, the flow at full size through detailed routing at both levels, the
early constraint checks on the placed designs, the floorplan and scan target
check and the equivalence check of the last netlist against the RTL.
`make signoff` rebuilds every level from a clean checkout to GDS and runs the
whole sign-off and the project's own checks; it runs outside CI.

The project needs the installed sign-off command `signoff`, the IHP SG13G2
kit in `$PDK_ROOT`, OpenROAD, KLayout, Verilator and Python 3 with pytest.
The synthesis, layout, simulation and equivalence tools and the steps each
one runs are listed in [tools/README.rst](tools/README.rst).

## Documents

| document | content |
|---|---|
| [doc/spec.rst](doc/spec.rst) | specification, floorplan and clocking |
| [doc/interface.rst](doc/interface.rst) | ports, registers and access rules |
| [doc/design_review.rst](doc/design_review.rst) | review findings and their tests |
| [doc/integration.rst](doc/integration.rst) | notes for chip integration |
| [runs/README.rst](runs/README.rst) | run table and run records |
