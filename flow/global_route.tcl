source flow/corners.tcl

read_stage $env(INPUT_DEF)

# a built clock tree is timed as it stands, with the port budgets that follow it; a placed design still has the ideal clock
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
set tree_built [expr {[llength [$clock_net getITerms]] < 100}]
if {$tree_built} {
  set ::clock_tree_built 1
}
read_sdc $env(FLOW_SDC)
if {$tree_built} {
  set_propagated_clock [all_clocks]
}

source flow/route_layers.tcl
route_clocks_high

# overflow over the adjusted capacity, by layer
proc overflow {} {
  set grid [[ord::get_db_block] getGCellGrid]
  set total 0
  foreach name [dict keys $::env(ROUTE_LAYER_ADJUSTMENTS)] {
    set layer [[ord::get_db_tech] findLayer $name]
    set count 0
    for {set x 0} {$x < [llength [$grid getGridX]]} {incr x} {
      for {set y 0} {$y < [llength [$grid getGridY]]} {incr y} {
        set excess [expr {[$grid getUsage $layer $x $y] - [$grid getCapacity $layer $x $y]}]
        if {$excess > 0} {
          incr count [expr {int(ceil($excess))}]
        }
      }
    }
    puts "overflow on $name: $count"
    incr total $count
  }
  return $total
}

proc report_corners {step} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $step $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts "$step: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# the route is kept whatever its overflow, for the report and the picture; detailed routing waits for zero
global_route -allow_congestion -verbose -congestion_report_file $env(REPORT_DIR)/congestion.rpt {*}$env(GLOBAL_ROUTE_OPTIONS)
puts "routed overflow [overflow]"
estimate_parasitics -global_routing
report_corners routed

# The placement's estimates miss the detours around the SRAM rows, so slew, load and timing are repaired
# again on the global routes, and the moved cells' nets are routed anew.
source flow/sram_hold.tcl
global_route -start_incremental
size_clock_buffers $env(CLOCK_ROUTED_SLEW)
estimate_parasitics -global_routing
report_corners sized

repair_design
repair_timing -setup -skip_pin_swap -setup_margin $env(ROUTE_SETUP_MARGIN) -max_passes $env(ROUTE_REPAIR_PASSES)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
repair_design
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $env(REPORT_DIR)/congestion.rpt

# New nets were timed by placement until routed; a second round sees their routes, detours included.
estimate_parasitics -global_routing
report_corners rerouted
global_route -start_incremental
repair_design
repair_timing -setup -skip_pin_swap -setup_margin $env(ROUTE_SETUP_MARGIN) -max_passes $env(ROUTE_REPAIR_PASSES)
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
connect_supplies
detailed_placement
check_placement -verbose
global_route -end_incremental -allow_congestion -congestion_report_file $env(REPORT_DIR)/congestion.rpt

# diodes where the routes break the antenna ratios, with a margin for the detailed routes
repair_antennas $env(ANTENNA_CELL) -ratio_margin $env(ANTENNA_MARGIN)
set antennas [check_antennas -report_file $env(REPORT_DIR)/antenna.rpt]

puts "overflow [overflow]"
puts "antenna violations $antennas"

estimate_parasitics -global_routing
report_corners repaired
report_checks -path_delay min_max -group_path_count 10 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} \
  -digits 3 > $env(REPORT_DIR)/timing.rpt

write_guides $env(GUIDE_FILE)
write_def $env(OUTPUT_DEF)
