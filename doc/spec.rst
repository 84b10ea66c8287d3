==================================
Hoyoso-PGEN pattern generator
==================================

1. Design
=========

Hoyoso-PGEN is the vector pattern sequencer and banked vector memory of a
64-channel tester pin-card ASIC in IHP SG13G2. It presents two vectors per
vclk cycle on every channel at 125 MHz, which gives the card's
250 Mvector/s. The 300 Mvector/s grade runs vclk at 150 MHz (section 11).
A pattern is a list of up to 1,024 vectors, each with one
32-bit instruction at the same address. The sequencer at the top runs the
instructions and broadcasts a vector-pair address each cycle. Four
identical partitions read the addressed vectors from their own vector
banks, expand repeats, translate each 4-bit channel state into formatter
controls and compare the returning comparator levels against the expected
state. Failing vectors are counted per channel and logged at the top.

The design has two levels. The partition ``pgen_part`` holds the vector
memory and the per-channel logic of one group of ``CHANNELS`` channels
(16) and is hardened once and placed four times as ``u_part0`` to
``u_part3``, west to east, for channel groups 0 to 3. The top ``pgen_top``
holds the sequencer, the fail log, the AHB-Lite slave, clock and reset
distribution and the memory BIST of its own six SRAMs.

2. Clocks, resets and modes
===========================

2.1 Clocks
----------

The design has two clocks, which are asynchronous to each other.

=========  ==========  ===========================================
clock      period      domain
=========  ==========  ===========================================
vclk       8 ns        sequencer, partitions, fail log, MBIST
hclk       10 ns       AHB slave, hclk registers, bridge hclk half
=========  ==========  ===========================================

Both clocks run at 40 ns in scan shift. Every SRAM is clocked by vclk on
both its functional and its BIST clock pin.

2.2 Resets
----------

``vrst_n`` and ``hrst_n`` are active low and asserted asynchronously. Each
is released through a two-stage synchronizer in its own domain. The
partitions get the synchronized vclk reset over two further register
stages of equal depth, so all four leave reset in the same cycle. In
``test_mode`` the reset pins reach the flops directly.

Each reset pin must be held low for at least 1 ns, in every mode. The
reset flops' minimum pulse width at the slow corner is 0.852 ns at an
input slew of 0.516 ns and grows by 1.65 ns per ns of slew beyond it. The
slowest reset slew on the routed layout is 0.524 ns in the partition and
0.566 ns at the top (run 30), which needs 0.935 ns. A shorter pulse can
clear some flops of a synchronizer or a reset tree and leave others set.

Either reset can be asserted alone, at any point of either clock's cycle.
A ``vrst_n`` that clears each flop at its own point on the reset tree
never forms a write at any of the 22 SRAMs. Every SRAM write enable,
functional or BIST, and every BIST port select can only fall as a reset
clears its registers. The address, data and bank select of a write come from
registers without a reset, or through selects that are already at their
reset value whenever a write enable can be high.

* ``vrst_n`` alone stops a running pattern, empties the FIFOs, the packer
  and the expect delay, clears the fail counters, the fail log pointers,
  the cycle counter and every vclk register to its reset value, and keeps
  the contents of every SRAM. The registers that give an SRAM write its
  address, data, bit mask and bank have no reset and hold through it.
  While the vclk side is in reset the AHB slave answers ERROR for every
  vclk target and serves the hclk registers. The reset sets
  ``STATUS.STOPPED``, and that rise sets ``IRQ_STATUS.0`` like any other.
* ``hrst_n`` alone clears the AHB slave, the hclk registers and the hclk
  half of the bridge. A running pattern continues.

While the internal hclk reset is active, ``ahb_hreadyout`` is driven
low, so that no transfer is accepted while the slave is in reset. Outside
``test_mode`` this includes the two hclk cycles after the pin is released;
in ``test_mode`` the internal reset follows the pin. A transfer started in
the first cycle after the reset ends is extended until the slave can take
it.

2.3 Modes
---------

The test pins are static in each mode.

=======  =========  =======  ========  ====================
mode     test_mode  scan_en  mbist_en  clocks
=======  =========  =======  ========  ====================
func     0          0        0         vclk 8 ns, hclk 10 ns
mbist    0          0        1         vclk 8 ns, hclk 10 ns
shift    1          1        0         vclk and hclk 40 ns
test     1          0        0         vclk and hclk 40 ns
=======  =========  =======  ========  ====================

Host accesses are made in the func, mbist and test modes only.

3. Vector and instruction memory
================================

3.1 Vector banks
----------------

Each partition stores 1,024 vectors of 16 channels at 4 bits. Channel c of
a vector is bits 4c+3 to 4c of its 64-bit word. Vector v lives in the even
bank at word v/2 when v is even, and in the odd bank at word (v-1)/2 when
v is odd. Each bank is two 256x64 SRAMs, and bank word bit 8 selects the
SRAM (``u_vram_e0``/``u_vram_e1``, ``u_vram_o0``/``u_vram_o1``). A pair
(v, v+1) that starts at any vector is read in one cycle, with the even
bank at word (v+1)/2 rounded down and the odd bank at word v/2 rounded
down. Addresses wrap modulo 1,024, so the pair that starts at 1,023 is
(1023, 0).

3.2 Instruction banks
---------------------

The instruction of vector v sits in the even or odd instruction bank by
the same rule, in four 256x32 SRAMs at the top.

3.3 Instruction format
----------------------

Every instruction has the same fields.

=========  ======  ===========================================
bits       field   use
=========  ======  ===========================================
31:28      op      operation
27:26      sel     loop counter select
25:16      target  branch target vector address
15:0       field   repeat count, loop count or timeout
=========  ======  ===========================================

The repeat convention is that a vector whose repeat field is R is
presented R + 1 times. Loop set and match-wait use the field for their own
value, and their vector is presented once.

======  ===========  ==================================================
op      name         action
======  ===========  ==================================================
0       next         continue with the next vector
1       jump         continue at target
2       call         push this address + 1, continue at target
3       return       pop the stack and continue at the popped address
4       loop set     load counter sel with field (field 0 is an error)
5       loop end     decrement counter sel; continue at target while the
                     new value is not zero, else with the next vector
6       match-wait   hold this vector until a match or a timeout of
                     field cycles; next vector on a match, target on a
                     timeout
7       halt         stop after this vector
8-15    (none)       error
======  ===========  ==================================================

Jump, call, return, a loop end that branches, match-wait and halt are flow
changes. A loop end that falls through is not.

3.4 Pair execution
------------------

Both instructions of a pair are executed. If slot 0 makes a flow change,
slot 1 is discarded and not presented. Otherwise slot 1's flow change, if
any, decides the next pair. Both slots may update different loop counters
in one pair, and a loop set in one pair is seen by a loop end in the next
pair. The stack is eight entries deep.

These are errors, checked on the executed slots only: two loop operations
on the same counter in one pair, a call with eight entries on the stack, a
return with an empty stack, a loop set with field 0 and an opcode above 7.
On an error the sequencer stops before issuing the pair, sets
``STATUS.ERROR`` and records the code and the address of the slot that
caused it (slot 0 for a counter conflict). When a pair holds more than one
error, the first of slot 0's own error, a counter conflict and slot 1's
error is recorded.

=====  =========================
code   error
=====  =========================
1      opcode above 7
2      stack overflow
3      stack underflow
4      loop set of zero
5      two operations on one counter
=====  =========================

4. Sequencer timing
===================

4.1 Next-address loop
---------------------

The instruction SRAMs latch a pair address at a vclk edge and give the
pair 5.15 to 5.29 ns later at the slow corner. That is too late for the
decode in the same cycle, so the pair is registered at the SRAM pins on the
next edge, and the decode runs in the second cycle into the SRAMs' address
pins. While a pair is decoded, the sequentially next pair is already being
read. A flow change therefore discards that speculative pair (two slots),
and a flow change in slot 0 also loses slot 1 (three slots in all).

Cycle numbers below count vclk edges. The pair whose address the SRAMs
latch at edge f is

