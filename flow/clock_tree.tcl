source flow/corners.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(FLOW_SDC)
if {$env(CLOCK_WIRE_LAYERS) ne ""} {
  set_wire_rc -clock -layers $env(CLOCK_WIRE_LAYERS)
}
estimate_parasitics -placement

# Spare gates and ties have no loads, so repair would take them out. The spare flops stay free until the tree is
# built, because the tree builder refuses a fixed sink.
set spares [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [lsearch -all -inline -not -glob $spares *_flop]

# one tree from clk to every flop, clock gate and macro clock pin, at most eight loads a net
set cells [expr {$env(CTS_CELLS) eq "" ? {} : [list -buf_list $env(CTS_CELLS)]}]
set diameter [expr {$env(CTS_CLUSTER_DIAMETER) eq "" ? {} : [list -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER)]}]
set clones [expr {$env(CTS_CLONE_GATES) ? {-clone_clock_gates} : {}}]
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
  -max_skew $env(CTS_MAX_SKEW) -max_sink_slew $env(CTS_MAX_SINK_SLEW) -distance_between_buffers $env(CTS_BUF_DISTANCE) \
  -apply_ndr none {*}$cells {*}$diameter {*}$clones
set_dont_touch [lsearch -all -inline -glob $spares *_flop]

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold into the SRAMs takes a larger margin: their write pins need up to 1 ns of hold at the slow corner, and
# their models leave little room for what routing adds.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_clocks {*}[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $env(SRAM_HOLD_MARGIN)}] $macro_clocks

# slew and fanout first, then setup and hold at both corners
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
repair_design
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach corner $env(CORNERS) {
  puts [format "corner %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
write_def $env(OUTPUT_DEF)
