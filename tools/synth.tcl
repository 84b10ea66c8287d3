# -----------------------------------------------------------------------------
# synth.tcl : synthesis of one level
# -----------------------------------------------------------------------------

# Inputs
set top        $::env(TOP)
set netlist    $::env(NETLIST)
set report_dir $::env(REPORT_DIR)

set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
read_liberty -dont_use $::env(DONT_USE) $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) {
  read_liberty $lib
}
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(STDCELL_LEF)
foreach lef $::env(MACRO_LEFS) {
  read_lef -library $lef
}

# Registers as written, never inverted
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Sources from the ordered file list
set sources {}
set includes {}
set list_dir [file dirname $::env(FILE_LIST)]
foreach line [split [read [open $::env(FILE_LIST)]] "\n"] {
  set line [string trim [regsub {//.*$} $line ""]]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[string match "+incdir+*" $line]} {
    foreach dir [lrange [split $line +] 2 end] {
      if {$dir ne ""} { lappend includes $dir }
    }
    continue
  }
  if {[file exists $line]} {
    lappend sources $line
  } else {
    lappend sources [file join $list_dir $line]
  }
}
set read_options [list -top $top]
foreach dir $includes {
  lappend read_options -include $dir
}
foreach box $::env(BLACK_BOXES) {
  lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$sources

# Constraints
read_sdc -read_dir $::env(SDC_READ_DIR) $::env(SDC_FILE)

# Area recovery: high effort builds at medium effort too and keeps the
# better of the two by the layout estimate, so area is taken only where the
# clock of the constraints (6.666 ns) still holds
synthesize -effort high

# Results
report_results > $report_dir/synth_results.txt
report_estimate > $report_dir/synth_estimate.txt
report_cell_usage -flat > $report_dir/synth_cells.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/synth_checks.txt
write_netlist $netlist