* registered at the SRAM pins at edge f + 1,
* decoded in the following cycle, with the next pair address latched at
  edge f + 2,
* issued on the ``seq_`` bus at edge f + 2,
* presented at the ``fmt_`` outputs at edge f + 9 at the earliest.

A pattern starts with ``CTRL.START``. Cycle 0 of the pattern is the edge at
which the SRAMs latch the pair at ``START_ADDR``, and the first vector is
presented at the ``fmt_`` outputs at edge 9.

4.2 Issue bus
-------------

The issue bus ``seq_`` carries one entry per cycle. Every partition gets
it after the same register stages: the issue register in the sequencer, a
retiming register at the top north of each partition, and the partition's
input register.

=============  =====  ===================================================
signal         width  meaning
=============  =====  ===================================================
seq_valid      1      an entry is issued this cycle
seq_addr       10     address of the first vector
seq_two        1      1 for two vectors (addr, addr+1), 0 for one
seq_repeat0    16     repeat field of the first vector
seq_repeat1    16     repeat field of the second vector
seq_hold       1      the last vector of the entry is held (match-wait)
seq_start      1      a pattern starts: clear the fail counters
seq_stop       1      the pattern ends early: empty FIFO and packer
=============  =====  ===================================================

An entry issued at edge i is read from the vector banks with the bank
addresses latched at edge i + 3, registered at the SRAM pins at edge i + 4
and written into the FIFO at edge i + 5. ``seq_start`` and ``seq_stop``
travel with the same stages and act at edge i + 5, after every entry
issued before them. After ``seq_stop``, the slots registered at the
``fmt_`` outputs at that edge are already fillers.

4.3 Credits
-----------

The FIFO sends no full signal. The sequencer keeps a count of free FIFO
entries, which starts at 16, falls by the number of vectors issued and
rises by the number of vectors that the mirror in ``u_shadow`` takes out
of its copy of the FIFO. An entry issues only when the count is at least
its number of vectors. The mirror sees each entry at the same edge as the
partitions, so the count covers every vector in flight. A decoded pair
that cannot issue is held, with its SRAMs not read, until it can.

4.4 Throughput rule
-------------------

A vector with repeat field R gives R spare slots. A flow change costs two
slots when it is in slot 1 and three when it is in slot 0. Output is
sustained at two vectors per cycle when, for every flow change, the spare
slots of the vectors from the previous flow change's target up to and
including the vector that makes the change sum to at least 3 for a change
in slot 0 and at least 2 for a change in slot 1. A pattern that misses the
rule loses the missing slots at the pins as filler slots. The first
vectors after ``START`` are not sustained until the FIFO has filled.

The FIFO depth of 16 follows from the credit loop. A vector counted out at
a decode returns its credit seven cycles later at the earliest (issue,
retiming, partition input, bank address, bank data, FIFO write and the
count update), so 14 entries are in flight at two per cycle, and the
remaining two entries hold the spare slots that hide a flow change.

4.5 Match-wait
--------------

A match-wait vector is issued with ``seq_hold``. The packer presents it
and then repeats it until the next entry reaches the FIFO. Every slot of a
held vector, its first presentation included, carries a match mark through
the expect delay. A marked slot matches when every channel compared in it
meets its expected code in every partition.

The sequencer counts a match only in a marked slot that presents the held
vector of the match-wait in progress. ``u_shadow`` tags each held vector
with its wait, and the tag travels with the slot address to the summary.
A marked slot of an earlier wait, still in the FIFO, the packer or the
return path, therefore never ends a new wait, however long the backlog.
For a match-wait pair latched at edge f, the held vector is presented at
edge f + 9 at the earliest, and the summary of that slot at edge
f + E + 13 is the earliest that can end the wait.

The sequencer issues nothing while it waits. On a match it latches the
pair at the next vector's address 6 edges after the edge that samples the
matching comparator levels at the partition's ``cmp_`` register, counting
both edges. The next vector then reaches the ``fmt_`` outputs 9 edges
later. Measured at the pins, the exit latency from the sampling edge to
the first new vector at the ``fmt_`` outputs is therefore 14 edges.

Without a match, the sequencer latches the pair at the target T + 3 edges
after the match-wait pair was latched, where T is the field, and sets
``STATUS.TIMEOUT``. A match and a timeout in the same cycle count as a
match. A match is possible only when T is at least the expect delay plus
11 cycles. Marked slots are never counted in the fail counters and never
logged.

4.6 Halt, stop and the stopped state
------------------------------------

``START`` clears the loop counters to 0 and empties the stack. A loop end
on a counter at 0 wraps it to 65,535 and branches. ``seq_start`` goes out
with the first entry of the pattern, or alone with ``seq_valid`` low when
the pattern ends before its first entry, so the fail counters are cleared
at every start. ``START`` is ignored while the sequencer runs or MBIST is
enabled.

A halt stops the sequencer after it issues the halt vector. ``CTRL.STOP``
stops it at once and sends ``seq_stop``, which empties the FIFO and the
packer. Every STOP sends ``seq_stop``, also when idle, and the rise of
MBIST enable acts as a STOP. ``STATUS.ABORTED`` is set only when a pattern
was running. An error in the pair after a match-wait exit leaves the held
vector repeating until ``CTRL.STOP``, which ends the repetition, keeps
``STATUS.ERROR`` and does not set ``ABORTED``.

``STATUS.STOPPED`` is set only when the sequencer is idle, the issue
pipeline, the FIFO and the packer are empty, the last presented vector's
compare result has returned and the fail log queue is written or emptied
by MBIST. Every access check, the status and the interrupt use this one
condition. It is 1 after reset.

5. Partition pipeline
=====================

5.1 FIFO and packer
-------------------

The FIFO holds single vectors: the 64-bit state word, the repeat field and
the hold flag. It takes one or two vectors per cycle and gives up to two.
An entry written at an edge can be taken by the packer in the cycle that
follows.

The packer presents two slots per cycle. It fills slot 0 and then slot 1
from the stream of vectors, each repeated R + 1 times, in FIFO order. For
example, vectors A with R = 2, B with R = 0 and C with R = 1 leave as
(A, A), (A, B), (C, C). A vector whose presentations run past slot 1
continues in slot 0 of the next cycle. A held vector is repeated after its
own presentations for as long as the FIFO is empty. When no vector is
available for a slot, the slot is a filler. The packer never waits to pair
a lone vector.

5.2 Filler slot
---------------

A filler slot keeps each channel's drive level and drive enable from that
channel's previous slot, turns the strobe off, selects timing set 0 and
compares nothing. The formatter's timing set 0 must therefore be set up
so that it makes no pulse. Before the first vector after reset, drive
level and drive enable are 0. After a halt or a stop every slot is a
filler.

5.3 State expansion
-------------------

Each partition has one 16-entry state map. Entry s gives the outputs of a
channel whose state is s.

=====  ===============  =================================================
bits   field            meaning
=====  ===============  =================================================
0      drive level      ``fmt_drive_level``
1      drive enable     ``fmt_drive_enable``
2      strobe enable    ``fmt_strobe_enable``
4:3    timing set       ``fmt_timing_set``
6:5    expected code    0 low, 1 high, 2 between, 3 not compared
=====  ===============  =================================================

The reset values are as follows. Every other state is off.

=====  =============  =======================
state  reset value    meaning
=====  =============  =======================
0      0x62           drive low
1      0x63           drive high
2      0x0C           compare low
3      0x2C           compare high
4      0x4C           compare between
5-15   0x60           off
=====  =============  =======================

Port bit 2c + s of a 1-bit ``fmt_`` port carries channel c in slot s;
``fmt_timing_set`` bits 2(2c + s) + 1 and 2(2c + s) do the same. The
outputs are registered.

5.4 Expect delay and compare
----------------------------

