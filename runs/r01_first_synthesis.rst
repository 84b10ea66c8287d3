====================================
Run 01: first synthesis and sizing
====================================

Both levels were synthesized at full size at 8 ns against the slow corner
(``slow_1p08V_125C``) with the SRAMs' Liberty and the technology LEF for the
wire estimate. Registers keep their names and polarity.

The following counts were read from ``build/LEVEL/reports/synth_counts.txt``.

=========  ===========  ========================  =======  ======  ======
level      cells        logic cells (no buffers,  flops    plan    limit
                        no ties)
=========  ===========  ========================  =======  ======  ======
pgen_part  18,557       16,758                    3,740    22,000  44,000
pgen_top   11,590       10,869                    3,433    27,000  54,000
=========  ===========  ========================  =======  ======  ======

``CHANNELS`` stays at 16. It is the top of the accepted range of 8 to 16, and
it is already the value nearest the planned 22,000 cells of a partition. The
partition's flops are 4% over the planned 3,600, because the expect delay
holds an output register and two match marks per entry (17 x 66 bits) and each
vector SRAM has its own read data register at its pins. The top is at 43% of
its plan. Nothing was added to reach the plan.

The cell area of the partition after synthesis was about 320,000 um2 against
the planned 418,000 um2, so the partition outline of 880 x 1,450 um shrinks to
880 x 1,385 um at 62% utilization (run 02).
