==================================
Hoyoso-PGEN interface
==================================

1. Top ports
============

All ports of ``pgen_top`` are listed below. Port bit 2c + s of a 1-bit
channel port carries channel c (0 to 63) in slot s, and slot 0 is the
earlier vector.

=====================  =====  ====  ===============================================
port                   width  dir   function
=====================  =====  ====  ===============================================
vclk                   1      in    vector clock, 8 ns
hclk                   1      in    AHB clock, 10 ns, asynchronous to vclk
vrst_n                 1      in    vclk domain reset, active low
hrst_n                 1      in    hclk domain reset, active low
test_mode              1      in    scan test mode, static
scan_en                1      in    scan shift enable, static in each mode
mbist_en               1      in    memory BIST enable, static in each mode
scan_in                40     in    chain inputs, 8p+7:8p partition p, 39:32 top
scan_out               40     out   chain outputs, same order
mbist_done             1      out   every BIST controller has finished
mbist_fail             1      out   some BIST controller found a mismatch
ahb_hsel               1      in    AHB-Lite slave select
ahb_haddr              16     in    byte address
ahb_htrans             2      in    transfer type
ahb_hwrite             1      in    write
ahb_hsize              3      in    transfer size, only 2 (word) is accepted
ahb_hwdata             32     in    write data
ahb_hready             1      in    bus ready in
ahb_hrdata             32     out   read data
ahb_hreadyout          1      out   slave ready
ahb_hresp              1      out   0 OKAY, 1 ERROR
irq                    1      out   interrupt, active high, hclk
fmt_drive_level        128    out   drive level per channel and slot
fmt_drive_enable       128    out   drive enable per channel and slot
fmt_strobe_enable      128    out   strobe enable per channel and slot
fmt_timing_set         256    out   timing set, bits 2(2c+s)+1:2(2c+s)
cmp_high               128    in    pin above the high threshold
cmp_low                128    in    pin below the low threshold
=====================  =====  ====  ===============================================

Every ``fmt_`` output changes only at a vclk edge. Every ``cmp_`` input is
sampled at a vclk edge.

2. Partition ports
==================

The partition has the ``fmt_`` and ``cmp_`` ports of its 16 channels
(widths 32, 32, 32, 64, 32 and 32), the clock, reset, test and MBIST ports
of the top with ``scan_in[7:0]`` and ``scan_out[7:0]``, and the buses
below. Its ``vrst_n`` comes from a top register, so it is synchronous to
vclk.

=============  =====  ====  ==================================================
port           width  dir   function
=============  =====  ====  ==================================================
seq_valid      1      in    issue bus, see the specification, section 4.2
seq_addr       10     in
seq_two        1      in
seq_repeat0    16     in
seq_repeat1    16     in
seq_hold       1      in
seq_start      1      in
seq_stop       1      in
pl_valid       1      in    pattern-load request to this partition
pl_write       1      in    1 write, 0 read
pl_addr        12     in    word address in the partition
pl_wdata       32     in    write data
pl_ack         1      out   request done, read data valid
pl_rdata       32     out   read data, 0 when pl_ack is 0
fail_mask      32     out   failing unmarked slots, bit 2c+s
fail_match     2      out   marked slot s matched
=============  =====  ====  ==================================================

2.1 Pattern-load bus
--------------------

The loader raises ``pl_valid`` for exactly one cycle with ``pl_write``,
``pl_addr`` and ``pl_wdata``. The partition answers with ``pl_ack`` high
for one cycle, two to six cycles later, with the read data on
``pl_rdata`` in that cycle. The loader has at most one request in flight
to a partition. A broadcast raises ``pl_valid`` to all four partitions in
the same cycle and is done when every partition has answered.

``pl_addr[11]`` chooses the space. With bit 11 set, bits 10:1 are the
vector and bit 0 the half of its 64-bit word (0 for bits 31:0). A write
changes only that half through the SRAM bit mask. With bit 11 clear, bits
7:0 are a register word.

The vector banks serve the issue bus first. A vector access waits while
the bank is read for the issue bus, which does not happen in normal use,
since the top sends vector accesses only while the pattern is stopped.

