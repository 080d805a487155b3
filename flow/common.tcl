# What every layout and timing script shares: the technology, cell and macro abstracts, and the procedures
# that read a stage, join the supplies, route in detail and read an extracted database.

read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# The platform's estimate settings, which read_stage sources, also overwrite the layers' resistance in the
# technology (20 ohm a Via1 to Via4 cut becomes 0.002 ohm). Extraction and drop analysis put the abstract's
# values back first.
set ::kit_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set ::kit_resistance [$layer getName] [$layer getResistance]
}

proc use_kit_resistance {} {
  dict for {name resistance} $::kit_resistance {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
  }
}

proc read_stage {def} {
  read_def $def
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  connect_supplies
}

# supplies
proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}

# Detailed routing between the flow's layers. Antennas that the routes still break then get diodes and another
# detailed route, up to antenna_rounds rounds; a stage that may add no cell gives 0. The last route's report
# holds the violations that it left.
proc route_detailed {report_dir antenna_rounds} {
  set layers [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER)]
  detailed_route {*}$layers -output_drc $report_dir/route_drc.rpt
  set antennas [check_antennas -report_file $report_dir/antenna.rpt]
  for {set round 1} {$antennas > 0 && $round <= $antenna_rounds} {incr round} {
    repair_antennas $::env(ANTENNA_CELL) -ratio_margin $::env(ANTENNA_MARGIN)
    detailed_route {*}$layers -output_drc $report_dir/route_drc.rpt
    set antennas [check_antennas -report_file $report_dir/antenna.rpt]
  }
  set report [open $report_dir/route_drc.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report
  puts "router violations $violations"
  puts "antenna violations $antennas"
}

# A routed database with its extracted parasitics, and the constraints read as sign-off reads them, with the
# clock propagated through the built tree.
proc read_extracted {def sdc spef} {
  read_stage $def
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $sdc]
  set_propagated_clock [all_clocks]
  read_spef $spef
}
