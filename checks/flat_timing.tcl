# -----------------------------------------------------------------------------
# flat_timing.tcl : both levels linked flat, one corner and mode
# -----------------------------------------------------------------------------

set corner   $::env(CORNER)
set mode     $::env(MODE)
set output   [open $::env(OUTPUT) w]
set failures {}

proc note {text} {
  puts $::output $text
  puts $text
}

# -----------------------------------------------------------------------------
# Libraries
# -----------------------------------------------------------------------------

array set stdcell_corner {slow slow_1p08V_125C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C fast fast_1p32V_m55C}

read_liberty $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$stdcell_corner($corner).lib
foreach macro $::env(MACROS) {
  read_liberty $::env(SRAM_DIR)/lib/${macro}_$sram_corner($corner).lib
}

# -----------------------------------------------------------------------------
# Netlists
# -----------------------------------------------------------------------------

# The one partition netlist serves every instance, linked without its abstract
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design pgen_top

set part_instances $::env(PART_INSTANCES)
foreach instance $part_instances {
  if {[get_cells -quiet $instance] eq "" || [get_property [get_cells $instance] ref_name] ne "pgen_part"} {
    lappend failures "$instance is not a linked pgen_part"
  }
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# A level whose SPEF is missing fails, unless the run is the pre-route one,
# which times that level without parasitics and says so.

set parasitics {}
set annotated  1
foreach {level spef paths} [list top $::env(TOP_SPEF) {{}} pgen_part $::env(PART_SPEF) $part_instances] {
  if {$spef ne "" && [file exists $spef]} {
    foreach path $paths {
      if {$path eq ""} {
        read_spef $spef
      } else {
        read_spef -path $path $spef
      }
    }
    lappend parasitics "$level $spef"
  } elseif {$::env(PREROUTE)} {
    lappend parasitics "$level: no parasitics"
    set annotated 0
  } else {
    lappend parasitics "$level: SPEF missing ($spef)"
    lappend failures "no SPEF of $level"
    set annotated 0
  }
}

# Every driver on a net carries parasitics once both levels have them. An
# output with no net, such as a spare cell's, has no wire to extract.
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated 0
set open_outputs 0
set unannotated_names {}
foreach name [lsearch -all -inline -not -regexp [split $annotation "\n"] {^Found|^\s*$}] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin ne "" && [get_nets -quiet -of_objects $pin] eq ""} {
    incr open_outputs
    continue
  }
  incr unannotated
  if {[llength $unannotated_names] < 5} {
    lappend unannotated_names $name
  }
}
if {$annotated && $unannotated > 0} {
  lappend failures "$unannotated drivers without parasitics"
}

# -----------------------------------------------------------------------------
# Constraints
# -----------------------------------------------------------------------------

# Propagated clocks once the top has its tree; ideal before
set ::clock_tree_built $::env(CLOCK_TREE)
read_sdc $::env(MODE_SDC)

# -----------------------------------------------------------------------------
# Slack
# -----------------------------------------------------------------------------

set setup_wns [sta::worst_slack -max]
set setup_tns [sta::total_negative_slack -max]
set hold_wns  [sta::worst_slack -min]
set hold_tns  [sta::total_negative_slack -min]

note "corner $corner mode $mode"
foreach line $parasitics {
  note "  parasitics $line"
}
note "  drivers without full parasitics $unannotated, outputs without a net $open_outputs"
foreach name $unannotated_names {
  note "    $name"
}
note "  clocks [expr {$::env(CLOCK_TREE) ? {propagated} : {ideal (no clock tree at the top)}}]"
note [format "  %-6s worst slack %8.3f ns  tns %10.3f ns" setup $setup_wns $setup_tns]
note [format "  %-6s worst slack %8.3f ns  tns %10.3f ns" hold $hold_wns $hold_tns]
if {$setup_wns < 0} {
  lappend failures "negative setup slack"
}
if {$hold_wns < 0} {
  lappend failures "negative hold slack"
}

# -----------------------------------------------------------------------------
# Clock insertion delay and skew by level
# -----------------------------------------------------------------------------
# Latency at the clock pins of the flops, early and late, grouped by the
# partition instance they sit in; SRAM clock pins form a group of their own.

proc insertion_delay {part_instances} {
  array set latency {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set group top
    foreach part $part_instances {
      if {[string match $part/* [get_property $pin full_name]]} {
        set group $part
      }
    }
    if {[string match RM_IHPSG13* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set group $group/sram
    }
    foreach clock [get_property $pin clocks] {
      lappend latency([get_property $clock full_name],$group) \
        [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
  }

  note [format "  %-6s %-14s %6s %9s %9s %9s" clock level flops early late mean]
  set level_means {}
  foreach key [lsort [array names latency]] {
    lassign [split $key ,] clock group
    set earliest [tcl::mathfunc::min {*}[lmap pair $latency($key) {lindex $pair 0}]]
    set latest   [tcl::mathfunc::max {*}[lmap pair $latency($key) {lindex $pair 1}]]
    set sum 0.0
    foreach pair $latency($key) {
      set sum [expr {$sum + ([lindex $pair 0] + [lindex $pair 1]) / 2}]
    }
    set mean [expr {$sum / [llength $latency($key)]}]
    note [format "  %-6s %-14s %6d %9.3f %9.3f %9.3f" $clock $group [llength $latency($key)] $earliest $latest $mean]
    if {![string match */sram $group]} {
      dict lappend level_means $clock $mean
    }
  }
  dict for {clock means} $level_means {
    set spread [expr {[tcl::mathfunc::max {*}$means] - [tcl::mathfunc::min {*}$means]}]
    note [format "  %-6s mean insertion delay differs by %.3f ns between levels" $clock $spread]
  }
}

# Skew between launch and capture, as the timer counts it
proc timer_skew {} {
  foreach kind {setup hold} {
    with_output_to_variable text [list report_clock_skew -$kind -digits 3]
    foreach block [lrange [split [string map [list "\nClock " "\x01"] "\n$text"] "\x01"] 1 end] {
      set clock [lindex [split $block] 0]
      if {[regexp "(-?\\d+\\.\\d+) $kind skew" $block all skew]} {
        note [format "  %-6s %-5s skew %.3f ns, all levels" $clock $kind $skew]
      }
    }
  }
}

if {$::env(CLOCK_TREE)} {
  insertion_delay $part_instances
  timer_skew
} else {
  note "  insertion delay and skew not measured: ideal clocks"
}

# -----------------------------------------------------------------------------
# Worst paths and verdict
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_checks -path_delay max -fields {slew capacitance fanout}
report_checks -path_delay min

if {[llength $failures]} {
  note "flat_timing $corner $mode: FAIL ([join $failures {, }])"
} else {
  note "flat_timing $corner $mode: PASS"
}
close $output
