==================================
Hoyoso-PGEN verification
==================================

1. Bench
========

The bench ``pgen_tb`` is self-checking and drives ``pgen_top`` through its
ports alone. An AHB-Lite master loads case images from ``tests/cases``,
which the reference model generates, and a pin model returns comparator
levels from the ``fmt_`` outputs after the round trip. A scoreboard
compares every presented slot, fail count and fail log record with the
model. The SRAMs are simulation models of the kit's macros. They start
with random contents, can hold a stuck-at or a coupling fault, and report
an error for any access in the cycle before or after ``A_BIST_EN``
changes, which the kit's datasheet forbids.

A run is chosen with ``+test=NAME`` and passes when its last line is
``BENCH PASS``. The twelve runs take about 25 s together, against the
sign-off limit of 40 s, and every one of them passes on the RTL and on the
ECO's patched design.

2. Runs
=======

The runs and what each of them checks are listed below.

======================  ===================================================
run                     checks
======================  ===================================================
workload                the sustained workload at 250 Mvector/s against
                        the model's slot stream
short                   a pattern one spare slot short of the throughput
                        rule, with the filler loss that the model predicts
match                   match-wait exit latency of 14 edges at the pins, a
                        late match seen in ``STATUS``, timeouts and a
                        backlog of marks
flow                    nested loops, calls, loop sets, repeats, every
                        error code and the error interrupt
flog                    fail counters and fail log, including compare
                        reset, a full log, saturation, and a counter clear
                        by its own register write only
random                  four random patterns against the model
vreset                  ``vrst_n`` with a vclk access in flight and during
                        a pattern, the slave during the reset, reset
                        values, kept SRAM contents, and short pulses in
                        the functional mode and in ``test_mode``
hreset                  ``hrst_n`` with an access in flight while a
                        pattern runs, and the first access after it
loadback                register reset values and read-back, memory at
                        every SRAM boundary, half writes, refused
                        accesses, access rules against a running pattern,
                        and ``CTRL.STOP``
mbist                   entry during a pattern, refusals during MBIST, a
                        fault-free verdict, status and interrupt, zero
                        contents afterwards, and an early exit with a
                        vector read held through the entry
mbist_fault (stuck)     ``mbist_fail`` for bit 37 of word 19 stuck at 1 in
                        ``u_part2.u_vbank.u_vram_o1``
mbist_fault (coupling)  ``mbist_fail`` for a coupling fault in
                        ``u_part0.u_vbank.u_vram_e1``, where a 0 written
                        to bit 5 of word 20 sets bit 5 of word 200
======================  ===================================================

3. Surviving mutants
====================

3.1 Outcome
-----------

Run 13 met both mutant bars, and seven mutants survived it. Partition
mutants sit in ``u_part0`` of the top bench. The table gives the outcome
for each of them. The ECO's configurations draw the same mutants, with
partition numbers 22 and 28 in place of 20 and 26.

=========  ======  ===============================================  ==========
level      number  change                                           caught by
=========  ======  ===============================================  ==========
partition  0       write count 1 instead of 0 during a FIFO flush   none
partition  6       ``bist_en_last`` stuck at 0                      mbist
partition  20      FIFO overflow flag never set                     none
partition  26      fail counter 11 clocked every cycle              none
partition  104     ``bank_vec_read`` without reset                  none
partition  109     BIST read enable also on write cycles            none
top        20      partition 0 reset through the stages in
                   ``test_mode``                                    none
=========  ======  ===============================================  ==========

With the extended mbist run, run 14 caught the partition's mutants 27 of
30 in the draw over all modules and 18 of 20 in control logic, both for
the frozen design and for the ECO, and the top's 29 of 30 and 20 of 20.

3.2 Caught
----------

Partition mutant 6 ends the functional hold-off of the vector SRAMs in the
cycle right after ``A_BIST_EN`` falls, which specification, section 8
forbids. The mbist run now enters MBIST while a vector read of partition 0
is on its way, at a time when the loader has accepted it and the
partition's synchronized enable already holds it off. It then leaves MBIST
in mid-march. With the mutant, the held read reaches the SRAMs in the
cycle after the fall, and the SRAM models report the access.

3.3 Not observable at the ports
-------------------------------

Partition mutant 0 overwrites the FIFO entry at the old write pointer at a
flush. The pointers and the level return to 0 at the same edge, every
entry is written again before the level covers it, and the packer takes
head data only while the level is not 0.

Partition mutant 20 stops ``PSTATUS`` bit 0 from ever being set. The
credit loop of specification, section 4.3 keeps the FIFO level within its
16 entries for every stimulus, so the flag is never set on the RTL either.
The interface specification, section 4.3 lists it as never in use.

Partition mutant 26 opens the clock gate of fail counter 11 in every
cycle. In a cycle without a clear or a count, the counter reloads its own
value, including the saturated value, so no stored value changes.

Partition mutant 104 leaves the vector read-valid stage out of reset. In
the functional mode the partition reset spans at least three vclk edges
(specification, section 2.2), and the stage loads 0 at the first of them
because the vector request is reset. Only a ``test_mode`` pulse between
two edges leaves it set, which gives one stray acknowledge two edges
later. The loader and the bridge are reset by the same pin and are idle
then, and the loader takes an acknowledge only while it waits for a
partition. A new access reaches the partition only after the bridge's
vclk half has seen the old request fall and a new one pass its
synchronizer, several cycles later.

Partition mutant 109 adds a BIST read to each BIST write. The kit's
datasheet defines that combination as a write-through, so the SRAM returns
the data just written, which is exactly what the March engine expects. The
extra compares therefore pass on fault-free SRAMs and on the coupling
fault, whose victim a write never reads. Only a cell fault in partition 0
that a write-through shows could reveal it, and then only as an earlier
rise of ``mbist_fail`` with the same verdict. The bench's stuck-at fault is
in partition 2.

Top mutant 20 releases partition 0 from a ``test_mode`` reset two vclk
edges after the pin instead of with it. The reset still asserts with the
pin, because the partition stages clear directly from it in
``test_mode``. In those two cycles nothing reaches the partition, since
the sequencer is idle after a reset and the bridge accepts the first
access only after ``vclk_ready``, which is partition 0's second stage in
both cases. The partition's outputs are at their reset values throughout,
which the vreset run checks after its ``test_mode`` pulse.

4. Open findings
================

A probe run of the bench, made while the mutants above were studied and
not committed, found one fault that no run covers. In ``test_mode``, a
``vrst_n`` pulse shorter than one hclk period while an AHB access to a
vclk target is in flight can leave the bridge waiting. The hclk half never
sees ``vclk_ready`` fall, so it keeps its request high and waits for an
acknowledge, while the vclk half leaves reset waiting for that request to
fall. The data phase of the access then never completes, and the slave
stays stalled until the next reset. The same happens without any mutant.

Specification, section 2.3 uses ``test_mode`` only in the shift mode,
where no AHB access runs, and in the functional mode the synchronized
reset stays low for at least two vclk cycles, which the hclk half always
sees. The fault therefore lies outside the specified modes, but the
frozen RTL does not guard against it, and it stays open.