Let e be the first vclk edge at which the partition's synchronizer takes
``mbist_en`` as high, and g the first edge at which it takes it as low
again. A vector request whose ``pl_valid`` is sampled at edge e + 4 or
earlier is carried out before the BIST takes the banks. A vector request
that is sampled later, while the BIST holds the banks, is answered two
cycles after ``pl_valid`` without an SRAM access, a read with 0. The
banks are free again from edge g + 2 after a complete march, and from
edge g + 7 at the latest after a march left early. The top sends no
vector request that arrives while the BIST holds the banks
(specification, section 8).

3. Address map
==============

The AHB window is 64 KB. Every target takes word transfers only.

================  ====================  ======  =============================
address           target                domain  when accepted
================  ====================  ======  =============================
0x0000 - 0x00FF   hclk registers        hclk    always
0x0100 - 0x01FF   sequencer registers   vclk    vclk side out of reset
0x1000 - 0x1FFF   instruction memory    vclk    stopped, no MBIST
0x2000 - 0x3FFF   fail log, read        vclk    stopped, no MBIST
0x4000 - 0x4FFF   partition registers   vclk    vclk side out of reset
0x8000 - 0xFFFF   vector memory         vclk    stopped, no MBIST
all other         none                          never
================  ====================  ======  =============================

The instruction of vector v is at 0x1000 + 4v. Record r of the fail log is
at 0x2000 + 16r, with the channel mask in words 0 and 1, cycle bits 31:0
in word 2 and cycle bits 47:32 with the vector address at bits 25:16 and
the slot at bit 26 in word 3. The fail log is read only, and a write to it
gets ERROR. Partition p's registers start at 0x4000 + 0x400p. Vector v of
partition p is at 0x8000 + 0x2000p + 8v, bits 31:0 first.

Accesses are refused with ERROR in these cases:

* a size other than word, or an unmapped address,
* a vclk target while the vclk side is in reset,
* a vclk target whose access is in flight when ``vrst_n`` is asserted and
  whose acknowledge has not reached the bridge's hclk half, or whose
  request reaches the bridge's vclk half before that half has seen the
  request low after a vclk reset of at least the least width of
  specification, section 2.2 (specification, section 7.2),
* a memory target while ``STATUS.STOPPED`` is 0 or MBIST is enabled,
* a write to ``START_ADDR``, ``EXPECT_DELAY``, a state map entry,
  ``INVERT`` or ``MASK`` while ``STATUS.STOPPED`` is 0,
* ``CTRL.START`` while ``STATUS.STOPPED`` is 0 or MBIST is enabled,
* a write to the fail log or to a partition's ``EXPECT_DELAY``.

A write to another read-only register is ignored, and a read of a
write-only bit gives 0. Offsets 0x014 to 0x0FC and 0x124 to 0x1FC are
unmapped. Inside a partition's window, words without a register read 0.
If ``START`` and ``STOP`` are written together, only ``START`` acts. Every
register resets to 0 unless its table gives another value.

4. Registers
============

4.1 hclk registers
------------------

==========  ============  ======  =============================================
offset      name          access  content
==========  ============  ======  =============================================
0x000       ID            R       0x50474E31
0x004       SCRATCH       RW      32 bits, reset 0
0x008       IRQ_ENABLE    RW      bit 0 stopped, bit 1 error, bit 2 MBIST done
0x00C       IRQ_STATUS    R/W1C   same bits, set on the rising edge of the
                                  synchronized status bit. The synchronized
                                  bits are 0 in reset, so a status bit that
                                  is 1 when ``hrst_n`` ends sets its
                                  ``IRQ_STATUS`` bit.
0x010       HSTATUS       R       bit 0 vclk side in reset, bit 1 access in
                                  flight (a read always sees 0)
==========  ============  ======  =============================================

``irq`` is high while any bit is set in both ``IRQ_ENABLE`` and
``IRQ_STATUS``. After a power-up reset ``IRQ_STATUS`` reads 0x1.

4.2 Sequencer registers
-----------------------

==========  ============  ======  =============================================
offset      name          access  content
==========  ============  ======  =============================================
0x100       CTRL          W       bit 0 START, bit 1 STOP
0x104       START_ADDR    RW      bits 9:0, first vector of the pattern
0x108       STATUS        R       see below
0x10C       ERROR         R       bits 3:0 code, bits 25:16 address,
                                  cleared by START
