# -----------------------------------------------------------------------------
# cts.tcl : clock trees and the scan enable tree
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Clock trees
# -----------------------------------------------------------------------------
# Liberty's fanout limit of 8 binds the tree too, so leaf clusters hold at
# most 8 sinks. Without a skew bound the builder spends skew on timing, which
# moves the port budgets' reference. A hardened block's clock pin counts with
# the insertion delay of its timing view, so the top's registers are balanced
# to the partition's own tree. A set distance between buffers made the
# partition's tree deeper (at 160 um: 14 levels, 2,131 buffers and 2.0 ns of
# latency, against 8 levels, 730 buffers and 1.4 ns without), so the builder
# places its buffers itself.

clock_tree_synthesis \
  -buf_list             $cts_buffers \
  -root_buf             $cts_root_buffer \
  -sink_clustering_size $cts_cluster_size \
  -max_skew             $cts_max_skew \
  -apply_ndr            none

# Budgets now count from the tree's mean arrival
mark_clock_tree_built
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Partition clock pins wait for the top's registers
set block_report {}
if {$::env(BLOCKS) ne ""} {
  set block_report [align_block_clocks vclk $cts_block_clock_pin placement]
}

# -----------------------------------------------------------------------------
# Early macro clocks
# -----------------------------------------------------------------------------
# The fail log's macros give their data 6.4 ns and more after the clock at
# the slow corner, and the instruction macros' address hold would otherwise
# need padding on the decode paths. Each such macro takes its clock from a
# net higher up its own branch, through one buffer beside the macro, so that
# its clock pins lead the registers by the set amount.

proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc branch_above {iterm} {
  set branch {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    lappend branch [list $net [slow_arrival vclk [get_pins [$inst getName]/[[$driver getMTerm] getName]]]]
    set input [lindex [lmap pin [$inst getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $branch
}

set early_report {}
set early_index 0
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival vclk $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Leads count from the mean arrival at the registers that capture the
# macros' data, and every net is chosen on the tree as built, before any
# early buffer goes in. Each macro takes the lowest net on its branch that
# leads by its amount by the estimate. For a group aimed at its amount the
# lead is then measured: the buffer's input moves up the branch while the
# lead is short by more than half a trim buffer's delay, and trim buffers
# go in series before it while the lead is long by as much.
set choices {}
foreach {pattern early rule} $cts_early_macros {
  set capture [dict get $early_clock_captures $pattern]
  set registers [get_pins -of_objects [get_cells $capture] -filter "name == CLK"]
  if {[llength $registers] == 0} {
    error "early clock: no register matches $capture"
  }
  set before [mean_arrival $registers]
  if {$rule eq "aim"} {
    set early [expr {$early + $cts_early_aim_margin}]
  }
  set least [expr {$rule eq "least" ? $early - $cts_early_tolerance : $early}]
  foreach inst [macros_matching $pattern] {
    set pins [lmap name $cts_early_clock_pins {$inst findITerm $name}]
    set chosen ""
    foreach step [branch_above [lindex $pins 0]] {
      lassign $step net arrival
      if {$before - $arrival - $cts_early_buffer_delay >= $least} {
        set chosen $net
        break
      }
    }
    if {$chosen eq ""} {
      error "early clock: no net on the branch of [$inst getName] leads by $early ns"
    }
    lappend choices [list $inst $pins $chosen $before $early $rule]
  }
}

proc clock_loads {net} {
  return [llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]]
}

proc placed_buffer {master name x y} {
  set buffer [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

foreach choice $choices {
  lassign $choice inst pins chosen before early rule
  set first [lindex $pins 0]
  set name "early_clock_$early_index"
  set box [$first getBBox]
  set x [$box xCenter]
  set y [expr {[$box yMin] - [dbu 10]}]
  set buffer [placed_buffer $cts_early_buffer ${name}_buffer $x $y]
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  foreach pin $pins {
    $pin disconnect
    $pin connect $net
  }
  [$buffer findITerm X] connect $net
  [$buffer findITerm A] connect $chosen
  # Every lead is measured: the buffer moves up its branch while short, and
  # an aimed one then trims while long. A lead at least its amount, taken by
  # the estimate alone, was 0.44 ns against 0.95 ns once the buffer was in.
  # A tree net already at the fanout limit passes the buffer further up,
  # since four instruction SRAMs on one net gave its buffer nine loads.
  set pin_name [get_pins [$inst getName]/[[$first getMTerm] getName]]
  set short_of [expr {$rule eq "aim" ? $early - $cts_early_trim_step / 2 : $early - $cts_early_tolerance}]
  set above [lmap step [branch_above [$buffer findITerm A]] {lindex $step 0}]
  set position 0
  while {[clock_loads [lindex $above $position]] > $cts_max_fanout && $position + 1 < [llength $above]} {
    incr position
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect [lindex $above $position]
  }
  foreach feed [lrange $above [expr {$position + 1}] end] {
    estimate_parasitics -placement
    if {$before - [slow_arrival vclk $pin_name] >= $short_of} {
      break
    }
    if {[clock_loads $feed] >= $cts_max_fanout} {
      puts "early clock: [$inst getName] passes [$feed getName], at the fanout limit"
      continue
    }
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
  }
  estimate_parasitics -placement
  puts [format "early clock: %s fed from %s, lead %.3f ns" [$inst getName] \
    [[[$buffer findITerm A] getNet] getName] [expr {$before - [slow_arrival vclk $pin_name]}]]
  # A macro with a least lead trims too, but never below its amount: one
  # step up a branch took a fail log lead from below 1.05 ns to 1.36 ns,
  # over its window's 1.25 ns
  set stages 0
  set trim_above [expr {$rule eq "aim" ? $early + $cts_early_trim_step / 2 : $early + $cts_early_trim_step}]
  while {$stages < $cts_early_trim_stages} {
    estimate_parasitics -placement
    set lead [expr {$before - [slow_arrival vclk $pin_name]}]
    if {$lead <= $trim_above} {
      break
    }
    incr stages
    set trim [placed_buffer $cts_early_trim_buffer ${name}_trim_$stages [expr {$x + [dbu [expr {5 * $stages}]]}] $y]
    set trim_net [odb::dbNet_create [ord::get_db_block] ${name}_trim_${stages}_net]
    $trim_net setSigType CLOCK
    set input [$buffer findITerm A]
    set feed [$input getNet]
    $input disconnect
    $input connect $trim_net
    [$trim findITerm X] connect $trim_net
    [$trim findITerm A] connect $feed
    estimate_parasitics -placement
    if {$rule ne "aim" && $before - [slow_arrival vclk $pin_name] < $early} {
      $input disconnect
      $input connect $feed
      odb::dbInst_destroy $trim
      odb::dbNet_destroy $trim_net
      incr stages -1
      break
    }
  }
  if {$stages > 0} {
    estimate_parasitics -placement
    puts [format "early clock: %s after %d trim buffers, lead %.3f ns" [$inst getName] $stages \
      [expr {$before - [slow_arrival vclk $pin_name]}]]
  }
  incr early_index
  lappend early_report [list $inst $before $pins]
}

# A tree buffer whose every sink moved to an early clock is left driving
# nothing: take it out, and the buffers above it that then drive nothing
proc remove_unloaded_clock_buffers {} {
  set removed 0
  while {1} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
        continue
      }
      set output [lindex [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}] 0]
      set net [$output getNet]
      if {$net eq "NULL" || [llength [$net getBTerms]] > 0 ||
          !([$net getSigType] eq "CLOCK" || [string match clknet_* [$net getName]])} {
        continue
      }
      if {[llength [lmap pin [$net getITerms] {expr {[$pin isInputSignal] ? 1 : [continue]}}]] == 0} {
        lappend found [list $inst $net]
      }
    }
    if {[llength $found] == 0} {
      return $removed
    }
    foreach pair $found {
      lassign $pair inst net
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      incr removed
    }
  }
}

if {$early_index > 0} {
  puts "early clocks: [remove_unloaded_clock_buffers] tree buffers left without sinks removed"
  detailed_placement
  estimate_parasitics -placement
}

# -----------------------------------------------------------------------------
# Scan enable tree
# -----------------------------------------------------------------------------

source flow/scan_enable_tree.tcl
build_scan_enable_tree scan_en $cts_max_fanout $cts_scan_buffers
detailed_placement
check_placement

proc tree_levels {net depth} {
  set deepest $depth
  set widest  0
  set buffers 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set outputs [lmap pin [$inst getITerms] {expr {[$pin isOutputSignal] ? $pin : [continue]}}]
    if {[llength $outputs] == 1 && [regexp {_(buf|inv)_} [[$inst getMaster] getName]]} {
      incr buffers
      set below [tree_levels [[lindex $outputs 0] getNet] [expr {$depth + 1}]]
      set deepest [expr {max($deepest, [lindex $below 0])}]
      set widest  [expr {max($widest, [lindex $below 1])}]
      incr buffers [lindex $below 2]
    }
  }
  set fanout [llength [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? 1 : [continue]}}]]
  return [list $deepest [expr {max($widest, $fanout)}] $buffers]
}

# Depth and largest fanout, as built
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
lassign [tree_levels $scan_net 0] scan_depth scan_fanout scan_buffers
puts "scan enable tree: $scan_buffers buffers, $scan_depth levels, largest fanout $scan_fanout"
if {$scan_fanout > $cts_max_fanout} {
  error "scan enable tree: a net drives $scan_fanout loads, over the limit of $cts_max_fanout"
}

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

set report [open $report_dir/cts.txt w]
puts $report [format "%-24s %d buffers, %d levels, largest fanout %d" scan_enable_tree $scan_buffers $scan_depth $scan_fanout]
foreach line $block_report {
  puts $report $line
}
foreach entry $early_report {
  lassign $entry inst before pins
  set after [slow_arrival vclk [get_pins [$inst getName]/[[[lindex $pins 0] getMTerm] getName]]]
  puts $report [format "%-40s clock %.3f ns, registers %.3f ns, early by %.3f ns" [$inst getName] $after $before \
    [expr {$before - $after}]]
}
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "%-24s %.3f ns" "${name}_mean_latency" [mean_clock_arrival $name]]
}
close $report
report_clock_skew

save_design
