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
foreach clock [all_clocks] {
  set name [get_name $clock]
  puts $report [format "%-24s %.3f ns" "${name}_mean_latency" [mean_clock_arrival $name]]
}
close $report
report_clock_skew

save_design