0x110       EXPECT_DELAY  RW      bits 3:0, round trip minus one; a write is
                                  broadcast to every partition
0x114       FLOG_COUNT    R       bits 9:0, records stored (0 to 512),
                                  0 after MBIST
0x118       FLOG_LOST     R       failing slots not logged, saturating,
                                  0 after MBIST
0x11C       CYCLE_LO      R       cycle counter bits 31:0
0x120       CYCLE_HI      R       cycle counter bits 47:32
==========  ============  ======  =============================================

The cycle counter is 0 at the edge at which the first pair is latched and
counts every vclk cycle until ``STATUS.STOPPED`` is set.

=====  ==============  ================================================
bit    name            meaning
=====  ==============  ================================================
0      RUNNING         the sequencer fetches, issues or waits
1      STOPPED         idle and drained (specification, section 4.6)
2      HALTED          the last pattern ended at a halt
3      ERROR           the last pattern ended at an error
4      MATCH_WAIT      the sequencer waits for a match
5      TIMEOUT         a match-wait of the last pattern timed out
6      FLOG_OVERFLOW   the fail log stopped logging
7      MBIST_DONE      ``mbist_done``
8      MBIST_FAIL      ``mbist_fail``
9      ABORTED         the last pattern ended at ``CTRL.STOP``
=====  ==============  ================================================

4.3 Partition registers
-----------------------

Offsets are from the partition's base, in bytes, and equal four times the
word address on the pattern-load bus.

==============  ============  ======  =========================================
offset          name          access  content
==============  ============  ======  =========================================
0x000 - 0x03C   MAP0-MAP15    RW      state map entry, bits 6:0
0x040           EXPECT_DELAY  R       bits 3:0, written only by the top's
                                      broadcast, a pattern-load write to
                                      word 0x10
0x044           PSTATUS       R       bit 0 FIFO overflow seen (never in use)
0x080 - 0x0BC   COUNT0-15     R/W     fail counter of a channel, bits 15:0;
                                      any write clears it
0x100           INVERT        RW      bits 15:0, bit c inverts the expected
                                      code of channel c
0x104           MASK          RW      bits 15:0, bit c masks channel c
0x108 - 0x1FC   reserved      R/W     reads 0, writes are ignored
==============  ============  ======  =========================================

Bits 31:16 of ``INVERT`` and ``MASK`` read 0. Both registers are part of
the RTL from release 2.0 on (specification, section 5.7). In release 1.0's
frozen database their offsets were reserved.

5. Where requests meet
======================

The outcome, or the rule that makes the order free, is fixed for every
case in which two requests can meet on one address or resource.

===================================  ==============================================
case                                 outcome
===================================  ==============================================
AHB access against a running         Memory accesses and configuration writes get
pattern                              ERROR until ``STATUS.STOPPED``; register reads
                                     and fail counter reads are served at any time.
Bridge against either reset          An access in flight at ``vrst_n`` ends with
                                     ERROR, unless its acknowledge had reached
                                     the hclk half or, in ``test_mode``, the pulse
                                     ended before its request reached the vclk
                                     half. Both halves agree on the outcome, a
                                     write answered with ERROR is not carried out
                                     after the reset, and the next access
                                     completes normally. At ``hrst_n`` the access
                                     is dropped; a vclk access already accepted
                                     finishes, and no other word is written.
Fail log reads against logging       Reads are accepted only while stopped, when
                                     the queue is empty and no record can arise.
MBIST against functional access      AHB memory accesses and ``START`` get ERROR
                                     while ``mbist_en`` is high. A memory access
                                     that meets its rise gets ERROR and is not
                                     carried out, or it is carried out before
                                     the BIST takes its SRAM and answered OKAY,
                                     within the access's normal time. Every
                                     SRAM word is 0 after MBIST. Entering MBIST
                                     stops a running pattern.
Pattern-load bus against issue bus   Vector accesses are sent only while stopped;
                                     a bank read for the issue bus goes first.
Slot 0 and slot 1 of one pair        Both execute; slot 0's flow change wins.
Match and timeout in one cycle       The match wins.
Two failing slots in one cycle       Slot 0 is logged first.
===================================  ==============================================