The comparator inputs give a 2-bit code per channel and slot: high alone
is code 1, low alone is code 0, neither is code 2, and both together never
match. ``EXPECT_DELAY`` holds E - 1, where E is the round trip from the
``fmt_`` output register to the ``cmp_`` input register, 1 to 16 cycles.
The slots presented at edge t are compared with the levels sampled at edge
t + E. A slot fails on a channel when its expected code, after inversion
(section 5.7), is not "not compared" and differs from the sampled code,
unless the channel is masked. The delay is one value for
all partitions, written by a broadcast, and the top keeps a copy.

A write of ``EXPECT_DELAY`` discards every slot held in the expect delay.
From the edge that loads the new value, a partition compares only slots
presented after that edge, and the top's slot-address ring counts an entry
only once it was written after the change. No slot presented before the
write is compared, counted, logged or taken as a match after it.

5.5 Fail return
---------------

A comparator level at a partition boundary reaches the sequencer's
next-address choice within six edges.

====  ==============================================  =====================
edge  register                                        place
====  ==============================================  =====================
1     ``cmp_`` input register                         partition, south edge
2     per-channel fail                                partition, compare
3     ``fail_mask`` and ``fail_match`` outputs        partition, north edge
4     retiming register                               top, north of the
                                                      partition
5     match and fail summary of four partitions       top, sequencer
6     next pair address latched by the SRAMs          top, sequencer
====  ==============================================  =====================

``fail_mask`` bit 2c + s is 1 when channel c fails in slot s of an
unmarked slot. ``fail_match`` bit s is 1 when slot s is marked and no
compared channel in it fails. Expect inversion and mask (section 5.7) act
inside edge 2, so they add no edge. The compare stage keeps at least
1.5 ns of setup slack at the slow corner for them.

5.6 Fail counters
-----------------

Each channel has a 16-bit fail counter that counts its failing unmarked
slots, up to two a cycle, and stops at 65,535. ``seq_start``, a write of
the counter's register and ``vrst_n`` clear it.

5.7 Expect inversion and mask
-----------------------------

Each partition has two 16-bit registers with one bit per channel,
``INVERT`` and ``MASK`` (interface, section 4.3). Bit c of partition p
acts on die channel 16p + c. Both are written and read over the
pattern-load bus and reset to 0 with ``vrst_n``. With both at 0 the
partition behaves exactly as without them. ``hrst_n`` alone leaves them
unchanged.

Inversion acts on the expected code of its channel after the expect
delay, in every slot, as the following table shows.

==============  ===============
expected code   with inversion
==============  ===============
0 low           1 high
1 high          0 low
2 between       2 between
3 not compared  3 not compared
==============  ===============

A filler slot has the code "not compared" and is therefore unchanged. A
marked slot is compared against the inverted code, and its match result
follows from that.

A masked channel never fails. Its ``fail_mask`` bits are 0, its fail
counter does not count, and it adds no bit to the channel mask of a fail
log record. A slot in which only masked channels fail gives no record and
no ``FLOG_LOST`` count. In a marked slot a masked channel counts as
matching, so a match-wait decides on the unmasked channels alone, and a
marked slot matches when every compared channel of the die is masked. A
mask bit overrides the inversion bit of the same channel.

Both registers act at edge 2 of the fail return (section 5.5) with no
added register, so the fail return stays at six edges. A write to either
is a configuration write, as for a state map entry: it gets ERROR while
``STATUS.STOPPED`` is 0, so the values never change while slots are in
flight. Reads are served at any time.

The two registers came as the ECO of release 1.0 and are part of the RTL
from release 2.0 on.

6. Fail log
===========

Every failing unmarked slot gives a 128-bit record, written to two
512x64 SRAMs at the same index.

==========  ======================================================
bits        content
==========  ======================================================
63:0        channel mask, bit 16p + c for channel c of partition p
111:64      cycle at which the slot was at the ``fmt_`` outputs
121:112     vector address
122         slot
127:123     0
==========  ======================================================

Up to two records arise in a cycle, slot 0 first, and a queue of eight
records takes bursts while the SRAMs write one record per cycle. The log
holds a gap-free list of the first failing slots of a pattern. A record is
refused when the queue cannot take it or when 512 records are stored. At
the first refused record logging stops, ``STATUS.FLOG_OVERFLOW`` is set
and every later failing slot, including the one refused, is counted in
``FLOG_LOST`` (32 bits, saturating). Exactly 512 failing slots therefore
fill the log without an overflow. The fail counters
keep counting. ``START`` clears the log.

7. Host interface
=================

7.1 AHB-Lite slave
------------------

The slave takes 32-bit word transfers in a 64 KB window on
``ahb_haddr[15:0]``. Other sizes, unmapped addresses and refused accesses
get a two-cycle ERROR response. Accesses to vclk targets pass the bridge
and add wait states. The register tables and access rules are in the
interface specification.

7.2 Bridge
----------

The bridge carries one access at a time between hclk and vclk with a
four-phase request and acknowledge through two-stage synchronizers. The
address, write data and write flag are held in registers that no reset
clears and that change only while the vclk half is idle. The vclk half
answers every request with an acknowledge. Its error flag has no reset and
changes only as an acknowledge rises, so it stays valid for as long as the
hclk half sees that acknowledge. Either reset clears both halves, each
through a synchronized copy of the other domain's reset. The vclk half
takes that copy as a synchronous abort, so an access that the vclk half
has accepted finishes and no other word is written.

The hclk half raises a request only from an idle handshake and ends the
access on the acknowledge of that request. It ends the access with ERROR
before the acknowledge only when it sees the vclk side in reset five or
more hclk cycles after it raised the request. ``vclk_ready`` reaches the
hclk half within three hclk cycles and stays low for two vclk cycles after
the vclk half leaves reset, so that half left the reset after the request
rose. A view of the reset any earlier may be of a reset that ended before
the request rose, and the access then waits for its acknowledge.

The vclk half refuses a request that it sees high as it leaves reset, and
in the same way a request raised while ``vrst_n`` is low or in the first
two vclk cycles after it rises, since it cannot tell such a request from
one left over the reset. It acknowledges the request with the error flag
set and does not carry it out. Such a refusal can reach the hclk half
after that half has ended the access. When the vclk side is seen in reset
within two hclk cycles of the end of an access and up again within four,
the next request therefore waits until the vclk side has been seen up for
three cycles. The late refusal then shows as a busy handshake and
completes no request.

The outcomes are these, for a read or a write to any vclk target, a
``vrst_n`` pulse of any width from the least width of section 2.2 at any
offset, and every mode in which host accesses are made:

* An access in flight when ``vrst_n`` is asserted gets ERROR, with two
  exceptions. One that the vclk half had already acknowledged, with the
  acknowledge through to the hclk half, ends with OKAY, and the reset then
  clears what it wrote to a register. One whose request had not yet
  passed the vclk half's synchronizer when a pulse shorter than that
  synchronizer ended, which only ``test_mode`` allows, completes normally.
  A write answered with ERROR may already have reached its target before
  the reset, and a memory keeps it, so the host writes it again.
* An access that starts while ``vrst_n`` is low, or in the first two vclk
  cycles after it rises, gets ERROR if the vclk side is still seen in reset
  or the request reaches the vclk half before it has seen the request low.
  Otherwise it completes normally.
* An ERROR response comes no later than ten hclk cycles after ``vrst_n``
  rises, an access that completes takes its normal time, apart from the
  wait for a late refusal, and the next access completes normally.

Both halves agree on every outcome. An access answered with OKAY was
carried out once, and an access answered with ERROR is not carried out
after the reset. The same outcomes hold for an access in the first hclk
cycle after either reset ends.

8. Memory BIST
==============

Each SRAM is tested through its BIST port with March C- at vclk speed, in
six elements and 10N operations with solid backgrounds:
up-or-down (w0), up (r0, w1), up (r1, w0), down (r0, w1), down (r1, w0),
up-or-down (r0). ``u_pbist`` tests the four vector SRAMs of its partition
and ``u_tbist`` the six SRAMs of the top. ``mbist_en`` is synchronized in
each controller. The controller holds the functional enable low, changes
``A_BIST_EN`` only with an idle cycle on each side, runs the test once
after ``mbist_en`` rises, and then holds ``mbist_done`` and, for any
mismatch, ``mbist_fail`` until ``mbist_en`` falls. The top's outputs
combine its own controller with the four partitions'. Every BIST pin of
the vector SRAMs is driven from a register. AHB memory accesses during
MBIST get ERROR. The SRAM contents after MBIST are all zeros.

