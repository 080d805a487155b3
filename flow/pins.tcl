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
  set histogram [macro_group histogram]
  set south [concat [macro_group replay] [macro_group accumulator]]
  set core [[ord::get_db_block] getCoreArea]
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set low [expr {[lindex [bounds $south] 3] + 20.0}]
  set high [expr {[lindex [bounds $histogram] 1] - 20.0}]
  set_io_pin_constraint -region left:$low-$high -pin_names {hit_valid hit_data[*] hit_ready}
  set_io_pin_constraint -region right:$low-$high -pin_names {cand_valid cand_data[*] cand_ready}

  set west [expr {[lindex [bounds [lrange $histogram 2 3]] 2] + 5.0}]
  set east [expr {[lindex [bounds [lrange $histogram 4 5]] 0] - 5.0}]
  set_io_pin_constraint -region top:$west-$east -pin_names {clk rst_n}

  set west [expr {[$core xMin] / double($units) + 5.0}]
  set east [expr {[lindex [bounds [lrange $south 0 1]] 0] - 5.0}]
  set_io_pin_constraint -region bottom:$west-$east -pin_names {test_mode scan_en bist_start bist_done bist_fail
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_out[0] scan_out[1] scan_out[2] scan_out[3]}
  foreach pair {{0 1 2 3} {2 3 4 5}} names {{scan_in[4] scan_in[5] scan_out[4] scan_out[5]} {scan_in[6] scan_in[7] scan_out[6] scan_out[7]}} {
    lassign $pair a b c d
    set west [expr {[lindex [bounds [lrange $south $a $b]] 2] + 5.0}]
    set east [expr {[lindex [bounds [lrange $south $c $d]] 0] - 5.0}]
    set_io_pin_constraint -region bottom:$west-$east -pin_names $names
  }

  place_pins {*}$args -hor_layers $::env(IO_HOR_LAYER) -ver_layers $::env(IO_VER_LAYER) \
    -min_distance $::env(IO_PIN_SPACING)
}
