source flow/common.tcl

foreach lib $env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_extracted $env(INPUT_DEF) $env(SDC) $env(SPEF)

# The activity file calls the timer's own pin and port setters, in transitions a second, and keeps its table
# in a namespace of its own. Where the setters are missing they are given through set_power_activity, whose
# density counts transitions a nanosecond.
if {[info commands ::sta::set_power_pin_activity] eq ""} {
  proc ::sta::set_power_pin_activity {pin density duty} {
    set_power_activity -pins $pin -density [expr {$density * 1e-9}] -duty $duty
  }
}
if {[info commands ::sta::set_power_input_port_activity] eq ""} {
  proc ::sta::set_power_input_port_activity {port density duty} {
    set_power_activity -input_ports $port -density [expr {$density * 1e-9}] -duty $duty
  }
}
namespace eval ::so {}
source $env(ACTIVITY)
puts "activity entries [array size ::so::activity]"

report_power -digits 6 > $env(REPORT_DIR)/groups.txt

# Cells that drive the clock network: tree buffers and inverters, and the clock gates. Database names keep the
# DEF's escapes, which the timer's names drop, so every name is written without them.
set block [ord::get_db_block]
set clock_drivers [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set clock_drivers [string map {\\ {}} [[$iterm getInst] getName]] 1
    }
  }
}

# power of every cell
set macros [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] 1
  }
}
set scene [sta::cmd_scene]
set table [open $env(REPORT_DIR)/instances.tsv w]
puts $table "instance\tcell\tmacro\tclock\tinternal_w\tswitching_w\tleakage_w"
set count 0
foreach inst [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $inst]]
  set power [lrange [sta::instance_power $inst $scene] 0 2]
  puts $table [join [list $name [get_property $inst ref_name] [dict exists $macros $name] [dict exists $clock_drivers $name] \
    {*}$power] \t]
  incr count
}
close $table
puts "instances $count"

# loads of every output of a cell without a hierarchical name, so that it can be traced to a unit
set fanout [open $env(REPORT_DIR)/fanout.tsv w]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string first . $name] >= 0 || [[$inst getMaster] isBlock]} continue
  set loads {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![$iterm isOutputSignal] || [$net getSigType] in {POWER GROUND}} continue
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads [string map {\\ {}} [[$load getInst] getName]]
      }
    }
    foreach port [$net getBTerms] {
      lappend loads port:[$port getName]
    }
  }
  if {$loads ne ""} {
    puts $fanout [join [list $name {*}$loads] \t]
  }
}
close $fanout
