set_thread_count $env(THREADS)

foreach lib $env(LIB_FILES) {
  read_liberty $lib
}
read_lef -tech $env(TECH_LEF)
set_dont_use $env(SYNTH_DONT_USE)
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO} -per_port

# registers keep their source names and are never merged, so the RTL check can pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# clock gates inferred on registers with an enable, where the settings name a gate cell
if {$env(SYNTH_CLOCK_GATE) ne ""} {
  set except [expr {$env(SYNTH_CLOCK_GATE_EXCEPT) eq "" ? {} : [list -except $env(SYNTH_CLOCK_GATE_EXCEPT)]}]
  set_clock_gating -cells $env(SYNTH_CLOCK_GATE) -min_bits $env(SYNTH_CLOCK_GATE_MIN_BITS) \
    -max_bits $env(SYNTH_CLOCK_GATE_MAX_BITS) {*}$except
}

read_rtl -top $env(DESIGN_NAME) {*}$env(RTL_FILES)
link_design $env(DESIGN_NAME)
read_sdc -read_dir $env(SDC_DIR) $env(SYNTH_SDC)
foreach port $env(SYNTH_UNTIMED_EXCEPTIONS) {
  unset_path_exceptions -from [get_ports $port]
}

# inner stages guide the equivalence check and leave the netlist as it is
file delete -force $env(REPORT_DIR)/stages
synthesize -stages $env(REPORT_DIR)/stages
if {$env(SYNTH_CLOCK_GATE) ne ""} {
  file delete -force $env(REPORT_DIR)/hints
  write_hints $env(REPORT_DIR)/hints
}
write_netlist $env(NETLIST)
report_cell_usage > $env(REPORT_DIR)/cells.rpt
report_design_area > $env(REPORT_DIR)/area.rpt
report_checks -path_count 20 > $env(REPORT_DIR)/timing.rpt
report_wns > $env(REPORT_DIR)/wns.rpt
