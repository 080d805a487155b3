source flow/corners.tcl

read_extracted $env(INPUT_DEF) $env(SDC) $env(SPEF)

# late arrivals with the constraints' derate for on-chip variation, as the chip will time the block

# sinks of the tree: every clock pin behind the port, through buffers, inverters and clock gates
set report [open $env(REPORT) w]
set nets [list [[[ord::get_db_block] findBTerm clk] getNet]]
while {[llength $nets]} {
  set nets [lassign $nets net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set output {}
    foreach pin {X Y GCLK} {
      if {[$inst findITerm $pin] ne "NULL" && ![string match sg13g2_sdf* $master]} {
        set output [[$inst findITerm $pin] getNet]
      }
    }
    if {$output ne "" && $output ne "NULL"} {
      lappend nets $output
      continue
    }
    set name "[$inst getName]/[[$iterm getMTerm] getName]"
    set pin [get_pins $name]
    set kind [expr {[[$inst getMaster] isBlock] ? "macro" : "register"}]
    puts $report [format "%s %s %.4f %.4f %.4f" [string map {\\ {}} $name] $kind \
      [get_property $pin arrival_max_rise] [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  }
}
close $report
