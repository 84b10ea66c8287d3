=====================================
Run 02: floorplans and power grids
=====================================

Partition grid
==============

The first partition grid had Metal1 rails, Metal5 straps and TopMetal1
straps, with a separate macro grid over the turned SRAMs. pdngen stopped:

::

  [ERROR PDN-0179] Unable to repair all channels.
  Remaining channel ... on Metal1 for nets: VDD

Metal5 runs horizontally like the rails, so the rails had no strap across
them, and the macro grid's own straps were islands. The grid now has the
rails, TopMetal1 straps of 2.2 um at a 30.24 um pitch, shorter than the
shortest SRAM supply band of 38.8 um, and stacked vias from TopMetal1 down to
the SRAMs' Metal4 pins. ``flow/check_macro_supply.tcl`` found every supply
pin shape under a via (VDD! 68 of 68, VDDARRAY! 64 of 64 and VSS! 68 of 68
per SRAM), and it failed as it should on a grid without the macro
connection (0 of 68 VDD! shapes reached).

Top grid
========

The top grid failed twice with ``PSM-0069 Check connectivity failed on
VSS``. The partition LEF covered TopMetal1 with an obstruction, so no
TopVia2 landed on the partition's supply pins, and once it did, the TopMetal2
straps over the partitions reached the rest of the grid only through the
partitions. The abstract now drops the TopMetal1 obstruction, and a pair of
TopMetal1 straps runs down each gap between partitions. The keep-out holds no
rail, strap or via, and only TopMetal2 crosses it.

Top congestion
==============

With the two fail log SRAMs facing across a 40 um channel, the trial global
route after placement showed 1,148 congested gcell edges, 645 of them inside
that channel, where about 700 signals of the two SRAMs meet. A 90 um channel
left 50 congested edges. The die grew from 3,600 x 1,835.8 um to
3,600 x 1,888.7 um (6.61 to 6.80 mm2).

===========================  =======  =======
figure                       before   after
===========================  =======  =======
congested edges (top)        1,148    50
die area (mm2)               6.61     6.80
===========================  =======  =======

The top's region utilization is 0.47 against the 62% start, because the
strip height follows the stacked fail log SRAMs and their channel and the top
logic is below its plan. This miss is listed as pending.
