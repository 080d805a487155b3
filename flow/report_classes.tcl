# placed with an ideal clock or with the built tree (PROPAGATED), or extracted with the tree when SPEF names the parasitics of one corner
if {[info exists env(SPEF)] && $env(SPEF) ne ""} {
  source flow/corners.tcl
  read_extracted $env(INPUT_DEF) $env(SDC) $env(SPEF)
} else {
  source flow/setup.tcl
  read_stage $env(INPUT_DEF)
  read_sdc $env(SDC)
  if {[info exists env(PROPAGATED)] && $env(PROPAGATED)} {
    set ::clock_tree_built 1
    set_propagated_clock [all_clocks]
  }
  estimate_parasitics -placement
}

# worst setup paths of each class, one line a path
proc worst {count args} {
  set lines {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -group_path_count $count -endpoint_path_count 1 {*}$args] {
    lappend lines [format "%.3f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return $lines
}

set macros {}
set bank_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
    if {[string match *g_bank* [$inst getName]]} {
      lappend bank_macros [get_cells [$inst getName]]
    }
  }
}
set write_pins [get_pins -of_objects $bank_macros -filter "name =~ B_DIN* || name =~ B_BM*"]
set bist_pins [get_pins -of_objects $macros -filter "name =~ *_BIST*"]
set loop_ends [get_pins -hierarchical {*u_bank.last_word*/D *pair_clamp*/D *u_bank.clamp*/D *u_bank.byte_clamp*/D}]
set take_ends [get_pins -hierarchical {*u_argmax.pair_votes*/D *u_peak_finder.window*/D *u_peak_finder.value*/D *u_bank.take_*/D}]
set argmax_ends [get_pins -hierarchical {*u_argmax.quad_*/D *u_argmax.half_*/D *u_argmax.best_*/D}]
set scatter_ends [get_pins -hierarchical {*u_scatter.*/D *u_scatter.*/GATE}]
set gate_enables [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set test_inputs [get_ports {rst_n test_mode scan_en bist_start scan_in*}]

set classes [list \
  sram_read [list -from $macros] \
  loop_write [list -to $write_pins] \
  loop_registers [list -to $loop_ends] \
  take [list -to $take_ends] \
  argmax [list -to $argmax_ends] \
  scatter [list -to $scatter_ends] \
  gate_enables [list -to $gate_enables] \
  bist_pins [list -to $bist_pins] \
  port_inputs [list -from $inputs] \
  port_outputs [list -to [all_outputs]] \
  reset_and_test [list -from [concat $test_inputs [get_pins -hierarchical u_reset_sync.stage2*/Q]]] \
  all {}]

set report [open $env(REPORT) w]
foreach {name options} $classes {
  set lines [worst $env(CLASS_PATHS) {*}$options]
  if {[llength $lines] == 0} {
    puts $report "$name none"
  }
  foreach line $lines {
    puts $report "$name $line"
  }
}
close $report
