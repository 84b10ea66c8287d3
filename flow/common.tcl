# -----------------------------------------------------------------------------
# common.tcl : libraries, loading and saving for every stage
# -----------------------------------------------------------------------------

set level      $::env(LEVEL)
set build_dir  $::env(BUILD_DIR)
set report_dir $build_dir/reports
file mkdir $report_dir
source flow/$level.tcl

# Liberty names of each corner: standard cells, then SRAMs
array set stdcell_corner {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
array set sram_corner    {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C}

proc corner_libraries {corner} {
  set libraries [list $::env(STDCELL_LIB_DIR)/sg13g2_stdcell_$::stdcell_corner($corner).lib]
  foreach macro $::env(MACROS) {
    lappend libraries $::env(SRAM_DIR)/lib/${macro}_$::sram_corner($corner).lib
  }
  foreach block [split_words $::env(BLOCKS)] {
    lappend libraries [block_dir $block]/${block}_$corner.lib
  }
  return $libraries
}

proc split_words {text} {
  return [regexp -all -inline {\S+} $text]
}

proc block_dir {block} {
  return [file join [file dirname $::build_dir] $block abstract]
}

proc read_libraries {corner} {
  foreach library [corner_libraries $corner] {
    read_liberty $library
  }
}

proc read_lefs {} {
  read_lef $::env(TECH_LEF)
  read_lef $::env(STDCELL_LEF)
  foreach macro $::env(MACROS) {
    read_lef $::env(SRAM_DIR)/lef/$macro.lef
  }
  foreach block [split_words $::env(BLOCKS)] {
    read_lef [block_dir $block]/$block.lef
  }
}

# A saved stage with its corners and the flow's constraints. Stages after the
# clock tree mark the database, so that the constraints are read with
# propagated clocks and port budgets from the tree's mean arrival.
proc load_design {{corners slow} {sdc ""}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
    foreach corner $corners {
      foreach library [corner_libraries $corner] {
        read_liberty -corner $corner $library
      }
    }
  } else {
    read_libraries $corners
  }
  read_db $::env(INPUT)
  set ::clock_tree_built [clock_tree_built]
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  set ::rc_corners $corners
  set ::rc_sdc $sdc
  source $::env(RC_SCRIPT)
}

proc clock_tree_built {} {
  set property [odb::dbBoolProperty_find [ord::get_db_block] clock_tree_built]
  return [expr {$property ne "NULL" && [$property getValue]}]
}

proc mark_clock_tree_built {} {
  set block [ord::get_db_block]
  if {[odb::dbBoolProperty_find $block clock_tree_built] eq "NULL"} {
    odb::dbBoolProperty_create $block clock_tree_built 1
  }
  set ::clock_tree_built 1
}

# -----------------------------------------------------------------------------
# Parasitics
# -----------------------------------------------------------------------------
# Extraction follows sign-off's: the kit LEF's cut resistances, in ohms, and
# one extraction whose capacitance each corner scales against the typical one.

set cut_resistances   {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}
set corner_capacitance {slow 1.12 typ 1.0 fast 0.88}

# Extracted parasitics of the routed wires at the session's one corner,
# handed to the timer through SPEF. The estimates' via values replace the
# cuts' resistance in the database, so the LEF's go back first. The port
# budgets' reference register was chosen when the constraints were read,
# before any wire, so they are read again on the extracted wires and the
# SPEF after them, in sign-off's order.
proc extract_routed {spef} {
  if {[llength $::rc_corners] != 1} {
    error "extract_routed: one corner a session, not $::rc_corners"
  }
  foreach {layer ohms} $::cut_resistances {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $spef

  # Capacitance of the corner by the SPEF's unit, resistance as extracted
  set scale [dict get $::corner_capacitance $::rc_corners]
  set channel [open $spef]
  set text [read $channel]
  close $channel
  if {[regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [format %g $scale] PF" text] != 1} {
    error "extract_routed: $spef has no capacitance unit of 1 PF"
  }
  set channel [open $spef w]
  puts -nonewline $channel $text
  close $channel
  read_spef $spef
  read_sdc $::rc_sdc
  read_spef $spef
}

# Nets whose only loads are partition input pins, and that no stage keeps
proc block_input_nets {} {
  set masters [split_words $::env(BLOCKS)]
  set names {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set block_loads 0
    set other_loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] getName] in $masters} {
        incr block_loads
      } else {
        incr other_loads
      }
    }
    if {$block_loads > 0 && $other_loads == 0} {
      lappend names $net
    }
  }

  # Input port nets that feed only buffers in front of those nets, since
  # hold repair otherwise pads the port's side of the input buffer: a
  # scan_in port took a delay cell there and missed setup in flat timing
  set block_nets [dict create]
  foreach net $names {
    dict set block_nets [$net getName] 1
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set feeds_blocks [expr {[llength [$net getITerms]] > 0}]
    foreach iterm [$net getITerms] {
      set outputs [lsearch -all -inline -exact [lmap term [[$iterm getInst] getITerms] {$term isOutputSignal}] 1]
      set output_net "NULL"
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isOutputSignal]} {
          set output_net [$term getNet]
        }
      }
      if {[llength $outputs] != 1 || $output_net eq "NULL" || ![dict exists $block_nets [$output_net getName]]} {
        set feeds_blocks 0
        break
      }
    }
    if {$feeds_blocks} {
      lappend names $net
    }
  }
  return $names
}

