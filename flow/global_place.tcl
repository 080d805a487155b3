source flow/setup.tcl
source flow/macros.tcl
source flow/pins.tcl
source flow/guides.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(FLOW_SDC)

buffer_ports
place_guides

# cells first, then the pins at their best places within their regions, then the cells again
global_placement -skip_io -density $env(PLACE_DENSITY)
place_io
if {$env(GPL_TIMING_DRIVEN)} {
  global_placement -density $env(PLACE_DENSITY) -routability_driven -timing_driven
} else {
  global_placement -density $env(PLACE_DENSITY) -routability_driven
}

remove_guides

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_def $env(OUTPUT_DEF)