The loader refuses memory accesses from the cycle after the top's
controller has synchronized the rise of ``mbist_en``. A memory access that
meets the rise is therefore refused with ERROR and not carried out, or it
was sent before the refusal and is carried out before any controller
takes its SRAM. Either way it is answered within the normal time of the
access, no access waits for the BIST, and none is carried out after it.
A partition's engine starts three cycles after its own synchronized rise,
because the top's synchronizer can resolve one cycle after the
partition's, so the last vector request that the loader sends reaches
the partition up to three cycles after that rise and is granted in the
next cycle. ``A_BIST_EN`` then rises two cycles after that grant.

Entering MBIST stops a running pattern. Each partition acts on its own
controller's synchronized ``mbist_en``: from that cycle until one cycle
after ``A_BIST_EN`` has fallen, no entry enters the FIFO and the FIFO and
packer are emptied, so no slot read while the BIST holds the banks
reaches the ``fmt_`` outputs and only fillers follow. The sequencer's STOP
arrives later and finds them empty. At the top, the synchronized rise of
``mbist_en`` empties the fail log's queue and clears ``FLOG_COUNT``,
``FLOG_LOST`` and ``STATUS.FLOG_OVERFLOW``, which read 0 during and after
MBIST. Records of the stopped pattern still in the compare pipeline are
dropped, and ``STATUS.STOPPED`` is set as soon as that pattern has
drained, while MBIST still runs.

9. Test
=======

Scan is full scan with muxed scan flops in chains of at most 700 flops,
none mixing clock domains. Each partition has ``scan_in[7:0]`` and
``scan_out[7:0]``, and the top passes partition p on ``scan_in[8p+7:8p]``
and uses ``scan_in[39:32]`` for its own chains. Clock gates are
``sg13g2_slgcp_1`` behind one wrapper, with ``scan_en`` on the test
enable.

10. Floorplan and size
======================

10.1 Size
---------

At 16 channels, the top of the sizing range, synthesis gives 18,969
cells (3,740 flops) in the partition and about 11,600 cells (3,433 flops)
at the top, with every planned unit present. The plan's estimates were
22,000 and 27,000 cells. The flop counts are near the plan, and the top's
combinational logic is smaller than the estimate assumed. The planned
sizes are therefore the measured ones, with nothing padded or cut.

Every level starts at no more than 62% utilization of its region. The
start counts the synthesized cells at the size of their scan twins and
the SRAMs. The region is the core of the partition, and at the top the
strip north of the partitions less the keep-out. Spare cells and the
cells that layout adds for repair are counted apart. Each outline is the
fewest whole rows of 3.78 um that bring the start to 62% or below, which
at these sizes puts it between 61.0% and 62.0% (section 10.7).

10.2 Partition
--------------

The partition is 880 x 1,397.3 um (1.230 mm2), with a core of 368 rows.
Its four 256x64 SRAMs are
turned to stand as columns in the north part, the even pair facing each
other across one channel and the odd pair across another, so that the
read logic sits in the channels and the data flows south to the FIFO,
packer, expansion and compare. The ``fmt_`` and ``cmp_`` pins are on the
south edge and every other pin on the north edge. The partition routes
signals on Metal1 to Metal5 and has its grid on Metal5 and TopMetal1,
whose straps reach the SRAMs' east-west Metal4 supply pins through
stacked vias.

10.3 Top
--------

The die is 3,600 x 1,816.9 um (6.54 mm2, 1.98 : 1). The four partitions
stand side by side along the south edge, 20 um apart and 10 um from the
side edges. The top's own region is the strip north of them less the
keep-out. The side margins, the gaps between partitions and the south
strip count as channels, each at most 40 um. The strip is the fewest
whole rows that bring the measured cell and SRAM area to 62% of that
region (379.7 um, 61.98%).

The strip holds, from west to east, the following.

=================================  ==========================================
x (um)                             content
=================================  ==========================================
20 to 400                          ``ahb_`` pins, AHB slave and bridge
407 to 1,280                       the four 256x32 instruction SRAMs as a
                                   2 x 2 cluster facing a 40 um channel for
                                   fetch and decode, with 40 um between its
                                   columns
1,400 to 1,700 (north 200 um)      keep-out
1,712 to 3,293                     the two 512x64 fail log SRAMs side by
                                   side, pins facing south
=================================  ==========================================

The sequencer lies south of the cluster and the keep-out, near the die's
center line, because the issue bus and the fail return reach all four
partitions. A 120 um passage between the cluster and the keep-out carries
the fetch channel's traffic to it. The keep-out's center is 250 um west of
the die's, so it stays off center, and it covers no gap between
partitions, where the top's TopMetal1 straps run. It holds no cells and no
signal or power shapes, and only TopMetal2 power straps cross it. Inputs
on the north edge keep off the SRAMs and stand nearest the partition pins
that they feed, because a wire over an SRAM to its input buffer breaks the
antenna rule. Outputs may cross the SRAMs.

10.4 South buffer strip
-----------------------

Every die port has a top buffer. The 896 ``fmt_`` and ``cmp_`` ports are
buffered in five rows (18.9 um) between the die's south edge and the
partitions. Each ``sg13g2_buf_2`` stands in line with its partition pin,
and 896 buffers of 2.4 um fill 538 um of row under each partition (12% of
the strip). The top's TopMetal2 straps are horizontal like the rails, so
they can tie at most two of the strip's six rails. The strip therefore has
its own 4 um TopMetal2 VDD and VSS pair and 82 TopMetal1 ties of 2 um,
about every 40 um in a gap between two south pins, down to every rail. The
straps in the gaps between partitions join the pair to the core grid.

10.5 Grid and budgets
---------------------

