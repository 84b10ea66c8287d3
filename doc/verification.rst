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
sign-off limit of 40 s. From release 2.0 on, the bench also holds the
runs of the expect inversion and mask and of the bridge's refusal, which
came as bench patches in releases 1.0 and 1.1. The sign-off configurations
run them as further bench runs beside the twelve. All 25 runs pass on
release 2.0's RTL at 8 ns and at 6.666 ns. Release 2.3 adds seven runs
(section 2) and a bench of the partition alone, ``pgen_part_tb``, which
drives its ports across MBIST entry and exit (section 3.5). Release 2.4
adds ``mbist_access`` and ``mbist_access_full`` to ``pgen_tb`` and
``part_load`` to the partition bench (section 2.1). All 34 runs of
``pgen_tb`` and both runs of the partition bench pass on release 2.4's RTL
at both periods.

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
                        contents afterwards, and nine vector reads against
                        the entry, each left in mid-march and answered
                        within the plain access time with ERROR or the
                        stored word
mbist_fault (stuck)     ``mbist_fail`` for bit 37 of word 19 stuck at 1 in
                        ``u_part2.u_vbank.u_vram_o1``
mbist_fault (coupling)  ``mbist_fail`` for a coupling fault in
                        ``u_part0.u_vbank.u_vram_e1``, where a 0 written
                        to bit 5 of word 20 sets bit 5 of word 200
======================  ===================================================

Release 2.3 adds six runs, one for each fault of release 2.2 that
simulation can show (design review, section 8), and ``mbist_exit``. Each
of the six fails on release 2.2's RTL and passes on release 2.3's, at 8 ns
and at 6.666 ns. The sign-off configurations run them as further bench
runs.

======================  ===================================================
run                     checks
======================  ===================================================
wait_backlog            a match-wait behind a vector repeated five times,
                        after a wait that timed out before its vector was
                        shown: the second wait times out 303 edges after
                        its pair, 411 is never shown and 510 follows;
                        repeats 0 to 4 and a single wait's 14-edge exit
delay_change            ``EXPECT_DELAY`` written again as soon as it is
                        accepted after a failing pattern: every slot is
                        counted and logged once, with one and with both
                        slots failing
mbist_flog              one failing record a cycle, MBIST entered after
                        150 cycles: every record zero afterwards,
                        ``FLOG_COUNT``, ``FLOG_LOST`` and the overflow flag
                        0, ``STATUS.STOPPED`` set before ``mbist_en``
                        falls
mbist_start             MBIST entered one and two cycles after ``START``
                        and after a match-wait exit: every slot is the
                        pattern's next vector or a filler
bridge_stale_read       a write to ``FLOG_COUNT`` and a pipelined
                        instruction read across ``vrst_n`` pulses of 1 to
                        12 ns at many offsets, in the functional mode and
                        in ``test_mode`` at 40 ns: no read returns another
                        access's data
bridge_stale_write      1 to 3 ns pulses one hclk cycle ahead of a write to
                        ``MASK``: a write answered with ERROR leaves the
                        reset value, one answered with OKAY the data
mbist_exit              two whole marches with ``mbist_done`` held and
                        released within four edges of ``mbist_en``, 25
                        exits in mid-march each followed by a vector write
                        retried from the fall, and 60 writes against the
                        entry with an exit 3 to 14 cycles later, each read
                        back
======================  ===================================================

2.1 Vector accesses against MBIST entry
---------------------------------------

Release 2.4 adds three runs for the fault of release 2.3 (design review,
section 9). Each passes on release 2.4's RTL at 8 ns and at 6.666 ns and
fails on release 2.3's, where ``mbist_access_full`` was run at 8 ns
only. ``mbist_access`` and ``part_load`` are further bench
runs of the sign-off configurations. ``mbist_access_full`` is the
project's own long run (about 15 s) and is left out of sign-off, whose
gate-level and mutant checks repeat every run many times.

The top's limit is the longest of 24 plain vector accesses begun at 12
hclk phases, plus one hclk cycle: 14 + 1 hclk cycles at 8 ns and 13 + 1
at 6.666 ns, from the start of the address phase to the end of the data
phase. A refused access takes 9 or 10 cycles. The following table gives
the runs.

======================  ===================================================
run                     checks
======================  ===================================================
mbist_access            a vector write and a vector read of a stored word
                        of bank word 255, with ``mbist_en`` rising at each
                        vclk step from 20 ns before to 200 ns after the
                        address phase and left after 200 cycles: each
                        answered within the limit, an OKAY read with the
                        stored word, an OKAY write read back and an ERROR
                        write leaving the stored word; at the last ERROR
                        step and the two OKAY steps after it a whole march,
                        after which the word and 16 stored words of the
                        four partitions read 0
