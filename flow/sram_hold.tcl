# Hold into the SRAMs takes a larger margin: their write pins need up to 1 ns of hold at the slow corner, and
# their models leave little room for what routing adds.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_clocks {*}[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $env(SRAM_HOLD_MARGIN)}] $macro_clocks
