source flow/corners.tcl

read_stage $env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/sram_hold.tcl

# The rules are nominal, so each corner gets a copy of the extraction with its capacitance scaled,
# the late corner up and the early one down, as sign-off reads them.
proc write_scaled_spef {source target scale} {
  set input [open $source]
  set output [open $target w]
  set in_caps 0
  while {[gets $input line] >= 0} {
    if {[string match {\*D_NET *} $line]} {
      set fields [split $line]
      set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $scale}]]]]
    } elseif {[string match {\**} $line]} {
      set in_caps [string equal $line *CAP]
    } elseif {$in_caps && $line ne ""} {
      set fields [split $line]
      set line [join [lreplace $fields end end [format %.6g [expr {[lindex $fields end] * $scale}]]]]
    }
    puts $output $line
  }
  close $input
  close $output
}

# parasitics of the routed metal at the platform's rules, one extraction for both corners
use_kit_resistance
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $env(PLATFORM_DIR)/IHP_rcx_patterns.rules
write_spef $env(SPEF)
foreach corner $env(CORNERS) {
  set spef [file rootname $env(SPEF)]_$corner.spef
  write_scaled_spef $env(SPEF) $spef $env([string toupper $corner]_CAP_SCALE)
  read_spef -corner $corner $spef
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