# Input pins of the cells that drive the output ports named by
# hold_eco_ports, where the hold ECO pads those ports
proc port_driver_inputs {} {
  set inputs {}
  if {![info exists ::hold_eco_ports]} {
    return $inputs
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
      continue
    }
    set matched 0
    foreach pattern $::hold_eco_ports {
      if {[string match $pattern [$bterm getName]]} {
        set matched 1
      }
    }
    if {!$matched} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      foreach term [[$iterm getInst] getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && ![[$term getNet] isDoNotTouch]} {
          lappend inputs $term
        }
      }
    }
  }
  return $inputs
}

proc save_design {} {
  write_db $::env(OUTPUT)
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_tech] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}]
}

# Block instances whose names match a pattern
proc macros_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

# A macro by its wrapper's instance name
proc short_name {inst} {
  set parts [split [$inst getName] .]
  return [lindex $parts [expr {[llength $parts] > 1 ? "end-1" : "end"}]]
}

proc compare_names {a b} {
  return [string compare [$a getName] [$b getName]]
}

# Cells that placement and repair leave alone: pads, probes, clock gates other
# than the wrapper's, latches, three-state drivers and antenna diodes
set flow_dont_use {sg13g2_IOPad* sg13g2_sighold sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_sdfbbp* sg13g2_sdfrbp_*
  sg13g2_dlhq* sg13g2_dlhr* sg13g2_dllr* sg13g2_ebufn* sg13g2_einvn* sg13g2_antennanp}

proc prepare_optimization {} {
  set_dont_use $::flow_dont_use
  set_routing_layers -signal [join $::design_signal_layers -]
}

# The reset's bound in test_mode, for the repair stages of a level that sets
# one. In test_mode a reset port reaches every register through the bypass,
# bounded by one functional vclk period from the top's port without clock
# latency. A partition's constraints give its reset pin a functional budget
# only, against which its reset tree took 3.63 ns in one layout and missed
# that bound in flat timing by 0.31 ns. The repair stages time the pin as
# the top does, with the top's own part taken off the period. Synthesis,
# the reports and the timing views keep the constraints as written.
proc bound_reset_tree {} {
  if {![info exists ::repair_reset_port]} {
    return
  }
  set port [get_ports $::repair_reset_port]
  set_input_delay 0.0 -clock vclk $port
  set_max_delay $::repair_reset_bound -ignore_clock_latency -from $port
  puts [format "reset bound: %s to every register within %.3f ns" $::repair_reset_port $::repair_reset_bound]
}

# -----------------------------------------------------------------------------
# Partition clock pins
# -----------------------------------------------------------------------------
# The tree builder meets the top's registers at the partitions' internal
# registers only within its skew limit, and the top's long trunks grow by a
# different share than the partitions' short branches from the placement
# estimate to the routed wires. Each partition's pin on the clock therefore
# waits for the top's mean arrival by a chain of buffers, which track the
# tree's own buffers over corners. The chain is set after the tree and
# trimmed on the global routes. The die's fmt_ and cmp_ pins reach the
# partitions without a top cell, so their hold rests on this alone.

# Mean clock arrival at a block's registers behind its clock pin, at the
# pin's slow slew, from the table that the block's slow view comes with
proc block_insertion {block pin} {
  set slew [get_property $pin slew_max_rise]
  set channel [open [block_dir $block]/${block}_slow_clock.txt]
  set table [lmap line [split [read $channel] "\n"] {
    expr {[regexp {^\s*([\d.]+)\s+([\d.]+)} $line -> x y] ? [list $x $y] : [continue]}
  }]
  close $channel
  if {[llength $table] < 2} {
    error "block_insertion: no clock table for $block"
  }
  foreach lower [lrange $table 0 end-1] upper [lrange $table 1 end] {
    lassign $lower x0 y0
    lassign $upper x1 y1
    if {$slew <= $x1} {
      break
    }
  }
  return [expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
}

# Rising arrival at a pin at the slow corner, midway between early and late
proc slow_arrival {clock pin} {
  set scenes [lmap scene [sta::scenes] {$scene name}]
  set scene [expr {[llength $scenes] > 1 ? "slow" : [lindex $scenes 0]}]
  with_output_to_variable text [list report_arrival -scene $scene -digits 6 $pin]
  set head "($clock ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  return [expr {($early + $late) / 2}]
}

proc chain_buffers {inst} {
  return [lsort [lmap cell [[ord::get_db_block] getInsts] {
    expr {[string match "[$inst getName]_clock_wait*" [$cell getName]] ? [$cell getName] : [continue]}
  }]]
}

proc add_chain_buffer {inst pin_name cell} {
  set box [[$inst findITerm $pin_name] getBBox]
  insert_buffer -buffer_cell $cell -load_pins [get_pins [$inst getName]/$pin_name] \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] \
    -buffer_name [$inst getName]_clock_wait -net_name [$inst getName]_clock_wait
}

