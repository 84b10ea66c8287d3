=========================================
Run 06: first sign-off of the partition
=========================================

The whole sign-off ran on the routed partition of 13:00 (commit ``9407646``
of the RTL, flow of that hour), from a copy of its build folder, in 25
minutes with 6 cores.

The first attempt stopped in every layout check, before any figure:

::

  [WARNING ODB-0167] error: cannot file VIA GENERATE rule in technology (viaTop1Array).
  [ERROR ODB-0421] DEF parser returns an error!

The flow builds the layout from the kit's own technology LEF, whose
generated via rules the grid uses, while the sign-off reads a platform copy
of that LEF with other rule names. The configurations now name the kit's
technology, cell and SRAM LEFs, so that both read the same views.

The second run gave these results.

==============  =======  ==================================================
check           result   cause
==============  =======  ==================================================
slack           pass     setup +0.785 ns, hold +0.138 ns over 63 items
clocks          pass
electrical      pass
routing         pass     no marker
drc             pass     no marker, density not checked
lvs             pass
antenna         pass
mutants         pass     26 of 30, 18 of 20 in control logic
coverage        pass
bench           pass
gatesim         fail     the final netlist does not read (below)
parasitics      fail     483 scan enable nets without parasitics
equiv, rtl      fail     the final netlist does not read
structure       fail     the final netlist does not read
crossings       fail     the final netlist does not read
power, ir       fail     the final netlist does not read
sdc             fail     the configuration had no port budgets
==============  =======  ==================================================

The scan enable tree named each buffer and its output net alike, which a
Verilog netlist cannot hold:

::

  ERROR: Cannot add cell `\scan_tree_0_1' because a signal with the same
  name was already created

The buffers now take a suffix of their own. The partition's port budgets,
derived from the top's paths, were added to its configuration. Both fixes go
into the next run.
