# -----------------------------------------------------------------------------
# abstract.tcl : partition LEF, or Liberty of one corner
# -----------------------------------------------------------------------------

source flow/common.tcl

# Views leave the clock's driving cell out, which would count in every arc
set ::env(SDC_VIEWS) 1
set corner $::env(CORNER)

if {$::env(VIEW) eq "lef"} {
  read_db $::env(INPUT)
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)

  set channel [open $::env(OUTPUT)]
  set text [read $channel]
  close $channel

  # TopMetal1 holds only the supply straps, which are pins: its blanket
  # obstruction would stop the top's TopMetal2 vias onto them
  regsub -all {\n\s*LAYER TopMetal1 ;\n\s*RECT[^;]*;(?=\n\s*(LAYER|END))} $text "" text

  set channel [open $::env(OUTPUT) w]
  puts -nonewline $channel $text
  close $channel
} else {
  # One corner a session, or the fast view takes the slow clock-to-output
  load_design $corner
  extract_routed [file rootname $::env(OUTPUT)].spef
  write_timing_model -library_name ${level}_$corner -cell_name $level $::env(OUTPUT)

  # Mean clock arrival at the registers against the slew at the clock pin,
  # to which the top balances its own registers. The middle of the view's
  # earliest and latest register at its first slew fell 0.11 ns short of
  # the mean at the routed pin's slew of 0.2 ns.
  set channel [open [file rootname $::env(OUTPUT)]_clock.txt w]
  puts $channel "# slew_ns mean_arrival_ns at the registers of $level, $corner corner"
  foreach slew {0.0 0.1 0.2 0.3 0.4} {
    set_input_transition $slew [get_ports vclk]
    puts $channel [format "%.3f %.4f" $slew [mean_clock_arrival vclk]]
  }
  close $channel
}
