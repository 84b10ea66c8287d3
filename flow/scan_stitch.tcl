# -----------------------------------------------------------------------------
# scan_stitch.tcl : scan chains by location, one clock domain each
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design

set block [ord::get_db_block]

# -----------------------------------------------------------------------------
# Scan flops and their clock domains
# -----------------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && [$inst findITerm Q] ne "NULL"} {
    lappend flops $inst
  }
}
array set domain_flops {}
foreach inst $flops {
  lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
}
set domains [lsort [array names domain_flops]]
foreach domain $domains {
  if {![regexp {^[A-Za-z_]\w*$} $domain]} {
    error "scan: [llength $domain_flops($domain)] flops have no clock port of their own ($domain)"
  }
}

# -----------------------------------------------------------------------------
# Top flops at the scan outputs of the partitions' chains
# -----------------------------------------------------------------------------
# A partition's chain reaches the die's north pins over the whole strip,
# which the 5.0 ns budget of scan_out can't span at 6.666 ns. The nearest top
# flop of the partition's clock domain to each scan_out pin ends the chain,
# so that scan_out leaves from a register at the pin. The partition's
# scan_in pins stay on their ports: a flop there would change what the
# partition's pins see in the functional mode, and the partition's own
# chains start at flops beside those pins.

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc block_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      return $iterm
    }
  }
  return ""
}

