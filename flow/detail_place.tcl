source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(FLOW_SDC)
estimate_parasitics -placement

# slew, capacitance and fanout, then setup; the second pass mends the slew of cells that the setup repair added
repair_design
repair_timing -setup -skip_pin_swap
repair_design
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_worst_slack -max
report_tns
write_def $env(OUTPUT_DEF)
