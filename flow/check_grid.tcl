source flow/setup.tcl

read_stage $env(INPUT_DEF)
set failures {}

# every supply pin on its net
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on no net"
    }
  }
}

# Both grids whole, with every placed instance on them. Run before placement, this holds the macros to the grid.
set_voltage_domain -name CORE -power VDD -ground VSS
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $env(REPORT_DIR)/grid_$net.rpt} message] || !$message} {
    lappend failures "grid $net is broken: $message"
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "grid checks passed"
