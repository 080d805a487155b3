source flow/corners.tcl

read_stage $env(INPUT_DEF)
route_clocks_high
read_guides $env(GUIDE_FILE)
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
source flow/sram_hold.tcl

set block [ord::get_db_block]

# spare gates and ties have no loads, and repair must not take them out
set_dont_touch [lmap inst [$block getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]

proc report_corners {step} {
  foreach corner $::env(CORNERS) {
    puts [format "%s %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $step $corner \
      [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
      [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
  }
  puts "$step: slew [sta::max_slew_violation_count], capacitance [sta::max_capacitance_violation_count], fanout [sta::max_fanout_violation_count]"
}

# parasitics of the routed metal, from a session of its own: extraction here would drop the router's patches
foreach corner $env(CORNERS) {
  read_spef -corner $corner [file rootname $env(SPEF)]_$corner.spef
}
report_corners routed

# every pin of a net, with its cell, place and orientation, to find the nets whose pins the repair changed or moved
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName] \
      [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

# The plain fill cells go, to make room. The decap is a spacer too but stays, so remove_fillers is not used.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $env(FILL_CELLS)} {
    odb::dbInst_destroy $inst
  }
}

# the cells and nets as routed
set cells_before [dict create]
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}
set nets_before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set nets_before [$net getName] [net_pins $net]
  }
}

# the memory test request repair, whose cells are legalized and whose nets are routed with the repairs below
source flow/request_repair.tcl

# slew, load, setup and hold on the extracted wires; repaired nets are timed by estimate until extracted again
global_route -start_incremental
repair_design -slew_margin $env(ECO_SLEW_MARGIN) -cap_margin $env(ECO_CAP_MARGIN)
repair_timing -setup -skip_pin_swap -setup_margin $env(ECO_SETUP_MARGIN) -max_passes $env(ECO_REPAIR_PASSES)
repair_timing -hold -hold_margin $env(ECO_HOLD_MARGIN)
repair_design -slew_margin $env(ECO_SLEW_MARGIN) -cap_margin $env(ECO_CAP_MARGIN)

# A block input that is still over its slew limit gets a buffer right in front of it. Such a pin is left
# by repair_design where its driver comes in one size alone and the wire runs along the block's edge.
report_check_types -max_slew -violators > $env(REPORT_DIR)/slew.rpt
set report [open $env(REPORT_DIR)/slew.rpt]
set violators [regexp -all -inline -line {^\S+(?=\s+\S+\s+\S+\s+-\S+ \(VIOLATED\))} [read $report]]
close $report
foreach name [lsort -unique $violators] {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  if {[[[sta::sta_to_db_pin $pin] getInst] isBlock]} {
    insert_buffer -buffer_cell $env(ECO_PIN_BUFFER) -load_pins [list $pin]
    puts "buffered block pin $name"
  }
}
connect_supplies

# Only new and resized cells are legalized: the others are locked around the placer and then freed again.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [lindex [dict get $cells_before $name] 0] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of every net whose pins changed or moved go, and the router lays them again
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr changed
  }
}
puts "eco nets rerouted $changed"
global_route -end_incremental -allow_congestion

route_detailed $env(REPORT_DIR) 3

filler_placement $env(FILL_CELLS)
connect_supplies
check_placement -verbose

write_def $env(OUTPUT_DEF)
write_verilog $env(OUTPUT_NETLIST)
