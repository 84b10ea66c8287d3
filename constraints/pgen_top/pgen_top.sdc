# ----------------------------------------------------------------------------
# pgen_top.sdc : top-level timing constraints by mode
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
    error "pgen_top.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# Functional vclk period: the flow's variant names its own, else sign-off's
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

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Periods
create_clock -name vclk -period [expr {$shift ? 40.0 : $vclk_period}] [get_ports vclk]
create_clock -name hclk -period [expr {$shift ? 40.0 : 10.0}] [get_ports hclk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Uncertainty
set_clock_uncertainty -setup 0.25 [get_clocks vclk]
set_clock_uncertainty -setup 0.30 [get_clocks hclk]
set_clock_uncertainty -hold  0.05 [get_clocks {vclk hclk}]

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
        # The BIST controllers run while mbist_en is held high
        set_case_analysis 1 [get_ports mbist_en]
    }
    shift {
        # Scan shift selects the scan inputs and the reset pins directly
        set_case_analysis 1 [get_ports {test_mode scan_en}]
        # The BIST stays off while the chains shift
        set_case_analysis 0 [get_ports mbist_en]
    }
}

# ----------------------------------------------------------------------------
# Port drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {vclk hclk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set vclk_mean [at_mean_arrival vclk]
set hclk_mean [at_mean_arrival hclk]

# ----------------------------------------------------------------------------
# vclk: formatter and comparator (south edge)
# ----------------------------------------------------------------------------

set_output_delay {*}$vclk_mean -max 3.2 [get_ports fmt_*]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports fmt_*]
set_input_delay  {*}$vclk_mean -max 3.6 [get_ports cmp_*]
set_input_delay  {*}$vclk_mean -min 0.0 [get_ports cmp_*]

# ----------------------------------------------------------------------------
# vclk: BIST and test pins
# ----------------------------------------------------------------------------

# Static pins, budgeted as every other port
set_input_delay  {*}$vclk_mean -max 5.0 [get_ports {mbist_en test_mode scan_en}]
set_input_delay  {*}$vclk_mean -min 0.0 [get_ports {mbist_en test_mode scan_en}]
# BIST status
set_output_delay {*}$vclk_mean -max 5.0 [get_ports {mbist_done mbist_fail}]
set_output_delay {*}$vclk_mean -min 0.0 [get_ports {mbist_done mbist_fail}]

if {$mode eq "flow"} {
    # scan_en and test_mode change only between shift and capture, which the
    # tester spaces by a 40 ns shift cycle, so the flow gives them five vclk
    # cycles rather than building their trees for one.
    set_multicycle_path -setup 5 -from [get_ports {scan_en test_mode}]
    # Hold stays at the launch edge
    set_multicycle_path -hold  4 -from [get_ports {scan_en test_mode}]
    # Into hclk registers the same pins cross as vclk inputs, where the
    # crossing bound below would leave them under a nanosecond after their
    # budget: they get the shift cycle there too
    set_max_delay 40.0 -from [get_ports {scan_en test_mode}] -to [get_clocks hclk]
}

# ----------------------------------------------------------------------------
# hclk: AHB-Lite and interrupt (north edge)
# ----------------------------------------------------------------------------

set ahb_inputs  [get_ports {ahb_hsel ahb_haddr ahb_htrans ahb_hwrite ahb_hsize ahb_hwdata ahb_hready}]
set ahb_outputs [get_ports {ahb_hrdata ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$hclk_mean -max 5.0 $ahb_inputs
set_input_delay  {*}$hclk_mean -min 0.0 $ahb_inputs
set_output_delay {*}$hclk_mean -max 5.0 $ahb_outputs
set_output_delay {*}$hclk_mean -min 0.0 $ahb_outputs

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains 0 to 31 run through the partitions on vclk. Each of the top's own
# chains 32 to 39 stays in one domain, so it takes the clock of the
# registers that its scan_in reaches. An unstitched chain is put on vclk.
# hclk registers, to find the chains that start there
set hclk_data {}
foreach pin [all_registers -clock hclk -data_pins] {
    dict set hclk_data [get_full_name $pin] 1
}
set chain_clock {}
for {set chain 0} {$chain < 40} {incr chain} {
    set clock vclk
    if {$chain >= 32} {
        foreach pin [get_fanout -from [get_ports "scan_in\[$chain\]"] -endpoints_only -flat -trace_arcs all] {
            if {[dict exists $hclk_data [get_full_name $pin]]} {
                set clock hclk
                break
            }
        }
    }
    dict lappend chain_clock $clock $chain
}

# Chain ports
dict for {clock chains} $chain_clock {
    set mean [expr {$clock eq "hclk" ? $hclk_mean : $vclk_mean}]
    set scan_inputs  [get_ports [lmap chain $chains { string cat "scan_in\[" $chain "\]" }]]
    set scan_outputs [get_ports [lmap chain $chains { string cat "scan_out\[" $chain "\]" }]]
    set_input_delay  {*}$mean -max 5.0 $scan_inputs
    set_input_delay  {*}$mean -min 0.0 $scan_inputs
    set_output_delay {*}$mean -max 5.0 $scan_outputs
    set_output_delay {*}$mean -min 0.0 $scan_outputs
}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# vrst_n and hrst_n are asserted asynchronously and have no clock outside.
# They reach the reset synchronizers, and in test mode every register, so
# their path is bounded by one functional vclk period instead of a port
# budget, in shift mode too. The zero input delay only gives each pin its
# domain, so that check_setup finds no input without one.
set_input_delay -clock vclk 0.0 [get_ports vrst_n]
set_input_delay -clock hclk 0.0 [get_ports hrst_n]
# Bound of the asynchronous reset pins, as above
set_max_delay $vclk_period -ignore_clock_latency -from [get_ports {vrst_n hrst_n}]
# No clock edge launches them, so they have no hold check
set_false_path -hold -from [get_ports {vrst_n hrst_n}]

# ----------------------------------------------------------------------------
# Crossings between vclk and hclk
# ----------------------------------------------------------------------------

# The clocks are asynchronous. Every crossing goes through a synchronizer or
# is held data qualified by one, and is bounded to one functional vclk
# period, in shift mode too, so that the qualified data settles before the
# synchronized flag can select it.
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks vclk]
# Bounded as above in the other direction
set_max_delay $vclk_period -ignore_clock_latency -from [get_clocks vclk] -to [get_clocks hclk]
# Hold between unrelated edges has no meaning, and the bounds above stay
set_false_path -hold -from [get_clocks hclk] -to [get_clocks vclk]
# Hold between unrelated edges has no meaning, in the other direction too
set_false_path -hold -from [get_clocks vclk] -to [get_clocks hclk]
