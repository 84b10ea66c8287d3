=====================================================
Run 27: release 2.1 measured over the workload window
=====================================================

Run 27 measured the layout of release 2.1 (commit 44369a4, the build of
run 26) again with the specification's power window. The limits of all
four configurations now count power, and the static IR drop at that
power, from the bench's ``workload_from_ns`` to ``workload_to_ns``. The
bench, the netlists and the parasitics are those of run 26.

Each partition had a whole sign-off run with the new limits, since the top
counts a partition with its own run only when that run passes. Both gave
SIGNOFF PASS with 29 checks. The tops then ran ``--only power,ir``. A first
top run against the partitions' ``--only power,ir`` reports counted the
partitions with no power at all, which sign-off said in a note.

::

    PASS  power        3 of 3 items passed, 671 s
            note: activity is counted from 34832 to 48648 ns of the run's 57863.3
    SIGNOFF PASS pgen_part: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    PASS  power        4 of 4 items passed, 45 s
            note: activity is counted from 34832 to 48648 ns of the run's 57863.3
            note: each pgen_part counts with the 25.9 mW of its own run
    figures: power_mw=129.92

The following table gives the figures beside run 26's whole-run ones.

==============  ==========  ==========  ===========  ==========  ==========
configuration   window      whole run   window       IR, window  IR, run
==============  ==========  ==========  ===========  ==========  ==========
pgen_part       25.90 mW    12.47 mW    34.8-48.6    0.043%      0.041%
pgen_part_300   31.08 mW    14.40 mW    34.3-45.8    0.052%      0.049%
pgen_top        129.92 mW   66.84 mW    34.8-48.6    0.101%      0.062%
pgen_top_300    155.71 mW   77.36 mW    34.3-45.8    0.121%      0.074%
==============  ==========  ==========  ===========  ==========  ==========

The window is in us. While vectors stream, a partition draws 25.90 mW,
of which 10.53 mW is registers, 6.60 mW the vector banks, 4.98 mW logic
and 3.80 mW its clock tree. The top's own cells draw 26.31 mW, with
11.46 mW in registers and 6.00 mW in the clock tree. The top's IR drop
was 0.101% both in the first trial, whose partitions counted with no
power, and in the final one, so the top's static drop does not carry the
partitions' current. Each partition's drop is in its own run.

The register groups that hold were read from the same reports. An
ungated held ``sg13g2_sdfrbpq_1`` draws 5.37 uW in the window and an off
gate 1.87 uW. The groups and the target derived from them are in the
specification, section 12. The run was made in a clone of 44369a4 whose
limits files had been replaced by the new ones. The top's
configurations there named the window runs of the partitions as their
partitions' reports, which is not committed.
