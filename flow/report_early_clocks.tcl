# -----------------------------------------------------------------------------
# report_early_clocks.tcl : early macro clocks against their registers
# -----------------------------------------------------------------------------

source flow/common.tcl
set corner $::env(CORNER)
load_design $corner $::env(MODE_SDC)
extract_routed $build_dir/early_clocks_$corner.spef

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [slow_arrival vclk $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Latest arrival of a data pin's rising or falling edge
proc late_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set latest ""
  foreach {match value} [regexp -all -inline {[rf] [-\d.]+:([-\d.]+)} $text] {
    if {$latest eq "" || $value > $latest} {
      set latest $value
    }
  }
  if {$latest eq ""} {
    error "early clocks: no arrival at $pin"
  }
  return $latest
}

set report [open $::env(OUTPUT) w]
puts $report [format "%-8s %-32s %9s %9s %9s %12s" corner macro clock registers lead bist_enable]
foreach {pattern capture} $early_clock_captures {
  set registers [get_pins -of_objects [get_cells $capture] -filter "name == CLK"]
  if {[llength $registers] == 0} {
    error "early clocks: no register matches $capture"
  }
  set register_arrival [mean_arrival $registers]
  foreach inst [macros_matching $pattern] {
    set clock [slow_arrival vclk [get_pins [$inst getName]/A_CLK]]
    # A_BIST_EN has no arc in the Liberty: its arrival after the macro's clock
    set enable [expr {[late_arrival [get_pins [$inst getName]/A_BIST_EN]] - $clock}]
    puts $report [format "%-8s %-32s %9.3f %9.3f %9.3f %12.3f" $corner [$inst getName] $clock $register_arrival \
      [expr {$register_arrival - $clock}] $enable]
  }
}

# Hold repair left on the direct paths into each early macro's address and
# read enable pins: the repair cells in line before the pin, and the
# largest delay they add at this corner
proc early_arrival {pin} {
  with_output_to_variable text [list report_arrival -digits 6 $pin]
  set earliest ""
  foreach {match value} [regexp -all -inline {[rf] ([-\d.]+):[-\d.]+} $text] {
    if {$earliest eq "" || $value < $earliest} {
      set earliest $value
    }
  }
  if {$earliest eq ""} {
    error "early clocks: no arrival at $pin"
  }
  return $earliest
}

puts $report ""
puts $report [format "%-8s %-32s %9s %12s" corner macro "hold cells" "most added"]
foreach {pattern capture} $early_clock_captures {
  foreach inst [macros_matching $pattern] {
    set cells 0
    set most 0.0
    foreach iterm [$inst getITerms] {
      set name [[$iterm getMTerm] getName]
      if {![string match A_ADDR* $name] && $name ne "A_REN" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      set first ""
      while {1} {
        set driver ""
        foreach candidate [$net getITerms] {
          if {[$candidate isOutputSignal]} {
            set driver [$candidate getInst]
          }
        }
        if {$driver eq "" || ![string match hold* [$driver getName]]} {
          break
        }
        incr cells
        set input [lindex [lmap pin [$driver getITerms] {expr {[$pin isInputSignal] ? $pin : [continue]}}] 0]
        set first [get_pins [$driver getName]/[[$input getMTerm] getName]]
        set net [$input getNet]
      }
      if {$first ne ""} {
        set added [expr {[early_arrival [get_pins [$inst getName]/$name]] - [early_arrival $first]}]
        set most [expr {max($most, $added)}]
      }
    }
    puts $report [format "%-8s %-32s %9d %12.3f" $corner [$inst getName] $cells $most]
  }
}
close $report
