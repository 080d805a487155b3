source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(SDC)
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
set flops 0
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[string match sg13g2_sdf* [$master getName]]} {
    incr scan_flops
  } elseif {[string match sg13g2_df* [$master getName]]} {
    incr flops
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

set report [open $env(REPORT) w]
puts $report [format "cells %d (scan flops %d, other flops %d)" $cells $scan_flops $flops]
puts $report [format "cell area %.0f um2, macro area %.0f um2, core %.0f um2" $cell_area $macro_area $core_area]
puts $report [format "utilization %.1f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "worst setup slack %.3f ns" [sta::worst_slack -max]]
puts $report [format "total negative slack %.3f ns" [sta::total_negative_slack -max]]
puts $report [format "worst hold slack %.3f ns" [sta::worst_slack -min]]
puts $report [format "failing setup endpoints %d" [sta::endpoint_violation_count max]]
puts $report [format "slew, capacitance and fanout violations %d %d %d" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
close $report

report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -sort_by_slack -fields {slew cap fanout} -digits 3 >> $env(REPORT)