# The chain's buffer that drives the pin, or an empty name
proc pin_chain_buffer {inst pin_name} {
  set pin_net [[$inst findITerm $pin_name] getNet]
  foreach name [chain_buffers $inst] {
    if {[[[[ord::get_db_block] findInst $name] findITerm X] getNet] eq $pin_net} {
      return $name
    }
  }
  return ""
}

# How late a block's registers stand against the top's mean and the lead
proc block_clock_miss {clock block pin mean} {
  return [expr {[slow_arrival $clock $pin] + [block_insertion $block $pin] + $::cts_block_lead - $mean}]
}

# One step of a chain: its last buffer resized to each chain cell or taken
# out, or one more buffer of each chain cell. A buffer of the cell that the
# first chains used took 0.28 ns with the slower edge it gives the
# partition's tree, more than twice the tolerance, so every cell is tried.
proc chain_step {inst pin_name parasitics apply} {
  set last [pin_chain_buffer $inst $pin_name]
  set moves {}
  if {$last ne ""} {
    set cell [[[ord::get_db_block] findInst $last] getMaster]
    foreach choice $::cts_block_buffers {
      if {$choice ne [$cell getName]} {
        lappend moves [list resize $choice]
      }
    }
    lappend moves [list remove {}]
  }
  foreach choice $::cts_block_buffers {
    lappend moves [list add $choice]
  }
  if {$apply ne ""} {
    set moves [list $apply]
  }
  set results {}
  foreach move $moves {
    lassign $move kind choice
    switch $kind {
      resize {
        set before [[[[ord::get_db_block] findInst $last] getMaster] getName]
        replace_cell $last $choice
      }
      remove {
        set before [[[[ord::get_db_block] findInst $last] getMaster] getName]
        remove_buffers [get_cells $last]
      }
      add {
        add_chain_buffer $inst $pin_name $choice
      }
    }
    estimate_parasitics -$parasitics
    lappend results [list $move [block_clock_miss vclk [[$inst getMaster] getName] [get_pins [$inst getName]/$pin_name] $::chain_mean]]
    if {$apply ne ""} {
      break
    }
    switch $kind {
      resize {
        replace_cell $last $before
      }
      remove {
        add_chain_buffer $inst $pin_name $before
        set last [pin_chain_buffer $inst $pin_name]
      }
      add {
        remove_buffers [get_cells [pin_chain_buffer $inst $pin_name]]
      }
    }
    estimate_parasitics -$parasitics
  }
  return $results
}

# Each step takes the move that brings the pin nearest its target, while
# one does so by more than 10 ps
proc align_block_clocks {clock pin_name parasitics} {
  set ::chain_mean [mean_clock_arrival $clock [expr {[llength [sta::scenes]] > 1 ? "slow" : ""}]]
  set report {}
  foreach inst [macros_matching *] {
    set block [[$inst getMaster] getName]
    if {$block ni [split_words $::env(BLOCKS)]} {
      continue
    }
    set pin [get_pins [$inst getName]/$pin_name]
    for {set step 0} {$step < $::cts_block_chain_limit} {incr step} {
      set miss [block_clock_miss $clock $block $pin $::chain_mean]
      if {abs($miss) <= $::cts_block_tolerance} {
        break
      }
      set best {}
      set best_miss $miss
      foreach result [chain_step $inst $pin_name $parasitics {}] {
        lassign $result move trial
        if {abs($trial) < abs($best_miss) - 0.01} {
          set best $move
          set best_miss $trial
        }
      }
      if {$best eq ""} {
        break
      }
      chain_step $inst $pin_name $parasitics $best
    }
    lappend report [format "%-24s %s, pin %.3f ns, insertion %.3f ns, registers %.3f ns" \
      "[$inst getName]_clock_wait" \
      [expr {[chain_buffers $inst] eq "" ? "no buffer" : [join [lmap name [chain_buffers $inst] {[[[ord::get_db_block] findInst $name] getMaster] getName}] " "]}] \
      [slow_arrival $clock $pin] [block_insertion $block $pin] $::chain_mean]
  }
  return $report
}

