proc bounds {insts} {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set boxes [lmap inst $insts {$inst getBBox}]
  lmap {edge pick} {xMin min yMin min xMax max yMax max} {
    expr {[tcl::mathfunc::$pick {*}[lmap box $boxes {$box $edge}]] / double($units)}
  }
}

# Pin regions follow the macros: the hit stream west and the candidate stream east in the middle band,
# clk and rst_n in the middle gap of the north row, test pins in the free west end and the gaps of the south row.
proc place_io {args} {
  set histogram [row_macros $::env(NORTH_ROW)]
  set south [row_macros $::env(SOUTH_ROW)]
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {[lindex [bounds $south] 3] + 20.0}]
  set high [expr {[lindex [bounds $histogram] 1] - 20.0}]
  set_io_pin_constraint -region left:$low-$high -pin_names {hit_valid hit_data[*] hit_ready}
  set_io_pin_constraint -region right:$low-$high -pin_names {cand_valid cand_data[*] cand_ready}

  set middle [expr {[llength $histogram] / 2}]
  set west [expr {[lindex [bounds [lrange $histogram $middle-2 $middle-1]] 2] + 5.0}]
  set east [expr {[lindex [bounds [lrange $histogram $middle $middle+1]] 0] - 5.0}]
  set_io_pin_constraint -region top:$west-$east -pin_names {clk rst_n}

  # the last chains' scan pins stand in the gaps of the south row, the rest in its free west end
  set gaps [expr {[llength $south] / 2 - 1}]
  set per_gap $::env(SOUTH_GAP_SCAN_CHAINS)
  set first [expr {$::env(SCAN_CHAINS) - $gaps * $per_gap}]
  set west_pins {test_mode scan_en bist_start bist_done bist_fail}
  for {set chain 0} {$chain < $first} {incr chain} {
    lappend west_pins "scan_in\[$chain\]"
  }
  for {set chain 0} {$chain < $first} {incr chain} {
    lappend west_pins "scan_out\[$chain\]"
  }
  set west [expr {[$core xMin] / double($units) + 5.0}]
  set east [expr {[lindex [bounds [lrange $south 0 1]] 0] - 5.0}]
  set_io_pin_constraint -region bottom:$west-$east -pin_names $west_pins
  for {set gap 0} {$gap < $gaps && $per_gap > 0} {incr gap} {
    set names {}
    foreach direction {in out} {
      for {set chain [expr {$first + $gap * $per_gap}]} {$chain < $first + ($gap + 1) * $per_gap} {incr chain} {
        lappend names "scan_${direction}\[$chain\]"
      }
    }
    set pair [expr {2 * $gap}]
    set west [expr {[lindex [bounds [lrange $south $pair $pair+1]] 2] + 5.0}]
    set east [expr {[lindex [bounds [lrange $south $pair+2 $pair+3]] 0] - 5.0}]
    set_io_pin_constraint -region bottom:$west-$east -pin_names $names
  }

  place_pins {*}$args -hor_layers $::env(IO_HOR_LAYER) -ver_layers $::env(IO_VER_LAYER) \
    -min_distance $::env(IO_PIN_SPACING)
}
