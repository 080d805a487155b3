source flow/corners.tcl

read_stage $env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [expr {double([$block getDbUnitsPerMicron])}]
set cells 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / $units / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match sg13g2_decap_* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $units / $units}]

set corner $env(CORNERS)
set report [open $env(REPORT) w]
puts $report [format "corner %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f), cells %d without decap, utilization %.1f %%" \
  $corner [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min] \
  [sta::total_negative_slack -min] $cells [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end >> $env(REPORT)
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 -format end >> $env(REPORT)