Partitions route signals on Metal1 to Metal5, and the top up to
TopMetal1, with TopMetal2 for its grid. Static IR drop is at most 3% per
rail, 1.5% in the partition and 1.5% at the top. The partition's port
budgets are derived from the top's paths in its constraints: 3.7 ns out
and 4.1 ns in at the south pins (the die's 3.2 ns and 3.6 ns with 0.5 ns
for the top's port buffer and its wires), 4.0 ns on the issue and
pattern-load buses, and 2.0 ns on the fail outputs, which the top's
retiming registers just north of the partition capture.


10.6 Spare cells
----------------

Both levels carry spare cells in their base layers, so that a fault found
after the base layers are released can be fixed in metal alone. They stand
in clusters of 15 spares, and each cluster has the following mix.

====================  =====  ==============================================
cell                  count  use
====================  =====  ==============================================
``sg13g2_inv_1``      3      inversion, polarity of a register's output
``sg13g2_buf_2``      1      buffering of a changed net
``sg13g2_buf_4``      1      buffering of a long changed net
``sg13g2_nand2_1``    3      two-input logic
``sg13g2_nor2_1``     2      two-input logic
``sg13g2_a21oi_1``    1      and-or term
``sg13g2_o21ai_1``    2      or-and term
``sg13g2_mux2_1``     1      a late signal on the select, a hold or a bypass
``sg13g2_sdfrbpq_1``  1      a new register, the design's own scan flop type
====================  =====  ==============================================

A cluster's 31 inputs are tied low through four ``sg13g2_tielo`` cells, at
most eight pins each to keep to the kit's fanout limit, and the flop's
``RESET_B`` is tied high through an ``sg13g2_tiehi``. A cluster therefore
holds 20 cells and 221 um2. Outputs are left open. Every spare and tie cell
is named ``spare_CLUSTER_INDEX_CELL``. The gates and ties are dont_touch,
so that no repair resizes, buffers or removes them. The flops are not,
because a dont_touch flop stops the clock tree builder.

A spare flop has its clock pin and its data and scan inputs tied low and
its reset tied inactive, so it holds 0 and draws no clock power. A fix
that needs it joins ``CLK`` to a leaf net of its domain's clock tree near
the flop, ``RESET_B`` to that domain's reset net and ``D`` to the new
logic, and keeps ``SCE`` and ``SCD`` tied, so the flop stays out of the
scan chains. The fix's record then lists it as an unscanned register and
the clock tree's new sink.

The count is derived from the level's cells, at 1% to 2% of them, as the
following table gives for the grids that the flow's settings name.

=========  ======  ================  ========  ========  =====  ======
level      cells   grid              regular   beside    cells  share
                                               units
=========  ======  ================  ========  ========  =====  ======
pgen_part  25,700  180 x 180 um      17        4         420    1.6%
pgen_top   17,700  400 x 100 um      9         6         300    1.7%
=========  ======  ================  ========  ========  =====  ======

The clusters lie on a regular grid over the logic area, where a grid point
counts when a 50 um window around it holds at least 40 standard cells
after global placement and a row free of macros, blockages and the top's
routing passage holds it. Of the points that count, the 17 in the
partition and the 9 at the top whose windows hold the most cells take a
cluster, so that the count stays fixed when placement spreads the logic
(release 2.0 had 27 and 19 clusters, 540 and 380 cells, because its
spread placement let more points count). Two more clusters stand beside each unit most
likely to change, at its own cells nearest its centre: the AHB slave,
bridge and loader at the top, and the compare stage and registers in the
partition. Detailed placement then legalizes them with the other cells.

The spares are placed after global placement, so they are not counted in
the 62% start of either level's region (section 10.1). They add their area
to the placed utilization.

The release 1.1 fix of the bridge (section 7.2) needs two inverters, three
``sg13g2_nand2_1``, two ``sg13g2_nor2_1`` and three ``sg13g2_mux2_1``, and
no flop, because the bridge's own abort flag carries the refusal. The two
clusters beside the bridge and one beside the AHB slave hold them.

10.7 Starting utilization and outline
-------------------------------------

The registers of the 300 Mvector/s grade raised the start to 62.5% in
the partition and 63.2% in the top's region on the outline of release
1.1. The library has no flop without a reset, synthesis keeps every
register, and the partition's mutant score sits at its bar, so the area
is not taken from the RTL. Release 2.1 takes what synthesis can give on
paths with slack, then derives the outline again from the measured area.

Synthesis runs at high effort. It trades the time left on each path for
area, and at high effort it also builds the netlist at medium effort and
keeps the better by its estimate of the layout, so the 6.666 ns clock
decides what it may take. The following table gives the result on the
specification's count (runs 25 and 26, ``make area-table``).

==========================  ============  ============
figure                      pgen_part     pgen_top
==========================  ============  ============
cells, release 2.0          19,038        11,966
cells, release 2.1          19,006        11,669
cells at scan size, 2.0     386,318 um2   313,815 um2
cells at scan size, 2.1     384,190 um2   311,823 um2
SRAMs                       372,722 um2   498,159 um2
start on the 2.0 outline    62.34%        63.08%
==========================  ============  ============

The cell counts include the SRAMs and, at the top, the four partitions.
The partition's height and the top's strip then grow by the fewest whole
rows that bring each start to 62% or below. The width, the channels, the
keep-out, the south buffer strip, the layers, the pin order on every
edge, the SRAMs' places relative to their edges, the grid's pitch and the
spare cells stay. The following table gives the outlines of releases 2.0,
2.1 and 2.3.

==========================  ==================  ==================  ==================
figure                      release 2.0         release 2.1         release 2.3
==========================  ==================  ==================  ==================
partition                   880 x 1,392.3 um    880 x 1,404.9 um    880 x 1,397.3 um
partition core rows         366                 370                 368
partition start             62.52%              61.85%              61.98%
top strip                   373.4 um            379.7 um            387.3 um
die                         3,600 x 1,798 um    3,600 x 1,816.9 um  3,600 x 1,816.9 um
die area                    6.473 mm2           6.541 mm2           6.541 mm2
top start                   63.23%              61.98%              61.81%
==========================  ==================  ==================  ==================

The die-area goals are at most 1.24 mm2 for the partition and 6.6 mm2
for the die. The floorplan stage of each level records the area that
its outline was sized from, and ``make check-floorplan`` holds the start
over the region to 61.0% to 62.0%, fails where one row fewer would still
reach 62%, and holds the spare cells at 420 in the partition and 300 at
the top.

11. The 300 Mvector/s grade
===========================

11.1 What changes
-----------------

The 300 Mvector/s grade runs vclk at 150 MHz (6.666 ns). With two vectors
per vclk cycle on every channel, the card presents 300 Mvector/s. One
layout is built and judged as two grades: ``pgen_part`` and ``pgen_top``
at 8 ns, and ``pgen_part_300`` and ``pgen_top_300`` at 6.666 ns. The bench
runs every configuration at that configuration's vclk period.

The constraints take the vclk period as a variable and derive every bound
that depends on it. The crossings between hclk and vclk and the paths from
the reset pins are bounded by the functional vclk period in every mode,
shift included, so they are 6.666 ns in the grade. The clocks of the grade
are the following.

=======  =========  ===========  ===================
mode     vclk       hclk         setup uncertainty
=======  =========  ===========  ===================
func     6.666 ns   10 ns        vclk 0.25, hclk 0.30
mbist    6.666 ns   10 ns        vclk 0.25, hclk 0.30
shift    40 ns      40 ns        vclk 0.25, hclk 0.30
=======  =========  ===========  ===================

Release 2.0 is the base of both grades. Its RTL holds the expect inversion
and mask (section 5.7) and the bridge's refusal of a request left over a
vclk reset (section 7.2), which releases 1.0 and 1.1 added as changes to
their layouts.

11.2 What stays
---------------

The grade keeps the outline, the pins and their order, the 22 SRAMs and
the three modes of the 250 Mvector/s grade. hclk stays at 100 MHz and scan
shift at 25 MHz. The hold uncertainty stays at 0.05 ns, the corners are
slow, typical and fast, and the early and late derates stay at 5%. The
die's port budgets keep their values in nanoseconds, so the time that they
leave inside the die shrinks by 1.334 ns.

The fail return takes at most six cycles (section 5.5), the next-address
loop keeps its two cycles (section 4.1), and the four partitions stay in
lockstep. Every level starts at 62% utilization of its region, and the
routing layers, the grid and the IR drop limit of section 10.5 are
unchanged.

11.3 Design changes for the grade
---------------------------------

The following changes make the layout meet 6.666 ns. They hold at 8 ns
as well, so both grades are judged on the same layout.

* The instruction SRAMs' read data drives only registers at their pins:
  the pair register and the BIST's capture register
  (``u_seq.ibist_capture``, clock-gated while no BIST read is due). The
  top's BIST reduces the captured word, not the SRAM outputs. The clock
  tree clocks the instruction SRAMs early, by about the hold time of their
  address pins, so the decode paths into the SRAMs need no hold padding.
  The early clock moves slack from the decode half of the two-cycle loop to
  the read half and adds none.
* The fail log SRAMs are clocked early against the registers that capture
  their read data, through a shorter branch of the clock tree (section
  11.6). Their functional reads serve only the AHB slave (section 11.5).
  Every functional input pin of these SRAMs is driven by a register, so the
  early clock takes nothing from the write and address paths.
* In the partition, ``pl_rdata`` is registered after its multiplexer, and
  the bridge's wait states take the extra cycle. At the top, the loader's
  choice of read data is pipelined within the bridge's access rules.
* The last register of each partition's reset chain stands just north of
  its partition, at the same depth for all four, so they leave reset in the
  same cycle. The partition's ``vrst_n`` budget shrinks to about 1.5 ns.
* ``scan_out``, ``mbist_done`` and ``mbist_fail`` keep their 5.0 ns budgets
  on vclk in func and mbist, which leave 1.42 ns inside the die at
  6.666 ns. Each leaves from a register at its pin.
* The flow's wire resistance, capacitance and via resistance are set to the
  sign-off extraction's values, and the difference between the two is
  measured on every routed layout.

11.4 SRAM timing
----------------

The SRAM figures below come from the kit's Liberty views of the three
macros at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V,
-55 C). The capture and launch registers are the design's scan flops,
``sg13g2_sdfrbpq_1`` and ``sg13g2_sdfrbpq_2``, taken from the standard-cell
views at 1.08 V, 125 C and at 1.32 V, -40 C, the kit's fast corner for the
cells. The script ``flow/sram_budget.py`` reads these views and prints
every table of this section.

