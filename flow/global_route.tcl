source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(FLOW_SDC)

# a built clock tree is timed as it stands; a placed design still has the ideal clock
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set_propagated_clock [all_clocks]
}

source flow/route_layers.tcl

# the route is kept whatever its overflow, for the report and the picture; detailed routing waits for zero
global_route -allow_congestion -verbose -congestion_report_file $env(REPORT_DIR)/congestion.rpt {*}$env(GLOBAL_ROUTE_OPTIONS)

# diodes where the routes break the antenna ratios, with a margin for the detailed routes
repair_antennas $env(ANTENNA_CELL) -ratio_margin $env(ANTENNA_MARGIN)
set antennas [check_antennas -report_file $env(REPORT_DIR)/antenna.rpt]

# overflow over the adjusted capacity, by layer
proc overflow {layer} {
  set grid [[ord::get_db_block] getGCellGrid]
  set total 0
  for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
    for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
      set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
      if {$excess > 0} {
        incr total [expr {int(ceil($excess))}]
      }
    }
  }
  return $total
}
set total 0
foreach name [dict keys $env(ROUTE_LAYER_ADJUSTMENTS)] {
  set count [overflow [[ord::get_db_tech] findLayer $name]]
  puts "overflow on $name: $count"
  incr total $count
}
puts "overflow $total"
puts "antenna violations $antennas"

estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min

write_guides $env(GUIDE_FILE)
write_def $env(OUTPUT_DEF)
