read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
set kit_resistance {}
foreach layer [[ord::get_db_tech] getLayers] {
  dict set kit_resistance [$layer getName] [$layer getResistance]
}
foreach lib $env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_def $env(INPUT_DEF)
source $env(PLATFORM_DIR)/setRC.tcl

# The estimate settings overwrite the resistance of Metal1 to Metal5 and of every cut, which the grid's drop
# depends on. Layers named in IR_DROP_ESTIMATE_LAYERS keep the estimate's value, to compare the two.
foreach name $env(IR_DROP_ESTIMATE_LAYERS) {
  if {![dict exists $kit_resistance $name]} {
    error "IR_DROP_ESTIMATE_LAYERS: no layer $name in the technology"
  }
}
dict for {name resistance} $kit_resistance {
  if {$name ni $env(IR_DROP_ESTIMATE_LAYERS)} {
    [[ord::get_db_tech] findLayer $name] setResistance $resistance
  }
}
read_sdc $env(FUNC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set report [open $env(REPORT) w]

# cell power at the default activity; the verdict scales the drop to the workload's power
set power [sta::design_power [sta::cmd_scene]]
puts $report [format "power_mw %.4f" [expr {[lindex $power 3] * 1e3}]]

# each rail is fed only at its supply pins, where the chip's TopMetal2 straps cross the edge
foreach net_name {VDD VSS} volts [list $env(SUPPLY_VOLTAGE) 0.0] {
  set sources $env(REPORT_DIR)/$net_name.vsrc
  set file [open $sources w]
  foreach bpin [[$block findBTerm $net_name] getBPins] {
    foreach box [$bpin getBoxes] {
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}]
      set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
      set size [expr {min([$box getDX], [$box getDY]) / double($units)}]
      puts $file [format "%.3f, %.3f, %.3f, %.3f" $x $y $size $volts]
    }
  }
  close $file
  analyze_power_grid -net $net_name -vsrc $sources -voltage_file $env(REPORT_DIR)/$net_name.voltage.csv \
    -error_file $env(REPORT_DIR)/$net_name.errors
  puts $report "voltages_$net_name $env(REPORT_DIR)/$net_name.voltage.csv"
}
close $report