Each budget counts from the ideal clock edge. It applies the 5% late
derate to the SRAM's clock to output, the setup uncertainty of vclk, and
the setup of the capture flop at its pin slew. The clock tree's latencies
and their derates come on top, and section 11.6 gives what the tree must
build. The clock slew at every SRAM clock pin is capped at 0.20 ns and the
load on each ``A_DOUT`` bit at 10 fF. Figures "at the caps" cover every
slew and load up to the caps, and figures over the whole table cover every
slew and load that the Liberty holds.

11.4.1 Read data
~~~~~~~~~~~~~~~~

Clock to output in ns, from ``A_CLK`` to ``A_DOUT``, rising or falling,
with the output slew at the capped load, is as follows.

======  ======  ============  ============  ===========
macro   corner  whole table   at the caps   slew at cap
======  ======  ============  ============  ===========
256x32  slow    5.02 to 5.44  5.02 to 5.22  0.082
256x32  fast    1.84 to 2.00  1.84 to 1.93  0.032
256x64  slow    5.04 to 5.46  5.04 to 5.24  0.082
256x64  fast    1.85 to 2.01  1.85 to 1.94  0.032
512x64  slow    6.31 to 6.73  6.31 to 6.50  0.082
512x64  fast    2.32 to 2.48  2.32 to 2.41  0.032
======  ======  ============  ============  =========== 

The capture flop's setup and hold in ns at its clock slew cap and at the
slowest ``A_DOUT`` slew, and its least clock to output, are the following.

======  =====  =====  =================
corner  setup  hold   clock to Q, least
======  =====  =====  =================
slow    0.30   -0.20  0.36
fast    0.11   -0.07  0.17
======  =====  =====  ================= 

The slack in ns of a read into the first register, with no logic between
the SRAM and the register and ideal clocks, is as follows. The hold slack
is at the fast corner with the 5% early derate and 0.05 ns uncertainty.

======  =====  ======  ==================  ==================  ==========
macro   mode   period  setup, whole table  setup, at the caps  hold, fast
======  =====  ======  ==================  ==================  ==========
256x32  func   6.666   0.40                0.63                1.77
256x32  mbist  6.666   0.40                0.63                1.77
256x32  shift  40.000  33.74               33.97               1.77
256x64  func   6.666   0.38                0.61                1.77
256x64  mbist  6.666   0.38                0.61                1.77
256x64  shift  40.000  33.71               33.94               1.77
512x64  func   6.666   -0.95               -0.71               2.22
512x64  mbist  6.666   -0.95               -0.71               2.22
512x64  shift  40.000  32.38               32.62               2.22
======  =====  ======  ==================  ==================  ========== 

The instruction SRAMs and the vector banks meet the period with 0.38 ns
or more over the whole table, before the pair register's and the bank
read register's multiplexers and wires take their share. The fail log
SRAMs miss it by 0.71 ns at the caps and by 0.95 ns over the whole table,
which their early clock covers (section 11.6). In shift every read has
more than 32 ns of slack.

11.4.2 Address, data, mask and enables
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The setup and hold ranges in ns of the inputs over the whole table are as
follows. Each functional pin and its BIST twin have the same tables. The
functional pins act in func, the BIST pins in mbist, and both in shift.

======  ===================  ==============  =============  =============  =============
macro   pins                 setup slow      hold slow      setup fast     hold fast
======  ===================  ==============  =============  =============  =============
256x32  A_ADDR, A_BIST_ADDR  -1.27 to -0.07  0.17 to 1.38   -0.54 to 0.11  -0.01 to 0.64
256x32  A_DIN, A_BIST_DIN    -0.96 to -0.22  0.33 to 1.08   -0.32 to 0.06  0.04 to 0.43
256x32  A_BM, A_BIST_BM      -0.96 to -0.22  0.33 to 1.08   -0.32 to 0.06  0.04 to 0.43
256x32  A_MEN, A_BIST_MEN    -0.21 to 0.97   -0.16 to 0.91  -0.17 to 0.51  -0.14 to 0.48
256x32  A_WEN, A_BIST_WEN    -0.22 to 0.97   -0.17 to 0.91  -0.17 to 0.50  -0.14 to 0.48
256x32  A_REN, A_BIST_REN    -0.61 to 0.65   -0.12 to 0.94  -0.30 to 0.38  -0.12 to 0.49
256x64  A_ADDR, A_BIST_ADDR  -1.27 to -0.07  0.17 to 1.38   -0.54 to 0.11  -0.01 to 0.64
256x64  A_DIN, A_BIST_DIN    -1.10 to -0.31  0.41 to 1.22   -0.37 to 0.03  0.07 to 0.48
256x64  A_BM, A_BIST_BM      -1.10 to -0.31  0.41 to 1.22   -0.37 to 0.03  0.07 to 0.48
256x64  A_MEN, A_BIST_MEN    -0.21 to 0.97   -0.16 to 0.91  -0.17 to 0.51  -0.14 to 0.48
256x64  A_WEN, A_BIST_WEN    -0.22 to 0.97   -0.17 to 0.91  -0.17 to 0.50  -0.14 to 0.48
256x64  A_REN, A_BIST_REN    -0.61 to 0.65   -0.12 to 0.94  -0.30 to 0.38  -0.12 to 0.49
512x64  A_ADDR, A_BIST_ADDR  -1.27 to -0.07  0.17 to 1.38   -0.54 to 0.11  -0.01 to 0.64
512x64  A_DIN, A_BIST_DIN    -1.10 to -0.31  0.41 to 1.22   -0.37 to 0.03  0.07 to 0.48
512x64  A_BM, A_BIST_BM      -1.10 to -0.31  0.41 to 1.22   -0.37 to 0.03  0.07 to 0.48
512x64  A_MEN, A_BIST_MEN    -0.21 to 0.97   -0.16 to 0.91  -0.17 to 0.51  -0.14 to 0.48
512x64  A_WEN, A_BIST_WEN    -0.22 to 0.97   -0.17 to 0.91  -0.17 to 0.50  -0.14 to 0.48
512x64  A_REN, A_BIST_REN    -0.61 to 0.65   -0.12 to 0.94  -0.30 to 0.38  -0.12 to 0.49
======  ===================  ==============  =============  =============  ============= 

``A_BIST_EN`` has no setup or hold arc in any of the three macros, so the
constraints bound it (section 11.6).

The next table gives, at the caps, the largest setup in ns and the time
left for the launching register's clock to output, the logic and the wires
at 6.666 ns (func and mbist) and at 40 ns (shift). The last two columns
give the hold padding that a path from a register straight to the pin
would need at each corner, after the register's least clock to output
with the 5% early derate and the 0.05 ns hold uncertainty. A path with
logic in it needs that much less.

