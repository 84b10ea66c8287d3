# ----------------------------------------------------------------------------
# pgen_part.sdc : partition timing constraints by mode
# ----------------------------------------------------------------------------

source /opt/signoff/sdc.tcl

# Mode: a mode file names it, else sign-off's variable, else the flow's variant
if {[info exists sdc_mode]} {
    set mode $sdc_mode
    unset sdc_mode
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func mbist shift flow}} {
    error "pgen_part.sdc: unknown mode $mode"
}

# Functional period: the flow's variant names its own, else sign-off's
# variable, else the environment's, else the 250 Mvector/s grade's
if {[info exists sdc_vclk_period]} {
    set vclk_period $sdc_vclk_period
    unset sdc_vclk_period
} elseif {[info exists ::VCLK_PERIOD]} {
    set vclk_period $::VCLK_PERIOD
} elseif {[info exists ::env(VCLK_PERIOD)]} {
    set vclk_period $::env(VCLK_PERIOD)
} else {
    set vclk_period 8.0
}

# Grade of the period, which selects the port budgets below
if {abs($vclk_period - 8.0) < 0.0005} {
    set grade 250
} elseif {abs($vclk_period - 6.666) < 0.0005} {
    set grade 300
} else {
    error "pgen_part.sdc: no port budgets for a vclk period of $vclk_period ns"
}

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------

# Period
create_clock -name vclk -period [expr {$mode eq "shift" ? 40.0 : $vclk_period}] [get_ports vclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks vclk]
set_clock_uncertainty -hold  0.05 [get_clocks vclk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------------
# Test pins
# ----------------------------------------------------------------------------

# The flow's variant leaves all three free, so that shift paths get hold
# repair beside the functional paths. Sign-off holds them as the tester does.
switch $mode {
    func {
        # Functional mode: scan, reset bypass and BIST are off
        set_case_analysis 0 [get_ports {test_mode scan_en mbist_en}]
    }
    mbist {
        # At-speed BIST runs with scan and reset bypass off
        set_case_analysis 0 [get_ports {test_mode scan_en}]
        # The BIST controller runs while mbist_en is held high
        set_case_analysis 1 [get_ports mbist_en]
    }
    shift {
        # Scan shift selects the scan inputs and the reset pin directly
        set_case_analysis 1 [get_ports {test_mode scan_en}]
        # The BIST stays off while the chains shift
        set_case_analysis 0 [get_ports mbist_en]
    }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

# The timing views are written without the clock's driver, which the
# abstract would otherwise count into every arc. The top drives the pin.
if {!([info exists ::env(SDC_VIEWS)] && $::env(SDC_VIEWS))} {
    set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports vclk]
}
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set vclk_mean [at_mean_arrival vclk]

# ----------------------------------------------------------------------------
# Formatter and comparator (south edge)
# ----------------------------------------------------------------------------

# The die's budgets are 3.2 ns out and 3.6 ns in. The top's port buffer in
# the south strip (0.25 ns at the slow corner into 20 fF), its two short
# wires of about 25 um (0.05 ns) and 0.2 ns of rounding add 0.5 ns to each.
set_output_delay {*}$vclk_mean -max 3.7 [get_ports fmt_*]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports fmt_*]
set_input_delay  {*}$vclk_mean -max 4.1 [get_ports cmp_*]
set_input_delay  {*}$vclk_mean -min 0.0 [get_ports cmp_*]

# ----------------------------------------------------------------------------
# Issue bus (top registers one stage away)
# ----------------------------------------------------------------------------

# The top's retiming registers just north of each partition drive the bus
# with no logic between. Clock to output (0.5 ns), up to 0.3 mm of route
# (0.25 ns) and 0.3 ns for the spread of each level's registers make
# 1.05 ns; the placed top reads 0.45 to 0.89 ns at 6.666 ns. With 0.45 ns
# for routes not yet seen the budget is 1.5 ns. At 8 ns it is 1.334 ns
# longer, rounded down, so that the partition's share is the same in both
# grades and the flow's 6.666 ns build covers the slower one.
set issue_budget [dict get {250 2.8 300 1.5} $grade]
set issue_inputs [get_ports seq_*]
set_input_delay {*}$vclk_mean -max $issue_budget $issue_inputs
set_input_delay {*}$vclk_mean -min 0.0 $issue_inputs

# ----------------------------------------------------------------------------
# Pattern-load bus (loader registers one stage away)
# ----------------------------------------------------------------------------

# The loader's registers stand by the AHB pins (x = 270 to 390 um as
# placed, the valid flags up to 1,250 um). The east partition's pins at
# x = 3,000 to 3,310 um are up to 3.0 mm away with the 0.27 mm climb into
# the strip, 2.1 ns of buffered wire at 0.7 ns/mm. Clock to output (0.5 ns)
# and register spread (0.3 ns) make 2.9 ns, and with 0.5 ns for routes not
# yet seen the budget at 6.666 ns is 3.4 ns. The placed top reads up to
# 5.3 ns on pl_wdata, a 2.9 mm route that two small buffers drive while the
# 8 ns budget left it room, and 4.7 ns on pl_addr, which still passes the
# loader's phase logic. The 8 ns budget stays 4.0 ns (3.4 mm, 2.4 ns of
# wire, 0.8 ns for routes not yet seen).
set load_budget [dict get {250 4.0 300 3.4} $grade]
set load_inputs [get_ports {pl_valid pl_write pl_addr pl_wdata}]
set_input_delay {*}$vclk_mean -max $load_budget $load_inputs
set_input_delay {*}$vclk_mean -min 0.0 $load_inputs

