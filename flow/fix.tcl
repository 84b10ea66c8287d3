# -----------------------------------------------------------------------------
# fix.tcl : metal-only fix, spare cells joined to the design
# -----------------------------------------------------------------------------
# No cell is added, removed, moved or resized. The nets whose pins change
# lose their wires here and are routed again by fix_route.tcl with every
# other wire held.

source flow/common.tcl
load_design

set block      [ord::get_db_block]
set db         [ord::get_db]
set fix_report [open $report_dir/fix.txt w]

proc say {text} {
  puts $::fix_report $text
  puts "fix: $text"
}

# Registers by their RTL name, with synthesis's suffix
proc register {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first "$name\$" [$inst getName]] == 0 || [$inst getName] eq $name} {
      return $inst
    }
  }
  error "fix: no register $name"
}

proc register_net {name pin} {
  set net [[[register $name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "fix: $name/$pin is open"
  }
  return $net
}

# The net that the one inverter on a register's output drives
proc inverted_net {name} {
  set found {}
  foreach iterm [[register_net $name Q] getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match sg13g2_inv_* [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
      lappend found [[[$iterm getInst] findITerm Y] getNet]
    }
  }
  if {[llength $found] != 1} {
    error "fix: [llength $found] inverters on $name"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}

# -----------------------------------------------------------------------------
# Map
# -----------------------------------------------------------------------------

set gates {}
set pin_moves {}
set load_moves {}
set map [open $::env(FIX_MAP)]
while {[gets $map line] >= 0} {
  set words [split_words [regsub {#.*} $line {}]]
  if {[llength $words] == 0} {
    continue
  }
  switch [lindex $words 0] {
    pin     { lappend pin_moves [lrange $words 1 end] }
    loads   { lappend load_moves [lrange $words 1 end] }
    default { lappend gates $words }
  }
}
close $map

proc reads {inst nets} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] in $nets} {
      return 1
    }
  }
  return 0
}

# A net with the copies that repair buffers made of it
proc buffered {net} {
  set nets [list $net]
  for {set index 0} {$index < [llength $nets]} {incr index} {
    foreach iterm [[lindex $nets $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm X] getNet]
      }
    }
  }
  return $nets
}

# Every reference resolved before anything changes
set new_nets [dict create]
set existing [dict create]
set anchors  [dict create]
proc signal {text} {
  switch -glob $text {
    Q:*   { set inst [register [string range $text 2 end]]; set net [[$inst findITerm Q] getNet] }
    D:*   { set inst [register [string range $text 2 end]]; set net [[$inst findITerm D] getNet] }
    INV:* {
      set net [inverted_net [string range $text 4 end]]
      set inst [[$net get1stITerm] getInst]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set inst [$iterm getInst]
        }
      }
    }
    BOTH:* {
      lassign [split [string range $text 5 end] ,] first second
      set second [buffered [signal $second]]
      set found {}
      foreach iterm [concat {*}[lmap copy [buffered [signal $first]] {$copy getITerms}]] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && ![string match sg13g2_buf_* [[$inst getMaster] getName]] && [reads $inst $second]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend found [list $inst [$output getNet]]
            }
          }
        }
      }
      if {[llength $found] != 1} {
        error "fix: [llength $found] cells read both signals of $text"
      }
      lassign [lindex $found 0] inst net
    }
    0     { return tie }
    default {
      if {![dict exists $::new_nets $text]} {
        dict set ::new_nets $text [odb::dbNet_create [ord::get_db_block] fix_$text]
      }
      return [dict get $::new_nets $text]
    }
  }
  dict set ::existing $text $net
  dict set ::anchors $text [centre $inst]
  return $net
}

set plan {}
foreach gate $gates {
  set pins {}
  set points {}
  foreach connection [lrange $gate 2 end] {
    lassign [split $connection =] pin text
    set net [signal $text]
    lappend pins $pin $net $text
  }
  lappend plan [list [lindex $gate 0] [lindex $gate 1] $pins]
}
foreach move $pin_moves {
  lassign $move target text
  lassign [split $target /] name pin
  lappend resolved_pins [list [[register $name] findITerm $pin] [signal $text]]
}
foreach move $load_moves {
  lassign $move from to
  lappend resolved_loads [list [signal $from] [signal $to]]
}

