source flow/corners.tcl

# the routed database with its extracted parasitics, or with the placement's estimates as the tree builder sees them
if {$env(PARASITICS) eq "estimate"} {
  read_stage $env(INPUT_DEF)
  if {$env(CLOCK_WIRE_LAYERS) ne ""} {
    set_wire_rc -clock -layers $env(CLOCK_WIRE_LAYERS)
  }
  set ::clock_tree_built 1
  read_sdc $env(SDC)
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
} else {
  read_extracted $env(INPUT_DEF) $env(SDC) $env(SPEF)
}

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double($::units)}]
}

proc half_perimeter {net} {
  set boxes [lmap iterm [$net getITerms] { $iterm getBBox }]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] { lappend boxes [$bpin getBBox] }
  }
  set xs [lmap box $boxes { expr {([$box xMin] + [$box xMax]) / 2} }]
  set ys [lmap box $boxes { expr {([$box yMin] + [$box yMax]) / 2} }]
  return [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

proc routed_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  return [microns [$wire getLength]]
}

# each stage from the clock port to the sink: cell, its delay, and the wire that follows it, on the edge that
# reaches the sink as a rising one
proc arrival {pin edge} {
  return [get_property $pin arrival_max_$edge]
}

proc trace {sink} {
  set stages {}
  set iterm [[ord::get_db_block] findITerm [string map {\\ {}} $sink]]
  set edge rise
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    set load_pin [get_pins [$iterm getName]]
    set load_arrival [arrival $load_pin $edge]
    if {$driver eq "NULL"} {
      set source_arrival 0.0
      set stage [list clk port 0.0]
    } else {
      set source_arrival [arrival [get_pins [$driver getName]] $edge]
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      set input {}
      foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL" && [llength [get_property [get_pins [$term getName]] clocks]]} {
          set input $term
        }
      }
      set input_edge [expr {[string match sg13g2_inv* $master] ? ($edge eq "rise" ? "fall" : "rise") : $edge}]
      set input_arrival [arrival [get_pins [$input getName]] $input_edge]
      set stage [list [$inst getName] $master [expr {$source_arrival - $input_arrival}]]
    }
    lappend stages [list {*}$stage [$net getName] [llength [$net getITerms]] [half_perimeter $net] [routed_length $net] \
      [expr {$load_arrival - $source_arrival}] [get_property $load_pin slew_max_$edge] $load_arrival]
    if {$driver eq "NULL"} break
    set iterm $input
    set edge $input_edge
  }
  return [lreverse $stages]
}

set report [open $env(REPORT) w]
foreach sink $env(SINKS) {
  puts $report "sink $sink ($env(PARASITICS))"
  puts $report [format "%-28s %-14s %7s  %-28s %6s %8s %8s %7s %7s %8s" cell master delay net loads hpwl routed wire slew arrival]
  foreach stage [trace $sink] {
    lassign $stage cell master delay net loads hpwl routed wire slew arrival
    puts $report [format "%-28s %-14s %7.4f  %-28s %6d %8.1f %8.1f %7.4f %7.4f %8.4f" \
      $cell $master $delay $net $loads $hpwl $routed $wire $slew $arrival]
  }
  puts $report ""
}
close $report
