source flow/corners.tcl

read_stage $env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/sram_hold.tcl

# parasitics of the routed metal at the platform's rules, one extraction for both corners
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(SPEF)
foreach corner $env(CORNERS) {
  read_spef -corner $corner $env(SPEF)
}

set report [open $env(REPORT) w]
foreach corner $env(CORNERS) {
  puts $report [format "%s %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $env(STEP) $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
puts $report "$env(STEP): slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
close $report
foreach corner $env(CORNERS) {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end -scene $corner >> $env(REPORT)
  report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end -scene $corner >> $env(REPORT)
}
report_checks -path_delay max -digits 3 -fields {capacitance slew fanout} >> $env(REPORT)
report_check_types -max_slew -max_capacitance -violators >> $env(REPORT)
