source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_guides $env(GUIDE_FILE)
read_sdc $env(FLOW_SDC)

set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[llength [$clock_net getITerms]] < 100} {
  set_propagated_clock [all_clocks]
}

# up to three rounds of antenna diodes
route_detailed $env(REPORT_DIR) 3

write_def $env(OUTPUT_DEF)
