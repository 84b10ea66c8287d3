==========================================================
Run 20: release 1.1's layout timed at 6.666 ns
==========================================================

1. What was run
===============

Release 1.1 (commit ``573c65a``) was built afresh on this machine with
``make final eco-final fix-final THREADS=8`` in a clean clone. The routed
layouts that shipped, the partition with the expect inversion and mask and
the top with the bridge fix, were then timed by the sign-off command's
slack check alone at 6.666 ns. The only change was to the clone's copies of
the two SDC files, whose vclk period and whose crossing and reset bounds
were set to 6.666 ns. The partition's port budgets were left at their 8 ns
values, as the grade's first timing asks. The sign-off extraction was used
throughout (rule file of the kit, cut resistances of the kit's LEF,
capacitance scaled by 1.12 at the slow corner and 0.88 at the fast one).

2. Results by class
===================

The failing endpoints of func and mbist at the slow corner were sorted by
``flow/path_classes.py``. The table below gives its output for the top,
whose two modes fail on the same endpoints.

=============================  ========  =========  ==============================================
class                          worst ns  endpoints  worst path
=============================  ========  =========  ==============================================
loader read choice             -0.984    24         ``u_loader.phase[2]`` to ``access_rdata[30]``
scan and test ports            -0.893    65         ``scan_in[39]`` to ``u_flog.read_data[44]``
fail log reads                 -0.741    128        ``u_flog_info`` A_DOUT to ``u_flog.read_data``
instruction reads              -0.557    8          ``u_iram_e1`` A_DOUT to ``u_tbist.imem_ones[1]``
crossings                      -0.529    2          ``u_tbist.bist_seen`` to ``u_bridge.aborted``
next-address loop              -0.470    25         ``u_seq.pair_odd[9]`` to ``u_seq.fetch_even[2]``
other                          -0.398    18         ``u_flog.queue_count`` to itself
issue bus                      -0.338    10         ``u_shadow.u_vfifo.read_ptr`` to ``u_pack.rest``
pattern-load bus               -0.299    3          ``u_loader.wdata[4]`` to ``u_part3/pl_wdata[4]``
=============================  ========  =========  ==============================================

The partition fails in three classes.

=============================  ========  =========  ==============================================
class                          worst ns  endpoints  worst path
=============================  ========  =========  ==============================================
reset recovery                 -1.076    3,545      ``vrst_n`` to ``u_vfifo`` entry clock gate
partition pl_rdata             -1.034    15         ``u_plslave.req_addr[0]`` to ``pl_rdata[3]``
partition register decode      -0.906    29         ``u_plslave.req_addr[0]`` to ``channel_mask[7]``
scan and test ports            -0.031    1          ``scan_in[3]`` to a ``u_vfifo`` entry
=============================  ========  =========  ==============================================

The top also missed its partition view's minimum period by 0.663 ns, since
the view was written from a layout timed at 8 ns, and ``scan_out`` missed
its 5.0 ns output budget by 0.603 ns. Hold was +0.028 ns at the top and
+0.144 ns in the partition, as at 8 ns.

3. The next-address loop
========================

Timed as one two-cycle budget, the loop's halves were -0.462 ns (read of
``u_iram_e0`` into ``pair_even[28]``) and -0.470 ns (decode from
``pair_odd[9]`` into ``fetch_even[2]``), or -0.932 ns for the two cycles
together. The read half carries the BIST reductions on A_DOUT, and the
decode half carries the hold padding in front of A_ADDR. The layout was
placed and repaired for 8 ns, so no repair acted on these paths.

4. Changes that followed
========================

Each class above has its change in the grade's section of the
specification: the loader's read choice and ``pl_rdata`` are pipelined,
the register decode is registered, the last reset stage of each partition
moves north of it, the fail log and instruction SRAMs are clocked early,
A_DOUT drives the pair register alone, and each partition chain passes a
top flop at its scan pins. The layout itself is rebuilt at 6.666 ns.

Not checked in this run: the other sign-off checks, the fast corner's
setup, and flat timing across the levels.