# The loader registers each partition's read word right after the OR of the
# four. Its response registers stand at x = 1,090 to 1,800 um as placed, up
# to 2.5 mm from the east partition's pins (1.75 ns). The OR (0.5 ns), the
# scan flop's setup (0.45 ns) and register spread (0.3 ns) make 3.0 ns, and
# with 0.5 ns for routes not yet seen the budget at 6.666 ns is 3.5 ns. The
# 8 ns budget stays 4.0 ns.
set rdata_budget [dict get {250 4.0 300 3.5} $grade]
set_output_delay {*}$vclk_mean -max $rdata_budget [get_ports pl_rdata]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports pl_rdata]

# The acknowledges end the access through the loader's and bridge's logic,
# which the placed top reads at 3.3 ns after a route as long as pl_rdata's:
# 5.35 ns at the east partition at 6.666 ns. The partition's acknowledge
# register drives its pin directly (0.8 ns inside), so the partition gives
# the top 5.0 ns and keeps 0.6 ns; the top's logic must lose the other
# 0.35 ns. The 8 ns budget stays 4.0 ns.
set ack_budget [dict get {250 4.0 300 5.0} $grade]
set_output_delay {*}$vclk_mean -max $ack_budget [get_ports pl_ack]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports pl_ack]

# ----------------------------------------------------------------------------
# Reset (last register of the reset chain)
# ----------------------------------------------------------------------------

# The last register of each partition's reset chain stands just north of
# it. Clock to output (0.5 ns), the test-mode bypass mux (0.45 ns), up to
# 0.3 mm of route (0.25 ns) and register spread (0.3 ns) make 1.5 ns; the
# placed top reads 0.87 to 1.31 ns at 6.666 ns with the register up to
# 0.6 mm away. The pin feeds the recovery checks of every register and the
# clock gates' enables. At 8 ns the budget is 1.334 ns longer, rounded down.
set reset_budget [dict get {250 2.8 300 1.5} $grade]
set_input_delay {*}$vclk_mean -max $reset_budget [get_ports vrst_n]
set_input_delay {*}$vclk_mean -min 0.0 [get_ports vrst_n]

# ----------------------------------------------------------------------------
# Fail return (to the top's retiming registers)
# ----------------------------------------------------------------------------

# The retiming registers stand just north of the partition. Up to 0.3 mm of
# route (0.25 ns), their setup (0.2 ns) and 0.3 ns of register spread make
# 0.75 ns. With 1 ns for routes not yet seen and rounded up that gives
# 2.0 ns in both grades.
set_output_delay {*}$vclk_mean -max 2.0 [get_ports {fail_mask fail_match}]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports {fail_mask fail_match}]

# ----------------------------------------------------------------------------
# Scan chains (top registers one stage away)
# ----------------------------------------------------------------------------

# The budgets were derived for top registers at both ends of each chain. A
# head by the die's port, whose 5.0 ns budget leaves it 1.4 ns at 6.666 ns,
# with the partition's scan_in pins up to 1.1 mm away (0.78 ns), clock to
# output (0.5 ns), register spread (0.3 ns) and 0.5 ns for routes not yet
# seen gives 2.1 ns. The tails stand by the die's scan_out ports, at most
# 0.39 mm above the partition's pins (0.27 ns): with their setup (0.45 ns),
# spread (0.3 ns) and 0.5 ns for routes not yet seen, 1.5 ns. At 8 ns both
# are 1.334 ns longer, rounded down. The top has the tails only, since a
# head flop changed the partition's pins in the functional mode, so its
# scan_in ports drive these pins directly and the top's own timing judges
# that path.
# The earliest arrival is 0.25 ns. The top times the hold of these pins
# against the partition's views and repairs it there, where the route from
# the die's port is known: at the fast corner the placed top delivers them
# -0.02 to 0.09 ns after this level's mean clock, with 0.10 to 0.30 ns of
# hold to spare at the pins. A partition that assumed 0.0 ns put a 0.63 ns
# delay cell behind each scan_in pin at the slow corner, which the top then
# paid for in setup on every chain, also where its route needed none.
set scan_in_budget  [dict get {250 3.4 300 2.1} $grade]
set scan_out_budget [dict get {250 2.8 300 1.5} $grade]
set_input_delay  {*}$vclk_mean -max $scan_in_budget [get_ports scan_in]
set_input_delay  {*}$vclk_mean -min 0.25 [get_ports scan_in]
set_output_delay {*}$vclk_mean -max $scan_out_budget [get_ports scan_out]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports scan_out]

# ----------------------------------------------------------------------------
# BIST and test pins (die ports through the top)
# ----------------------------------------------------------------------------

# Die budgets, as at the top
set test_inputs  [get_ports {mbist_en test_mode scan_en}]
set test_outputs [get_ports {mbist_done mbist_fail}]
set_input_delay  {*}$vclk_mean -max 5.0 $test_inputs
set_input_delay  {*}$vclk_mean -min 0.0 $test_inputs
set_output_delay {*}$vclk_mean -max 5.0 $test_outputs
set_output_delay {*}$vclk_mean -min 0.0 $test_outputs

if {$mode eq "flow"} {
    # scan_en and test_mode change only between shift and capture, which the
    # tester spaces by a 40 ns shift cycle, so the flow gives them five vclk
    # cycles rather than building their trees for one.
    set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
    # Hold stays at the launch edge
    set_multicycle_path -hold  4 -from [get_ports {scan_en test_mode}]
}
