source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_guides $env(GUIDE_FILE)
read_sdc $env(FLOW_SDC)

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set_propagated_clock [all_clocks]
}

detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
  -output_drc $env(REPORT_DIR)/route_drc.rpt

# Antennas that the routes still break get diodes and another detailed route, up to three rounds.
set antennas [check_antennas -report_file $env(REPORT_DIR)/antenna.rpt]
for {set round 1} {$antennas > 0 && $round <= 3} {incr round} {
  repair_antennas $env(ANTENNA_CELL) -ratio_margin $env(ANTENNA_MARGIN)
  detailed_route -bottom_routing_layer $env(MIN_ROUTING_LAYER) -top_routing_layer $env(MAX_ROUTING_LAYER) \
    -output_drc $env(REPORT_DIR)/route_drc.rpt
  set antennas [check_antennas -report_file $env(REPORT_DIR)/antenna.rpt]
}

# the last route's report holds the violations that it left
set report [open $env(REPORT_DIR)/route_drc.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report
puts "router violations $violations"
puts "antenna violations $antennas"

write_def $env(OUTPUT_DEF)
