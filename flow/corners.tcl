source flow/common.tcl

# one timing corner for each name in CORNERS, with the Liberty of cells and macros at that corner
define_corners {*}$env(CORNERS)
foreach corner $env(CORNERS) {
  foreach lib $env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $lib
  }
}

# Clock wires keep to the upper signal layers, whose resistance is about a quarter of Metal2's, so that the
# routes round the macro rows cost the tree little delay and slew.
proc route_clocks_high {} {
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      set_net_routing -layers $::env(CLOCK_ROUTING_LAYERS) [get_nets [$net getName]]
    }
  }
}

# The tree is sized on estimates that cross the macros, while its routes go round them. Each tree buffer is
# sized up, one size at a time, until its output slew on the routes is within the target.
proc size_clock_buffers {target} {
  set sizes {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  set count 0
  foreach round {1 2} {
    foreach inst [[ord::get_db_block] getInsts] {
      set index [lsearch -exact $sizes [[$inst getMaster] getName]]
      if {$index < 0 || ![string match clkbuf_* [$inst getName]]} continue
      set pin [get_pins [$inst getName]/X]
      while {$index < [llength $sizes] - 1 && [get_property $pin slew_max_rise] > $target} {
        incr index
        replace_cell [get_cells [$inst getName]] [lindex $sizes $index]
        incr count
      }
    }
  }
  puts "clock buffers sized up $count times"
}