======  ===================  ============  =============  ==========  =========  =========
macro   pins                 setup at cap  left at 6.666  left at 40  pad, slow  pad, fast
======  ===================  ============  =============  ==========  =========  =========
256x32  A_ADDR, A_BIST_ADDR  -0.07         6.49           39.82       0.73       0.39
256x32  A_DIN, A_BIST_DIN    -0.22         6.64           39.97       0.67       0.29
256x32  A_BM, A_BIST_BM      -0.22         6.64           39.97       0.67       0.29
256x32  A_MEN, A_BIST_MEN    0.97          5.44           38.78       0.26       0.23
256x32  A_WEN, A_BIST_WEN    0.97          5.45           38.78       0.25       0.23
256x32  A_REN, A_BIST_REN    0.65          5.77           39.10       0.29       0.24
256x64  A_ADDR, A_BIST_ADDR  -0.07         6.49           39.82       0.73       0.39
256x64  A_DIN, A_BIST_DIN    -0.31         6.72           40.06       0.82       0.34
256x64  A_BM, A_BIST_BM      -0.31         6.72           40.06       0.82       0.34
256x64  A_MEN, A_BIST_MEN    0.97          5.44           38.78       0.26       0.23
256x64  A_WEN, A_BIST_WEN    0.97          5.45           38.78       0.25       0.23
256x64  A_REN, A_BIST_REN    0.65          5.77           39.10       0.29       0.24
512x64  A_ADDR, A_BIST_ADDR  -0.07         6.49           39.82       0.73       0.39
512x64  A_DIN, A_BIST_DIN    -0.31         6.72           40.06       0.82       0.34
512x64  A_BM, A_BIST_BM      -0.31         6.72           40.06       0.82       0.34
512x64  A_MEN, A_BIST_MEN    0.97          5.44           38.78       0.26       0.23
512x64  A_WEN, A_BIST_WEN    0.97          5.45           38.78       0.25       0.23
512x64  A_REN, A_BIST_REN    0.65          5.77           39.10       0.29       0.24
======  ===================  ============  =============  ==========  =========  ========= 

Every input leaves at least 5.44 ns at 6.666 ns, and the enables are the
tightest. The address and data pins need up to 0.82 ns of padding at the
slow corner on a direct path. In the partitions the hold repair places it.
At the top the instruction SRAMs take it from their early clock, and the
fail log SRAMs from theirs.

11.5 Fail log reads
-------------------

The fail log SRAMs are read in two ways, and they are timed apart.

A functional read serves only the AHB slave, through the loader, and the
fail log is read only while ``STATUS.STOPPED`` is 1, when no record can
be written. The SRAMs latch the record's index at one edge and the read
data register at their pins takes the record at the next, as for any
single-cycle read. The read is timed in one cycle, which the early clock
of section 11.6 meets, so no multicycle path is kept and no assertion is
needed for one.

An at-speed MBIST read comes on consecutive cycles. The March engine reads
at every edge, the read data register takes each word at the next edge and
the compare takes it one edge later. No multicycle path applies, and the
read path of the 512x64 SRAM is met in mbist by its early clock alone. The
skew is accepted on the slack of sign-off's mbist endpoints.

If the clock tree cannot build and hold the early clock at every corner,
the fail log moves to macros that meet the period before routing, and the
reason is taken from the clock tree's report.

11.6 Clock tree
---------------

The clock tree builds the following skews and keeps to the following caps.
Skews are measured between clock pins at the slow corner with the maximum
RC extraction and the derates, the SRAM's clock counted late and the
register's early, unless a corner is named.

========================================================  ====
figure                                                    ns
========================================================  ====
fail log, early clock at least                            0.71
fail log, early clock at least over the whole table       0.95
fail log, early clock at most for A_DOUT hold             2.22
fail log, A_DOUT hold at the largest early clock          0.97
fail log, inputs left at the largest early clock          4.19
instruction, early clock for A_ADDR and A_REN hold, slow  0.73
instruction, early clock aimed at, slow                   0.74
instruction, read slack with the slow early clock         1.37
instruction, A_DOUT hold with the slow early clock        1.03
A_BIST_EN bound, instruction macros                       4.71
A_BIST_EN bound, fail log                                 4.19
A_BIST_EN bound, vector banks                             5.44
========================================================  ====

* The fail log SRAMs are clocked early against the registers capturing
  their read data by 0.75 ns to 1.25 ns. The least skew covers the 0.71 ns
  that the read misses at the caps, with 0.04 ns to spare. Over the whole
  table it misses by 0.95 ns, which is why the caps bind. At 1.25 ns the
  read data keeps 0.97 ns of hold at the fast corner, and each input path
  into the SRAMs keeps at least 4.19 ns.
* The instruction SRAMs are clocked early against the fetch and decode
  registers. At the slow corner the lead aims at 0.74 ns, inside 0.73 ns
  to 0.75 ns: 0.73 ns is the hold that their address and read enable pins
  need on a direct path, and a larger lead would take slack from the
  decode half with no gain. At 0.73 ns the read into the pair register has
  1.37 ns before its multiplexer and wires, and 1.03 ns of hold at the
  fast corner.
* The tree builds each early clock from a net of the macro's own branch
  and one buffer beside the macro. It chooses the net on the registers'
  mean arrival, measures the lead as the buffer goes in, moves the buffer
  up the branch while the lead is short or the net already drives eight
  loads, and puts trim buffers before it while the lead is long, never
  taking a lead under its least amount. On the global routes it trims
  again and takes the early buffer's size that gives the nearest lead. The fail
  log SRAMs take a lead of at least 1.10 ns there, because the routed
  wires shorten it by about 0.1 ns and their earliest read data register
  stands about 0.13 ns before the registers' mean. The instruction SRAMs
  are set 0.06 ns long on the tree and the global routes, because the
  trim stage on the routed top can only shorten a lead. It gives an
  aimed lead outside its window a detour on the early buffer's own
  output net, a slower buffer size once the detour is at its 500 um
  limit, and takes out a trim buffer in front of it while the lead is
  short. As built in run 32 the instruction SRAMs lead by 0.736 to
  0.742 ns at the slow corner, and the fail log SRAMs by 1.147 and
  1.176 ns (``make early-clocks``). Each lead is measured before the buffers that
  go in after it on the same branch load its nets, and the routed wires
  differ from the estimates, so between the builds of run 25 the routed
  leads of the instruction SRAMs ranged from 0.57 to 0.81 ns with the
  same settings.
* Each partition's clock pin is set so that the mean clock arrival at the
  partition's registers meets the mean at the top's own registers within
  0.03 ns at the slow corner, after the tree and again on the global
  routes. The partition's mean behind its pin comes from its own routed
  extraction, as a table against the pin's slew that is written beside
  each timing view, because the view gives only the earliest and latest
  register. Buffers of four sizes in front of the pin set the wait. The
  port budgets therefore count from one arrival whether the partitions
  are timed by their views or flat. In run 32, at the slow corner and on the
  extracted wires, the partitions' means stand 0.056 to 0.102 ns after
  the top's own.
* A lead taken from the tree's own branches shrinks with the buffers'
  delay to about 0.44 of its slow value at the fast corner, so no fast
  figure can be set apart from the slow one. The rule at the fast corner
  is therefore the paths' own: the address and read enable pins of the
  instruction SRAMs meet hold at the fast corner by sign-off's hold
  check, and the hold repair in line before them is counted by ``make
  early-clocks``. As built in run 26 that repair is no cell at any of the
  four SRAMs, with fast leads of 0.29 to 0.32 ns.
* The vector banks in the partitions have no early clock.
* The clock slew at every SRAM clock pin is at most 0.20 ns.
* Each ``A_DOUT`` bit carries at most 10 fF, its one register input and
  the wire to it.
* ``A_BIST_EN`` has no arc in the Liberty, so no timing check of the
  constraints reaches it. Its path from the BIST controller's enable
  register to the SRAM pin is bounded as strictly as the slowest enable
  pin under the early clock: 4.71 ns at the instruction SRAMs, 4.19 ns at
  the fail log SRAMs and 5.44 ns at the vector banks, counted from the
  ideal clock edge. ``make bist-enable`` extracts both routed levels at
  each corner, reports the latest arrival at every SRAM's ``A_BIST_EN``
  and fails on any over its bound. The controller's idle cycle on each side of a change
  is margin on top of this bound.

12. Power at the operating point
================================

12.1 Measurement window
-----------------------

Chip integration sizes the supply, the package and the static IR drop for
the power while patterns run. Sign-off therefore measures power, and the
static IR drop at that power, over the bench's workload window, from its
``workload_from_ns`` to its ``workload_to_ns``. At 8 ns that is 34,832 ns
to 48,648 ns, 1,728 cycles of the 57.9 us run. At 6.666 ns it is
34,303 ns to 45,815 ns of 54.1 us. The rest of the run loads patterns and
idles. Power is taken at the typical corner from the routed netlist with
its parasitics, and each partition counts at the top with its own run.

