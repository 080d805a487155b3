source flow/corners.tcl

read_extracted $env(INPUT_DEF) $env(SDC) $env(SPEF)

# worst path of each class, setup and hold
proc worst {kind args} {
  set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
  if {[llength $paths] == 0} {
    return [list none - -]
  }
  set path [lindex $paths 0]
  list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}

set bank_macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [string match *g_bank* [$inst getName]]} {
    lappend bank_macros [get_cells [$inst getName]]
  }
}
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [get_cells [$inst getName]]
  }
}
set write_pins [get_pins -of_objects $bank_macros -filter "name =~ B_DIN* || name =~ B_BM*"]
set last_words [get_pins -hierarchical *u_bank.last_word*/D]
set inputs [lsearch -all -inline -not -exact [all_inputs] [get_ports clk]]
set test_inputs [get_ports {rst_n test_mode scan_en bist_start scan_in*}]

set classes [list \
  loop [list -to [concat $write_pins $last_words]] \
  sram_read [list -from $macros] \
  port_inputs [list -from $inputs] \
  port_outputs [list -to [all_outputs]] \
  reset_and_test [list -from [concat $test_inputs [get_pins -hierarchical u_reset_sync.stage2*/Q]]] \
  scan_shift [list -to [get_pins -hierarchical */SCD]] \
  all {}]

set report [open $env(REPORT) w]
foreach {name options} $classes {
  lassign [worst max {*}$options] setup setup_from setup_to
  lassign [worst min {*}$options] hold hold_from hold_to
  puts $report [format "%s %s %s setup %s %s %s hold %s %s %s" $env(MODE) $env(CORNERS) $name \
    $setup $setup_from $setup_to $hold $hold_from $hold_to]
}
close $report
