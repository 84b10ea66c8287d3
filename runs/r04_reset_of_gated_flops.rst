======================================
Run 04: reset of clock-gated flops
======================================

The bench's ``loadback`` run failed on the first read of a state map:

::

  BENCH ERROR [loadback/] vclk 80: state map 0 of partition 0 reset value at
  0x4000: expected 0x00000062, read 0x00000000 (mask 0x0000007f)

With random starts, ``STATUS.STOPPED`` also read 0 after reset and
``FLOG_OVERFLOW`` was set on some seeds. The partition's reset comes from top
registers, which start at 0 in the two-state simulator, so the reset net
never falls. Flops behind a closed clock gate then saw neither a reset edge
nor a clock edge. The clock-gate wrapper now opens the gate while the reset
is asserted. After the change all eleven bench runs pass in Verilator and in
four-state simulation.
