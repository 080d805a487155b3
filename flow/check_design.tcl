source flow/setup.tcl

read_stage $env(INPUT_DEF)
set failures {}

# every name in the constraints must match something
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
  rename $query ${query}_as_given
  proc $query {args} [string map [list QUERY $query] {
    set found [QUERY_as_given {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::failures "$::env(SDC): QUERY $args matches nothing"
    }
    return $found
  }]
}
read_sdc $env(SDC)

# every endpoint constrained, but for scan inputs that wait for the chains
set waiting {}
foreach inst [[ord::get_db_block] getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in ne "NULL" && [$scan_in getNet] eq "NULL"} {
    dict set waiting "[string map {\\ {}} [$inst getName]]/SCD" 1
  }
}
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set loose {}
foreach line [split $text "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> pin] && ![dict exists $waiting $pin]} {
    lappend loose $pin
  }
}
if {[llength $loose]} {
  lappend failures "$env(SDC): [llength $loose] unconstrained endpoints, such as [lrange $loose 0 9]"
}
puts "[dict size $waiting] scan inputs wait for the chains"

# every register clocked, every input delayed, no loop
with_output_to_variable text {check_setup -verbose -no_clock -no_input_delay -loops -generated_clocks -multiple_clock}
if {[string trim $text] ne ""} {
  lappend failures "$env(SDC): check_setup\n$text"
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
puts "design checks passed for $env(SDC)"