mbist_access_full       the same sweep with a whole march at every step
part_load               the partition alone: plain writes answered after
                        2 cycles and reads after 4; a read and a write
                        with ``pl_valid`` sampled from 6 edges before to
                        10 edges after the first edge that samples
                        ``mbist_en`` high (e): up to e + 4 a read returns
                        the stored word in 4 cycles, from e + 5 the
                        answer comes after 2 cycles with 0; a read and a
                        write in mid-march answered after 2 cycles; after
                        each march the words read 0, and requests are
                        carried out again after the exit
======================  ===================================================

At 8 ns the sweep gives ERROR up to 20 ns after the address phase and
OKAY from 28 ns. The top's synchronizers resolve together in simulation,
so there the last request reaches a partition at e + 3. The case that the
partition's engine start allows for, a request at e + 4 when the top's
synchronizer resolves one cycle after the partition's, is shown only by
``part_load``.

The runs leave three things unshown. ``part_load`` does not show that a
write sampled up to e + 4 took effect before the march, only that it was
answered in its plain time and that the word is 0 afterwards. At 8 ns the
sweep meets one hclk phase only, while at 6.666 ns the phase drifts from
step to step. Instruction and fail log accesses after the sweep are
checked only for an OKAY answer, neither timed nor read for 0.

3. Surviving mutants
====================

3.1 Outcome
-----------

Release 2.0's RTL drew a new set of mutants. In the sign-off runs of
run 22 the partition's bench caught 26 of 30 mutants over all modules
(86.7%, two more proved equivalent) and 17 of 20 in control logic (85%),
and the top's caught 29 of 30 and 20 of 20. Both meet the specification's
bars of 85% and 70%. The partition is below release 1.1's 27 of 30 and
18 of 20, because two mutants of the new code survive and the draw
changed. The bench is locked, so no survivor can get a better test in this
release.

Release 2.2's clock gates (specification, section 12.4) change the
partition's pattern-load slave, which shifts the numbers of the control
draw by one from mutant 104 on. The sign-off runs of run 28 give the same
scores at both levels: 26 of 30 and 17 of 20 in the partition, with
mutants 6 and 28 proved equivalent, 29 of 30 and 20 of 20 at the top,
with mutant 97 proved equivalent. The survivors are the same changes as
in release 2.0. Partition mutant 107, which holds ``issue_valid`` low in
the vector grant, hangs the hreset run and counts as caught. The following
table gives each survivor under release 2.2's numbers, with release 2.0's
where they differ.

=========  ======  ======  ===============================================  ===================
level      2.2     2.0     change                                           section
=========  ======  ======  ===============================================  ===================
partition  0       0       MBIST ``done`` held at 1 when the engine leaves  3.4, bench weakness
                           its done state
partition  1       1       write count 1 instead of 0 during a FIFO flush   3.3
partition  19      19      FIFO overflow flag never set                     3.3
partition  25      25      fail counter 11 clocked every cycle              3.3
partition  104     103     ``bank_vec_read`` without reset                  3.3
partition  108     107     BIST read enable also on write cycles            3.3
partition  109     108     ``read_pending`` of the register read stage      3.4
                           without reset
top        20      20      partition 0 reset through the stages in
                           ``test_mode``                                    3.3
=========  ======  ======  ===============================================  ===================

Release 1.1's partition mutants 0, 20, 26, 104 and 109 are the mutants
1, 19, 25, 103 and 107 of release 2.0's draw, and section 3.3 gives why
each is not observable at the ports under release 1.1's numbers. Section
3.4 uses release 2.0's numbers.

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

3.4 New survivors
-----------------

Partition mutant 0 keeps the MBIST engine's ``done`` flag at 1 after
``mbist_en`` falls. The flag is now a register of its own. The mbist runs
check that ``mbist_done`` rises and that ``mbist_fail`` is right, but not
that ``mbist_done`` falls after ``mbist_en`` falls, so the mutant is
visible at the ports and the locked bench misses it.

Partition mutant 108 leaves ``read_pending`` of the register read stage
out of reset. The flag loads the request stage's read strobe at every
edge, and that strobe is reset, so in the functional mode the flag is 0
from the first edge of any partition reset on, which spans at least three
edges (specification, section 2.2). Only a ``test_mode`` reset pulse
between two edges, in the cycle after a register read was taken, leaves
it set and gives one stray acknowledge, which the loader, reset by the
same pin and idle, ignores, as for mutant 103 (104 in section 3.3). The
bench has no such pulse during a read, and the mutant is not observable
otherwise.

3.5 Release 2.3
---------------

Release 2.3's RTL drew the partition's mutants again. The top's bench
caught 25 of 30 over all modules and 17 of 20 in control logic. Two of the
new survivors change only what the partition's own pins show, and the top
hides both:

* Mutant 0 loads the MBIST engine's ``done`` flag with 1 in the states
  that keep it, so the partition's ``mbist_done`` is 1 while idle. The
  top's ``mbist_done`` ANDs it with the top's own engines, which reach
  their done state one edge later and leave it at the same edge.
* Mutant 7 holds ``u_pbist.bist_en_last`` at 0, so the issue hold-off
  ends one cycle early and an issue read can reach the banks in the cycle
  after ``A_BIST_EN`` falls. The sequencer cannot issue that soon after
  MBIST, since ``START`` is refused until the top's own hold ends.

