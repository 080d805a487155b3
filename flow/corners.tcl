read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}

# one timing corner for each name in CORNERS, with the Liberty of cells and macros at that corner
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

proc read_stage {def} {
  read_def $def
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_CELLS)
  connect_supplies
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  add_global_connection -net VDD -pin_pattern {^VDD!$}
  add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
  add_global_connection -net VSS -pin_pattern {^VSS!$}
  global_connect
}
