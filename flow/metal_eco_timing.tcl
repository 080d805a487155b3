source flow/corners.tcl

read_stage $env(INPUT_DEF)
set ::clock_tree_built 1
read_sdc $env(SDC)
set_propagated_clock [all_clocks]
source flow/sram_hold.tcl
foreach corner $env(CORNERS) {
  read_spef -corner $corner [file rootname $env(SPEF)]_$corner.spef
}

# each vote bank's read-increment-write loop ends at its macro's write data and byte mask
set report [open $env(REPORT) w]
foreach inst [lsort [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match *u_bank*u_macro [$inst getName]] ? [$inst getName] : [continue]}
}]] {
  set name [string map {\\ {}} $inst]
  set pins [get_pins -of_objects [get_cells [string map {[ \\[ ] \\]} $name]] -filter "direction == input"]
  set loop_pins [lmap pin $pins {
    expr {[string match {*/B_DIN*} [get_full_name $pin]] || [string match {*/B_BM*} [get_full_name $pin]] ? $pin : [continue]}
  }]
  foreach corner $env(CORNERS) {
    set paths [find_timing_paths -to $loop_pins -path_delay max -scene $corner -group_path_count 1]
    set slack [get_property [lindex $paths 0] slack]
    puts $report [format "loop %s %s: setup %.3f ns" [regsub {\.g_(narrow|wide)\.u_sram\.u_macro$} $name {}] $corner $slack]
  }
}
foreach corner $env(CORNERS) {
  puts $report [format "design %s: setup %.3f ns, hold %.3f ns" $corner \
    [sta::worst_slack -max -scene $corner] [sta::worst_slack -min -scene $corner]]
}
puts $report "electrical: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count],\
 fanout [sta::max_fanout_violation_count]"
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
