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

# A saved stage with the slow corner and the flow's constraints
proc load_design {{corner slow} {sdc ""}} {
  read_libraries $corner
  read_db $::env(INPUT)
  if {$sdc eq ""} {
    set sdc $::env(FLOW_SDC)
  }
  read_sdc $sdc
  source $::env(RC_SCRIPT)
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