# Where each new net must reach: a register's pin, or the loads it takes over
set sinks [dict create]
foreach move $resolved_pins {
  lassign $move iterm net
  dict lappend sinks [$net getName] [centre [$iterm getInst]]
}
foreach move $resolved_loads {
  lassign $move from to
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend sinks [$to getName] [centre [$iterm getInst]]
    }
  }
}

# -----------------------------------------------------------------------------
# Spares, nearest free one of each type
# -----------------------------------------------------------------------------

set free [dict create]
foreach inst [$block getInsts] {
  if {![string match spare_* [$inst getName]] || [[$inst getMaster] isSequential]} {
    continue
  }
  set output_open 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set output_open 0
    }
  }
  if {$output_open} {
    dict lappend free [[$inst getMaster] getName] $inst
  }
}

set used {}
# Each gate goes near the signals it reads, already placed or just chosen,
# and the pins that its output must reach
foreach step $plan {
  lassign $step name master pins
  set points {}
  foreach {pin net text} $pins {
    if {$net eq "tie"} {
      continue
    }
    if {[[[$db findMaster $master] findMTerm $pin] getIoType] ne "OUTPUT"} {
      if {[dict exists $anchors $text]} {
        lappend points [dict get $anchors $text]
      }
    } elseif {[dict exists $sinks [$net getName]]} {
      lappend points {*}[dict get $sinks [$net getName]]
    }
  }
  if {[llength $points] == 0} {
    error "fix: no placed input for $name"
  }
  set x [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}]
  set y [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]
  set best ""
  set best_distance 0
  foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
    if {$inst in $used} {
      continue
    }
    lassign [centre $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "fix: no free spare $master for $name"
  }
  lappend used $best
  dict set chosen $name $best
  foreach {pin net text} $pins {
    if {$net ne "tie" && [[$best findITerm $pin] isOutputSignal]} {
      dict set anchors [string range [$net getName] 4 end] [centre $best]
    }
  }
  say [format "gate %-14s %-16s spare %-34s %6.1f um from its pins' centre" $name $master [$best getName] [microns $best_distance]]
}

# -----------------------------------------------------------------------------
# Edits
# -----------------------------------------------------------------------------

set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

foreach move $resolved_loads {
  lassign $move from to
  touch $from
  touch $to
  foreach iterm [$from getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $to
      say "load [[$iterm getInst] getName]/[[$iterm getMTerm] getName] moved to [$to getName]"
    }
  }
}

foreach move $resolved_pins {
  lassign $move iterm net
  touch [$iterm getNet]
  touch $net
  $iterm disconnect
  $iterm connect $net
  say "pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName] joined to [$net getName]"
}

foreach step $plan {
  lassign $step name master pins
  set inst [dict get $chosen $name]
  $inst setDoNotTouch 0
  foreach {pin net text} $pins {
    if {$net eq "tie"} {
      continue
    }
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
    touch [$iterm getNet]
    touch $net
    $iterm disconnect
    $iterm connect $net
  }
}

# Tie nets left with no load go with their wires; the tie cell stays
set released 0
foreach net [dict values $touched] {
  if {[string match spare_*_net [$net getName]]} {
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      incr released
    }
  }
}
say "spares used [llength $used], tie nets changed [llength [lsearch -all -glob [dict keys $touched] spare_*]], left without load $released"

# -----------------------------------------------------------------------------
# Wires of the changed nets
# -----------------------------------------------------------------------------
# A held wire over a used spare's pin would shut the pin in, so the nets of
# such wires on the lower layers are routed again as well.

set margin [dbu $fix_pin_margin]
set pin_boxes {}
foreach inst $used {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] || [$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      lappend pin_boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                              [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
}
set shape [odb::dbShape]
set blocking 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL" || [dict exists $touched [$net getName]]} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set hit 0
  while {!$hit && [$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [[$via getBottomLayer] getName]
    } else {
      set layer [[$shape getTechLayer] getName]
    }
    if {$layer ni $fix_pin_layers} {
      continue
    }
    set box [$shape getBox]
    foreach pin $pin_boxes {
      lassign $pin x0 y0 x1 y1
      if {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
        set hit 1
        break
      }
    }
  }
  if {$hit} {
    touch $net
    incr blocking
  }
}
say "nets over the used spares' pins, routed again: $blocking"


set layers [dict create]
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  odb::dbWire_destroy $wire
}
say "layers of the removed wires: [lsort [dict keys $layers]]"

set listing [open $build_dir/fix_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $listing $name
}
close $listing
say "nets to route: [dict size $touched]"
close $fix_report

write_def $build_dir/fix_patched.def