The partition bench ``pgen_part_tb`` drives the partition's ports alone
across MBIST entry and exit and catches both: ``mbist_done`` must stay 0
with ``mbist_en`` low, and the SRAM models report the early read. With it
the sign-off's score is 27 of 30 and 17 of 20 (run 30). The survivors are
mutant 1 (write count during a flush), 20 (FIFO overflow flag) and 27
(fail counter 11 clocked every cycle), which are release 2.0's 1, 19 and
25 of section 3.3, and in control logic 104 (``bank_vec_read`` without
reset, section 3.3), 108 (``u_edelay.written`` without reset, whose
entries read as empty until written, so the count's start value does not
show) and 110 (``read_pending`` without reset, section 3.4). The design's
own twelve runs, at the sign-off's limit of twelve, catch 25 of 30, and a
release counts those alone, so the release bar of the partition misses
by one mutant.

3.6 Release 2.4
---------------

Release 2.4's RTL leaves the partition's draw as it was, and none of its
mutants falls in the new logic. The sign-off's score is again 27 of 30
and 17 of 20 (run 32), with the same survivors; mutant 109 (``bist_wen``
of the BIST port without reset, which changes only the SRAMs' idle pins)
was set aside by the sign-off's rule and another drawn in its place. The
design's own twelve runs still catch 25 of 30.

4. Runs of the release 1.1 fix
==============================

The fix's runs are written from the specification, section 7.2. In
release 1.1 they came as a bench patch that make applied to a copy, and
from release 2.0 on they are part of the bench and run under the
``[[extra_bench]]`` of every configuration. Each access is held to the
response that section 7.2 allows: an OKAY read returns the stored value, an
OKAY write takes effect, an ERROR write takes no effect in the functional
mode, no data phase runs past its bound, and the next access completes
with the right data. A stalled bus is counted, recovered with a reset, and
fails the run.

======================  ===================================================
run                     checks
======================  ===================================================
fix_pulse_read          ``vrst_n`` pulses of 0.6 and 1.5 ns in
                        ``test_mode``, 0.05 ns after each hclk edge of a
                        read's data phase, 0 to 12 cycles in, at four clock
                        phases and on three vclk targets (312 probes)
fix_pulse_write         the same for writes, with the word written and the
                        one beside it
fix_pulse_width         pulses of 9.6 and 10.4 ns, just under and just over
                        one hclk period, in ``test_mode`` and in the
                        functional mode (416 probes)
fix_pulse_after         an access started in the first hclk cycle after the
                        pulse ends (192 probes)
fix_vreset              a 150 ns ``vrst_n`` alone in back-to-back traffic
                        and an access in the first cycle after it, in both
                        modes
fix_hreset              a 50 ns ``hrst_n`` alone in the same way
======================  ===================================================

On the design without the fix, ``fix_pulse_read`` stalled the bridge 38
times and ``fix_pulse_write`` 34 times, which is the fault that release
1.0 left open. With the fix neither stalls. The six runs take about 5 s in
Verilator, and the four-state simulator gave the same results.

The first version of the runs also failed on the fixed design, in the same
way as on the design without it, on two points where the specification
had said more than the design does.

* In ``test_mode`` a write answered with ERROR was sometimes carried out
  (18 probes). A short pulse ends before the request reaches the vclk
  half, which then accepts it, while the hclk half answers ERROR on its
  view of ``vclk_ready``, two hclk stages late. No probe in the functional
  mode showed it. A guarantee would need the hclk half to learn that the
  vclk half had not started the access, a new handshake between the
  halves rather than a fix in metal, so section 7.2 now says that such a
  write may have taken effect in ``test_mode``, and the runs accept it
  there alone. The functional mode is not proved free of it.
* ``ahb_hreadyout`` rose in the first hclk cycle after ``hrst_n`` in
  ``test_mode`` (76 checks), where the reset pins reach the flops directly.
  Section 2.2 now says that the two cycles hold outside ``test_mode``, and
  the bench's check follows the internal reset there.

The bound of ten hclk cycles holds for ERROR responses (the longest seen
was five). A memory access that completes takes 11 to 13 cycles, as it
does without a reset, and section 7.2 says so.

The stall shows only for pulses of about 1.5 ns or less that start just
after an hclk edge, in one slot of the 40 ns pattern of the two clocks;
pulses of 3 ns never stalled the bridge without the fix. Only the two probe
runs catch it, and they depend on the bench's fixed 3.3 ns offset between
the clocks. The runs change ``test_mode`` while the bus is idle, as the
``vreset`` run does, although section 2.3 keeps the test pins static
within a mode.

5. Open findings
================

None of the bench's runs fails on the release 1.1 design. The fault of
release 1.0 that section 4 describes, a bridge stalled by a ``vrst_n``
pulse shorter than one hclk period in ``test_mode``, is fixed in metal in
release 1.1 (run 16).
