# -----------------------------------------------------------------------------
# sram_inputs.tcl : SRAM write controls against a vclk reset
# -----------------------------------------------------------------------------
# A reset clears each register at its own point on the tree, so a write
# enable must be a function that only falls as reset registers clear. The
# timing graph carries each arc's sense: a path on which a falling register
# output raises the pin means that a reset can raise it.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
foreach library [split [string trim $::env(BLOCK_LIBS)]] {
  read_liberty $library
}
read_verilog $::env(NETLIST)
link_design $::env(TOP)

foreach clock {vclk hclk} {
  if {[get_ports -quiet $clock] != ""} {
    create_clock -name $clock -period 8 [get_ports $clock]
  }
}

# Driver of a pin's net, through buffers and inverters
proc source_ref {pin} {
  set net [get_nets -of_objects $pin]
  foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
    set cell [get_cells -of_objects $driver]
    set ref [get_property $cell ref_name]
    if {[regexp {^sg13g2_(buf|inv)_} $ref]} {
      return [source_ref [lindex [get_pins -of_objects $cell -filter "direction == input"] 0]]
    }
    return $ref
  }
  return port
}

# A register whose reset pin is driven by a reset, not tied off
proc reset_register {cell} {
  set reset [get_pins -quiet [get_full_name $cell]/RESET_B]
  if {$reset == ""} {
    return 0
  }
  return [expr {![string match "*tiehi*" [source_ref $reset]]}]
}

proc reset_starts {pin} {
  set cells {}
  foreach start [get_fanin -to $pin -startpoints_only -flat] {
    if {[get_property $start is_port]} {
      continue
    }
    set cell [get_cells -of_objects $start]
    if {[reset_register $cell]} {
      lappend cells [get_full_name $cell]
    }
  }
  return [lsort -unique $cells]
}

# Write enables and the port select are held to the rule; memory enables
# and the write's address, data and mask are listed with the reset
# registers in their cones
set held_ports   {A_WEN A_BIST_WEN A_BIST_EN}
set listed_ports {A_MEN A_BIST_MEN A_ADDR A_DIN A_BM A_BIST_ADDR A_BIST_DIN A_BIST_BM}
set report [open $::env(REPORT) w]
set macros [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_1P_*"]
set faults 0

foreach macro $macros {
  set name [get_full_name $macro]
  foreach port $held_ports {
    set raising {}
    foreach register [reset_starts [get_pins $name/$port]] {
      set paths [find_timing_paths -fall_through [get_pins $register/Q] -rise_to [get_pins $name/$port] \
                     -path_delay max -group_path_count 1]
      if {[llength $paths] > 0} {
        lappend raising $register
      }
    }
    if {[llength $raising] > 0} {
      incr faults
      puts $report [format "FAIL  %-40s %-11s rises as %d reset register(s) clear: %s" $name $port \
                        [llength $raising] [lrange $raising 0 3]]
    } else {
      puts $report [format "pass  %-40s %-11s only falls in a reset" $name $port]
    }
  }
  foreach port $listed_ports {
    set registers {}
    foreach pin [get_pins $name/${port}*] {
      lappend registers {*}[reset_starts $pin]
    }
    set registers [lsort -unique $registers]
    puts $report [format "list  %-40s %-11s %d reset register(s) in the cone %s" $name $port \
                      [llength $registers] [lrange $registers 0 3]]
  }
}

puts $report ""
puts $report "Not checked: whether a memory enable can rise while its write enable is high, and whether"
puts $report "the listed address and data cones move while a write enable is high."
puts $report ""
if {[llength $macros] == 0} {
  puts $report "sram_inputs $::env(TOP): FAIL (no SRAM in $::env(NETLIST))"
} elseif {$faults > 0} {
  puts $report "sram_inputs $::env(TOP): FAIL ($faults write controls of [llength $macros] SRAMs can rise in a reset)"
} else {
  puts $report "sram_inputs $::env(TOP): PASS ([llength $macros] SRAMs, every write control only falls in a reset)"
}
close $report