proc is_excluded {inst} {
  foreach pattern [concat $::scan_sync_first_stage $::scan_port_exclude] {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

proc take_nearest {bterm} {
  lassign [pin_centre $bterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst $::pin_candidates {
    if {[info exists ::taken($inst)]} {
      continue
    }
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "scan: no top flop left for [$bterm getName]"
  }
  set ::taken($best) 1
  return [list $best [microns $best_distance]]
}

set pin_passes {}
if {$::env(BLOCKS) ne ""} {
  set pin_candidates {}
  foreach inst $flops {
    if {[clock_root [$inst findITerm CLK]] eq $scan_port_domain && ![is_excluded $inst]} {
      lappend pin_candidates $inst
    }
  }
  for {set port_index 0} {$port_index < $scan_first_port} {incr port_index} {
    set out_port [$block findBTerm "scan_out\[$port_index\]"]
    set out_pin [block_pin_on [$out_port getNet]]
    if {$out_pin eq ""} {
      error "scan: scan port $port_index does not reach a partition"
    }
    lassign [take_nearest $out_port] tail tail_distance
    lappend pin_passes [list $port_index $tail $out_pin]
    puts [format "scan: port %d tail %s at %.0f um" $port_index [$tail getName] $tail_distance]
  }
  set flops [lmap inst $flops {expr {[info exists taken($inst)] ? [continue] : $inst}}]
  array unset domain_flops
  foreach inst $flops {
    lappend domain_flops([clock_root [$inst findITerm CLK]]) $inst
  }
}

# -----------------------------------------------------------------------------
# Chains per domain
# -----------------------------------------------------------------------------
# Each domain gets chains in proportion to its flops, no chain over the limit.

set total [llength $flops]
array set domain_chains {}
set assigned 0
foreach domain $domains {
  set count [llength $domain_flops($domain)]
  set share [expr {max(1, round(double($scan_chains) * $count / $total))}]
  set least [expr {int(ceil(double($count) / $scan_max_length))}]
  set domain_chains($domain) [expr {max($share, $least)}]
  incr assigned $domain_chains($domain)
}
while {$assigned > $scan_chains} {
  set largest ""
  foreach domain $domains {
    set count [llength $domain_flops($domain)]
    if {$domain_chains($domain) > 1 && $count <= ($domain_chains($domain) - 1) * $scan_max_length &&
        ($largest eq "" || $domain_chains($domain) > $domain_chains($largest))} {
      set largest $domain
    }
  }
  if {$largest eq ""} {
    error "scan: $total flops do not fit $scan_chains chains of $scan_max_length"
  }
  incr domain_chains($largest) -1
  incr assigned -1
}
while {$assigned < $scan_chains} {
  set longest [lindex $domains 0]
  foreach domain $domains {
    if {[llength $domain_flops($domain)] / $domain_chains($domain) >
        [llength $domain_flops($longest)] / $domain_chains($longest)} {
      set longest $domain
    }
  }
  incr domain_chains($longest)
  incr assigned
}

# -----------------------------------------------------------------------------
# Order by location
# -----------------------------------------------------------------------------
# A domain's flops are cut into vertical strips, one a chain. Each chain runs
# down the west half of its strip and back up the east half, in bands of
# rows, so it starts and ends near the scan pins on the north edge.

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc by_x {a b} {
  return [expr {[lindex [centre $a] 0] - [lindex [centre $b] 0]}]
}

proc snake {insts downward band} {
  set keyed {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set row [expr {int($y / $band)}]
    if {$downward} {
      set row [expr {-$row}]
    }
    set x_key [expr {($row % 2 == 0) ? $x : -$x}]
    lappend keyed [list $row $x_key $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc is_sync_first_stage {inst} {
  foreach pattern $::scan_sync_first_stage {
    if {[string match $pattern [$inst getName]]} {
      return 1
    }
  }
  return 0
}

set band [expr {4 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
set chains {}
set chain_domains {}
foreach domain $domains {
  set sorted [lsort -command by_x $domain_flops($domain)]
  set count  [llength $sorted]
  set number $domain_chains($domain)
  for {set chain 0} {$chain < $number} {incr chain} {
    set first [expr {$chain * $count / $number}]
    set last  [expr {($chain + 1) * $count / $number - 1}]
    set strip [lrange $sorted $first $last]
    set middle [expr {[llength $strip] / 2}]
    set order [concat [snake [lrange $strip 0 [expr {$middle - 1}]] 1 $band] \
                      [snake [lrange $strip $middle end] 0 $band]]
    # No chain ends on the first stage of a synchronizer
    set end [expr {[llength $order] - 1}]
    for {set index $end} {$index > 0 && [is_sync_first_stage [lindex $order $index]]} {incr index -1} {}
    if {$index != $end} {
      set keep [lindex $order $index]
      set order [lreplace $order $index $index]
      lappend order $keep
    }
    lappend chains $order
    lappend chain_domains $domain
  }
}

# -----------------------------------------------------------------------------
# Heads and tails of the level's own chains at their pins
# -----------------------------------------------------------------------------
# The flop of the chain's domain nearest each scan pin moves to the chain's
# start or end, from whichever chain held it.

proc nearest_in {bterm candidates} {
  lassign [pin_centre $bterm] pin_x pin_y
  set best ""
  set best_distance 0
  foreach inst $candidates {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  return $best
}

set pinned {}
for {set chain_index 0} {$chain_index < [llength $chains]} {incr chain_index} {
  set port_index [expr {$scan_first_port + $chain_index}]
  set domain [lindex $chain_domains $chain_index]
  foreach {side port_name} [list head "scan_in\[$port_index\]" tail "scan_out\[$port_index\]"] {
    set candidates [lmap inst $domain_flops($domain) {
      expr {([is_excluded $inst] || $inst in $pinned) ? [continue] : $inst}
    }]
    set chosen [nearest_in [$block findBTerm $port_name] $candidates]
    lappend pinned $chosen
    set updated {}
    foreach order $chains {
      set position [lsearch -exact $order $chosen]
      lappend updated [expr {$position < 0 ? $order : [lreplace $order $position $position]}]
    }
    set order [lindex $updated $chain_index]
    set order [expr {$side eq "head" ? [linsert $order 0 $chosen] : [concat $order [list $chosen]]}]
    set chains [lreplace $updated $chain_index $chain_index $order]
  }
}

# -----------------------------------------------------------------------------
# Stitch
# -----------------------------------------------------------------------------

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {port_name} {
  set bterm [[ord::get_db_block] findBTerm $port_name]
  if {$bterm eq "NULL"} {
    error "scan: no port $port_name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $port_name]
    $bterm connect $net
  }
  return $net
}

set report [open $build_dir/scan_chains.txt w]

# Partition chains through their tail flops
foreach pass $pin_passes {
  lassign $pass port_index tail out_pin
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  set part_net [$out_pin getNet]
  $out_port disconnect
  # The partition's net keeps the port's name, which a netlist would then
  # read as a second driver of the port
  $part_net rename "[[$out_pin getInst] getName]_scan_out_$port_index"
  [$tail findITerm SCD] connect $part_net
  $out_port connect [net_of [$tail findITerm Q] "[$tail getName]_scan_q"]
  puts $report "pass $port_index tail [$tail getName]"
}

set chain_index 0
foreach order $chains domain $chain_domains {
  set port_index [expr {$scan_first_port + $chain_index}]
  set previous [port_net "scan_in\[$port_index\]"]
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "[$inst getName]_scan_q"]
  }

  # The scan output leaves its tie cell for the chain's last flop
  set out_port [$block findBTerm "scan_out\[$port_index\]"]
  set tie_net [$out_port getNet]
  if {$tie_net ne "NULL"} {
    $out_port disconnect
    if {[llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] <= 1} {
      foreach iterm [$tie_net getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $tie_net
    } else {
      # Other loads keep the tie, under a name that is no longer a port's
      $tie_net rename "scan_tie_$port_index"
    }
  }
  $out_port connect $previous

  puts $report "chain $port_index domain $domain length [llength $order]"
  foreach inst $order {
    puts $report "  [$inst getName]"
  }
  puts "scan: chain $port_index on $domain, [llength $order] flops"
  incr chain_index
}
close $report

save_design
