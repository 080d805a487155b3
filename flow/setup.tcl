source flow/common.tcl

foreach lib $env(SLOW_LIB_FILES) {
  read_liberty $lib
}