The following table gives release 2.1's layout measured both ways. The
whole-run figures come from run 26 and the window figures from run 27, on
the same layout.

==============  ==============  ==============  ==========  ==========
configuration   whole run       window          IR, run     IR, window
==============  ==============  ==============  ==========  ==========
pgen_part       12.47 mW        25.90 mW        0.041%      0.043%
pgen_part_300   14.40 mW        31.08 mW        0.049%      0.052%
pgen_top        66.84 mW        129.92 mW       0.062%      0.101%
pgen_top_300    77.36 mW        155.71 mW       0.074%      0.121%
==============  ==============  ==============  ==========  ==========

While vectors stream, each partition draws about twice its whole-run
average, and the top's own cells draw 26.31 mW against 16.94 mW. The top's
figure includes the four partitions at 25.90 mW each.

12.2 Registers that hold
------------------------

In the window an ungated ``sg13g2_sdfrbpq_1`` whose output never changes
draws 5.37 uW, nearly all of it on its clock pin, and an
``sg13g2_slgcp_1`` that stays off draws 1.87 uW (run 27, ``make
power-table``). A held flop behind a closed gate draws only leakage. The
saving of a group put behind gates is predicted from its window power P,
its flop count n, its gate count g and the share d of window cycles in
which the gates are expected to open:

    saving = P (1 - d) - g (1.87 uW + 12 uW d) - 1.5 uW n d

The second term is the gates' own draw, 12 uW being what an open gate adds
at 8 ns. The third is the clock buffers that the tree puts after a gate to
hold the 150 ps slew at the register pins, counted at 1.5 uW per flop
while open, which is the top's clock tree power over its flops. The
buffers that the gated flops no longer load in the main tree are not
counted, so the prediction is low by that much. At 6.666 ns the gate and
buffer terms are scaled by 1.2.

The following table gives the groups that load on few cycles of the
window, their power in run 27 at 250 Mvector/s, and the predicted
savings at both grades. The groups' load shares come from ``make
power-table``. None of them loads in the window but the issue copies,
whose sequencer issues in 57.8% of window cycles, and the slot-address
ring, each of whose 20 entries is written in one cycle of 20.

===========================  =====  ========  =====  =====  ========  ========
group                        flops  window    d      gates  saving    saving
                                    power                   250       300
===========================  =====  ========  =====  =====  ========  ========
fail log slot addresses      400    2,636 uW  0.05   20     2,365 uW  2,838 uW
fail log read data           128    691 uW    0      1      689 uW    827 uW
fail log fail cycle          48     258 uW    0      1      256 uW    307 uW
fail log lost count          32     176 uW    0      1      174 uW    209 uW
fail mask retiming           128    690 uW    0      4      682 uW    819 uW
sequencer load               42     227 uW    0      1      225 uW    270 uW
loader access                110    590 uW    0      3      584 uW    701 uW
host side on hclk            124    536 uW    0      4      528 uW    527 uW
issue copies, data fields    168    927 uW    0.578  4      210 uW    253 uW
top BIST                     59     316 uW    0      2      313 uW    375 uW
top, sum                     1,239  7,047 uW         41     6,026 uW  7,125 uW
pattern-load slave (each)    128    687 uW    0      4      679 uW    815 uW
===========================  =====  ========  =====  =====  ========  ========

The slot-address delay becomes a ring of 20 entries written one per cycle
and read at the expect delay's tap, as the partition's expect delay is.
Its write and read pointers add about 60 uW, counted in its saving. The
fail log's read data loads on a host read and through MBIST. The fail
cycle loads only where a fail record can be taken in the next cycle, and
the fail mask retiming register, in four gates of 32 flops beside the
partitions, only where a fail arrives or a held one must clear. The host side, the loader and the sequencer's load registers
load on their own accesses, the issue copies' data fields on a valid
issue, and the top's BIST only while MBIST is requested or active.

Groups that load in most window cycles are not gated. These are the
sequencer's cycle counter, its loop counters and the partition's
pipeline registers behind the bank reads. In the partition the
pattern-load slave alone reaches 0.1 mW, and it is taken only if the
partition's mutants still meet their bars (Hoyoso-PGEN verification,
section 3), since the bench is locked and the score sits at its bar.

12.3 Power target
-----------------

The release's target is release 2.1's window power less the predicted
savings. The following table gives it at each grade.

================  ============  ============  ============
configuration     release 2.1   saving        target
================  ============  ============  ============
pgen_part         25.90 mW      0.68 mW       25.22 mW
pgen_part_300     31.08 mW      0.82 mW       30.27 mW
pgen_top          129.92 mW     8.74 mW       121.18 mW
pgen_top_300      155.71 mW     10.39 mW      145.32 mW
================  ============  ============  ============

The top's saving is its own groups' and four times the partition's. A
group that falls short of its prediction is named in the run record of
the release with its measured saving and the cause.

12.4 Clock gates
----------------

The following table gives the gates added for this release. Each is the
design's own gate wrapper, whose test enable is ``scan_en``, so scan shift
clocks every flop, and which opens during reset. No port, budget, fail
return latency, loop timing or fail log record changes.

============================  ============================  ==========================================
gate                          flops behind it               opens when
============================  ============================  ==========================================
``u_flog.g_slot[k]``          slot pair k of 20 (40)        the ring's write pointer is k
``u_flog.u_read_gate``        read data (128)               a read's data returns, or MBIST is active
``u_flog.u_cycle_gate``       fail cycle (48)               a fail mask arrives for the next cycle
``u_flog.u_lost_gate``        lost count (32)               the log is cleared or a record is refused
``g_fail_retime[p]``          fail masks of partition p     a fail arrives or a held one must clear
                              (32)
``u_seq.u_load_gate``         instruction write (42)        the loader writes an instruction word
``u_loader.u_access_gate``    access address and data       an access arrives from the bridge
``u_loader.u_choice_gate``    read choice                   an access finishes
``u_loader.u_response_gate``  response data                 a response is complete
``u_ahb.u_address_gate``      address phase (hclk)          a transfer is taken while idle
``u_ahb.u_scratch_gate``      scratch register (hclk)       the scratch register is written
``u_ahb.u_rdata_gate``        read data (hclk)              read data is returned
``u_bridge.u_payload_gate``   payload (hclk)                a request starts
``g_issue[p]``                issue data of partition p     the sequencer issues
                              (42)
``u_tbist.u_march_gate``      both march engines            MBIST is requested, active or draining
``u_plslave.u_rdata_gate``    ``pl_rdata`` (32)             a read is pending or answered
``u_plslave.u_read_gate``     read word (32)                a register is read
``u_plslave.u_invert_gate``   ``INVERT`` (16)               ``INVERT`` is written
``u_plslave.u_mask_gate``     ``MASK`` (16)                 ``MASK`` is written
``u_plslave.u_strobe_gate``   write selects (35)            a register write arrives or a select is set
============================  ============================  ==========================================

Release 2.3 adds four gates in the partition, in the same wrapper.

============================  ============================  ==========================================
gate                          flops behind it               opens when
============================  ============================  ==========================================
``u_edelay.u_written_gate``   entries written since the     ``EXPECT_DELAY`` is written, or the count
                              last delay write (5)          is below its limit
``u_plslave.u_payload_gate``  request address and data      a pattern-load access arrives; shut in
                              (44)                          reset, so the payload holds
``u_pbist.u_control_gate``    BIST enables (4)              MBIST is active
``u_pbist.u_payload_gate``    BIST address and data (9)     MBIST is active; shut in reset
============================  ============================  ==========================================

The slot-address ring keeps the shift register's value at every tap. Its
entries reset to 0, as the stages did, and its read pointer is registered
from the next write pointer and the next expect delay, so that the tap
follows a delay write at the same edge as the delay itself. The fail
cycle's enable is the OR of the 128 fail mask bits at the partitions'
pins, which feeds a gate only and stays off the fail return.
