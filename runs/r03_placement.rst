==================================
Run 03: placement and port buffers
==================================

The first placements at 8 ns met timing in the partition and missed at the
top.

::

  pgen_top func slow: worst -0.573 ns, endpoint mbist_done (output, 5.0 ns budget)
  u_part3/mbist_done  clock to output 1.63 ns at 0.14 pF, slew 0.90 ns

The partition drove ``mbist_done`` from a small gate sized for the 20 fF of
its own constraints, and the top combined the four partitions' outputs with
gates straight into a pin 1.8 mm from ``u_part3``. Two fixes followed. The
flow buffers every switching port, as the sign-off also asks, except the
south ports that are wired straight to a partition pin; buffering those too
pulled 896 buffers into the north strip and gave 11,683 congested edges. The
top RTL registers ``mbist_done`` and ``mbist_fail`` before the pins.

Placement regions for the AHB slave and the sequencer were tried and
dropped. They acted as fences for every other cell, gave -0.824 ns and 6,177
congested edges.

==============================  =========  =========  =========
figure                          first      buffers    register
==============================  =========  =========  =========
pgen_part func worst slack      +0.779     +1.238     +1.328
pgen_top func worst slack       -0.573     -0.337     +0.237
pgen_top congested edges        47         103        103
==============================  =========  =========  =========
