# -----------------------------------------------------------------------------
# place.tcl : timing-driven placement, repair and legal placement
# -----------------------------------------------------------------------------

source flow/common.tcl
load_design
prepare_optimization

global_placement -timing_driven -routability_driven -skip_initial_place -density $place_density

# Registers that stand beside a partition pin, such as the last stage of
# each partition's reset chain, whose budget inside the partition counts
# from a register just north of it. A cell between the register and the
# pin, such as the test-mode choice of the reset, stands beside it too, or
# placement pulls it towards its other inputs and the path crosses the die.
foreach {prefix block pin} $place_beside_pins {
  set block_pin [[[ord::get_db_block] findInst $block] findITerm $pin]
  set pin_box [$block_pin getBBox]
  set x [$pin_box xCenter]
  set y [expr {[$pin_box yMax] + [dbu $place_beside_distance]}]
  set moved 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string first $prefix [string map {\\ ""} [$inst getName]]] == 0} {
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr moved
    }
  }
  if {$moved != 1} {
    error "place: $moved cells match $prefix, one expected beside $block/$pin"
  }
  foreach iterm [[$block_pin getNet] getITerms] {
    set driver [$iterm getInst]
    if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock] &&
        [string first $prefix [string map {\\ ""} [$driver getName]]] != 0} {
      $driver setLocation [expr {$x + [dbu $place_beside_distance]}] $y
      $driver setPlacementStatus PLACED
    }
  }
}

# Spare cells, legalized with the rest below
source flow/spares.tcl
insert_spares

# Ports wired to a partition pin a few microns away keep that wire through
# every repair. The partition buffers them itself, and no rows lie between
# it and the die edge, so a buffer would be pulled far into the top's strip.
set block_masters [split_words $::env(BLOCKS)]
set facing_nets {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  set port_box [$bterm getBBox]
  foreach iterm [$net getITerms] {
    set pin_box [$iterm getBBox]
    if {[[[$iterm getInst] getMaster] getName] in $block_masters &&
        abs([$pin_box yCenter] - [$port_box yCenter]) < [dbu $place_facing_distance] &&
        abs([$pin_box xCenter] - [$port_box xCenter]) < [dbu $place_facing_distance]} {
      lappend facing_nets [$net getName]
      break
    }
  }
}
if {[llength $facing_nets] > 0} {
  set_dont_touch [get_nets $facing_nets]
  puts "place: [llength $facing_nets] ports face a partition pin and keep their wire"
}

# A buffer at every other switching port; the partition's outputs get a
# stronger one, since the top's wires from them run up to the width of the die
buffer_ports -inputs
buffer_ports -outputs -buffer_cell $place_output_buffer

# The reset ports keep their buffers: setup repair on the test-mode reset
# bound otherwise took the buffer out and hung the first synchronizer flop
# on the port itself
if {[info exists place_kept_port_buffers]} {
  foreach port $place_kept_port_buffers {
    foreach iterm [[[[ord::get_db_block] findBTerm $port] getNet] getITerms] {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
  puts "place: the buffers of [join $place_kept_port_buffers {, }] are kept from later repairs"
}

# An input port that drives a partition pin, such as a chain's scan_in,
# crosses the strip between the die's edge and the partition in one wire:
# it gets a strong buffer, kept from later repairs, which otherwise sized
# it back down and padded its hold in the buffer itself
if {[info exists place_block_input_buffer]} {
  set block_masters [split_words $::env(BLOCKS)]
  set strong 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach iterm [$net getITerms] {
      set buffer [$iterm getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]] || [$buffer isDoNotTouch]} {
        continue
      }
      set feeds_block 0
      foreach load [[[$buffer findITerm X] getNet] getITerms] {
        if {[[[$load getInst] getMaster] getName] in $block_masters} {
          set feeds_block 1
        }
      }
      if {$feeds_block} {
        replace_cell [get_cells [$buffer getName]] $place_block_input_buffer
        set_dont_touch [get_cells [$buffer getName]]
        incr strong
      }
    }
  }
  puts "place: $strong input buffers before partition pins are $place_block_input_buffer"
}

# A partition's input nets get a diode beside their port buffer. The top's
# wires to these pins add to the partition's own metal, and the top can put
# no diode on the south pins, whose wires cross no rows.
if {$place_input_diode ne ""} {
  set block  [ord::get_db_block]
  set diode_master [[ord::get_db] findMaster $place_input_diode]
  set clock_ports [lmap clock [all_clocks] {get_full_name [lindex [get_property $clock sources] 0]}]
  set diodes 0
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net isSpecial] || [$bterm getName] in $clock_ports} {
      continue
    }
    set load [lindex [$net getITerms] 0]
    if {$load eq ""} {
      continue
    }
    set diode [odb::dbInst_create $block $diode_master input_diode_$diodes]
    [$diode findITerm A] connect $net
    $diode setLocation {*}[[$load getInst] getLocation]
    $diode setPlacementStatus PLACED
    incr diodes
  }
  global_connect
  puts "place: $diodes input diodes"
}

# Electrical repair, scan enable tree included
estimate_parasitics -placement
repair_design
detailed_placement

# Setup repair at placement
estimate_parasitics -placement
repair_timing -setup
detailed_placement
improve_placement
check_placement

# Results
estimate_parasitics -placement
report_design_area
report_wns
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $report_dir/place_paths.txt
save_design
write_def $build_dir/placed.def
