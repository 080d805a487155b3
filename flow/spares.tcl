source flow/setup.tcl

read_stage $env(INPUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# group contents: kind, master and the tie of each input
proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set tie_masters {low sg13g2_tielo high sg13g2_tiehi}
set tie_pins {low L_LO high L_HI}
set group {
  nand sg13g2_nand2_1 {A gates B gates}
  nor sg13g2_nor2_1 {A gates B gates}
  inv sg13g2_inv_1 {A gates}
  xor sg13g2_xor2_1 {A gates B gates}
  flop sg13g2_sdfrbpq_1 {D storage SCD storage SCE storage RESET_B reset}
  mux sg13g2_mux2_1 {A0 storage A1 storage S storage}
}
foreach {kind master} $env(SPARE_MASTERS) {
  set index [lsearch -exact $group $kind]
  if {$index < 0 || $index % 3 != 0} {
    error "SPARE_MASTERS: no kind $kind in a spare group"
  }
  lset group [expr {$index + 1}] $master
}
# One tie cell drives at most seven inputs, under the library's fanout limit of 8.
set ties {gates low storage low reset high}

# keep-outs: macros with their halo, so that a group never lands on one
set halo [expr {round(($env(MACRO_HALO) + 2.0) * $units)}]
set keep_outs {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set reach [expr {round(10.0 * $units)}]

proc free {x y} {
  if {$x - $::reach < [$::core xMin] || $x + $::reach > [$::core xMax] ||
      $y - $::reach < [$::core yMin] || $y + $::reach > [$::core yMax]} {
    return 0
  }
  foreach box $::keep_outs {
    lassign $box x1 y1 x2 y2
    if {$x + $::reach > $x1 && $x - $::reach < $x2 && $y + $::reach > $y1 && $y - $::reach < $y2} {
      return 0
    }
  }
  return 1
}

# the nearest free point, searched on rings of growing radius
proc nearest_free {x y} {
  set step [expr {round(2.0 * $::units)}]
  for {set radius 0} {$radius < 400 * $::units} {incr radius $step} {
    set best {}
    set count [expr {max(1, int(2 * 3.14159 * $radius / $step))}]
    for {set index 0} {$index < $count} {incr index} {
      set angle [expr {2 * 3.14159 * $index / $count}]
      set candidate_x [expr {round($x + $radius * cos($angle))}]
      set candidate_y [expr {round($y + $radius * sin($angle))}]
      if {[free $candidate_x $candidate_y]} {
        return [list $candidate_x $candidate_y]
      }
    }
  }
  error "spares: no free place near [expr {$x / $::units}] [expr {$y / $::units}]"
}

# Groups sit at the centres of a grid of cells no larger than SPARE_PITCH, so no point of the core is farther
# than half a diagonal from a node. A node on a macro moves to the nearest free place.
set pitch [expr {$env(SPARE_PITCH) * $units}]
set columns [expr {int(ceil(double([$core dx]) / $pitch))}]
set rows [expr {int(ceil(double([$core dy]) / $pitch))}]
set step_x [expr {double([$core dx]) / $columns}]
set step_y [expr {double([$core dy]) / $rows}]
set nodes {}
set moved 0
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set node_x [expr {round([$core xMin] + ($column + 0.5) * $step_x)}]
    set node_y [expr {round([$core yMin] + ($row + 0.5) * $step_y)}]
    set node [nearest_free $node_x $node_y]
    if {$node ne [list $node_x $node_y]} {
      incr moved
    }
    lappend nodes $node
  }
}

# Extra groups beside the registers whose nets a planned change taps, where the grid's groups in reach are
# all taken by the change's other logic. Names are matched with their escapes removed.
set beside 0
foreach pattern $env(SPARE_BESIDE) {
  set found 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend nodes [nearest_free {*}[centre $inst]]
      incr found
    }
  }
  if {$found == 0} {
    error "spares: no instance matches $pattern"
  }
  incr beside $found
}

# Moved nodes leave some cells out of reach. Each such cell, the farthest first, gets a group of its own until
# every cell lies within SPARE_TARGET of a node, which leaves room for the spread of a legalized group.
set target [expr {double($env(SPARE_TARGET)) * $units}]
set cells {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    lappend cells [centre $inst]
  }
}
set nearest [lmap cell $cells {
  lassign $cell x y
  tcl::mathfunc::min {*}[lmap node $nodes {expr {hypot($x - [lindex $node 0], $y - [lindex $node 1])}}]
}]
set extra 0
while {[tcl::mathfunc::max {*}$nearest] > $target} {
  set index [lsearch -exact -real $nearest [tcl::mathfunc::max {*}$nearest]]
  set node [nearest_free {*}[lindex $cells $index]]
  lappend nodes $node
  lassign $node node_x node_y
  set nearest [lmap cell $cells distance $nearest {
    expr {min($distance, hypot([lindex $cell 0] - $node_x, [lindex $cell 1] - $node_y))}
  }]
  incr extra
}

# one group at each node, named by its place in microns
set clock [[$block findBTerm clk] getNet]
foreach node $nodes {
  lassign $node x y
  set prefix [format "spare_%d_%d" [expr {$x / $units}] [expr {$y / $units}]]

  set nets {}
  set offset 0
  foreach {tie level} $ties {
    # the tie cell and its net never share a name, which netlist readers refuse
    set inst [odb::dbInst_create $block [$db findMaster [dict get $tie_masters $level]] "${prefix}_tie_${tie}_cell"]
    set net [odb::dbNet_create $block "${prefix}_tie_$tie"]
    [$inst findITerm [dict get $tie_pins $level]] connect $net
    dict set nets $tie $net
    $inst setLocation [expr {$x + $offset}] [expr {$y - 2 * [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
  }

  set offset 0
  set line 0
  foreach {kind master inputs} $group {
    set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_$kind"]
    foreach {pin tie} $inputs {
      [$inst findITerm $pin] connect [dict get $nets $tie]
    }
    if {$kind eq "flop"} {
      [$inst findITerm CLK] connect $clock
    }
    $inst setLocation [expr {$x + $offset}] [expr {$y - $line * [[$inst getMaster] getHeight]}]
    $inst setPlacementStatus PLACED
    incr offset [[$inst getMaster] getWidth]
    if {$kind eq "inv"} {
      set offset 0
      set line 1
    }
  }
}
puts [format "spares: %d groups, %d on a grid of %d x %d with cells of %.1f x %.1f um (%d moved off macros), %d beside tapped registers, %d more for cells out of reach" \
  [llength $nodes] [expr {$columns * $rows}] $columns $rows [expr {$step_x / $units}] [expr {$step_y / $units}] $moved $beside $extra]

connect_supplies
detailed_placement
check_placement -verbose

write_def $env(OUTPUT_DEF)