# -----------------------------------------------------------------------------
# Early macro clocks on the routes
# -----------------------------------------------------------------------------
# An aimed early clock is trimmed again on the global routes: a trim buffer
# goes in before the macro's early buffer while its lead is long by more
# than half a trim step, and one comes out while it is short by as much. A
# step is kept only where it brings the lead nearer its amount.

proc early_lead {before inst} {
  return [expr {$before - [slow_arrival vclk [get_pins [$inst getName]/[lindex $::cts_early_clock_pins 0]]]}]
}

proc early_buffer_of {inst} {
  set net [[$inst findITerm [lindex $::cts_early_clock_pins 0]] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "early clock: no buffer drives [$inst getName]"
}

proc add_trim_buffer {buffer} {
  set box [[$buffer findITerm A] getBBox]
  set name [$buffer getName]_route_trim_[incr ::early_trim_count]
  insert_buffer -buffer_cell $::cts_early_trim_buffer -load_pins [get_pins [$buffer getName]/A] \
    -location [list [microns [$box xCenter]] [microns [$box yCenter]]] -buffer_name $name -net_name $name
}

proc remove_trim_buffer {buffer} {
  set feed [[$buffer findITerm A] getNet]
  foreach iterm [$feed getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match *_trim_* [$driver getName]]} {
      remove_buffers [get_cells [$driver getName]]
      return 1
    }
  }
  return 0
}

proc align_early_clocks {parasitics} {
  set report {}
  set ::early_trim_count 0
  foreach {pattern early rule} $::cts_early_macros {
    if {$rule ne "aim"} {
      continue
    }
    set early [expr {$early + $::cts_early_aim_margin}]
    set registers [get_pins -of_objects [get_cells [dict get $::early_clock_captures $pattern]] -filter "name == CLK"]
    set total 0.0
    foreach pin $registers {
      set total [expr {$total + [slow_arrival vclk $pin]}]
    }
    set before [expr {$total / [llength $registers]}]
    foreach inst [macros_matching $pattern] {
      set buffer [early_buffer_of $inst]
      for {set step 0} {$step < $::cts_early_trim_stages} {incr step} {
        set miss [expr {[early_lead $before $inst] - $early}]
        if {abs($miss) <= $::cts_early_trim_step / 2} {
          break
        }
        if {$miss > 0} {
          add_trim_buffer $buffer
          estimate_parasitics -$parasitics
          if {abs([early_lead $before $inst] - $early) >= abs($miss)} {
            remove_trim_buffer $buffer
            estimate_parasitics -$parasitics
            break
          }
        } else {
          if {![remove_trim_buffer $buffer]} {
            break
          }
          estimate_parasitics -$parasitics
          if {abs([early_lead $before $inst] - $early) >= abs($miss)} {
            add_trim_buffer $buffer
            estimate_parasitics -$parasitics
            break
          }
        }
      }
      # A trim buffer moves a lead by about 0.11 ns, over twice what two
      # instruction SRAMs were long by, so the early buffer's size then
      # takes the nearest lead
      set best_cell [[$buffer getMaster] getName]
      set best_miss [expr {abs([early_lead $before $inst] - $early)}]
      if {$best_miss > $::cts_early_trim_step / 4} {
        foreach cell $::cts_early_buffer_sizes {
          if {$cell eq [[$buffer getMaster] getName]} {
            continue
          }
          replace_cell [$buffer getName] $cell
          estimate_parasitics -$parasitics
          set miss [expr {abs([early_lead $before $inst] - $early)}]
          if {$miss < $best_miss} {
            set best_cell $cell
            set best_miss $miss
          }
        }
        replace_cell [$buffer getName] $best_cell
        estimate_parasitics -$parasitics
      }
      lappend report [format "%-24s lead %.3f ns, registers %.3f ns, %s" [$inst getName] [early_lead $before $inst] $before $best_cell]
    }
  }
  return $report
}

# Clock source of a pin: back through buffers, inverters and clock gates to a port
proc clock_root {iterm} {
  set polarity ""
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return unclocked
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return "[$bterm getName]$polarity"
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return unclocked
    }
    set inst   [$driver getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal]} {
        lappend inputs $pin
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set iterm $clock_input
    } elseif {[llength $inputs] == 1} {
      set iterm [lindex $inputs 0]
      if {[string match *inv* [[$inst getMaster] getName]]} {
        set polarity [expr {$polarity eq "" ? "/inverted" : ""}]
      }
    } else {
      return "logic:[$inst getName]"
    }
  }
  return unclocked
}
