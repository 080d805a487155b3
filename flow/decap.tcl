source flow/setup.tcl

read_stage $env(INPUT_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# SRAM channels: between the two macros of a facing pair, out to the middle of the spacing beside the pair
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getBBox] : [continue]}}]
set mouth [expr {round($env(MACRO_PAIR_SPACING) / 2.0 * $units)}]
set channels {}
foreach lower $macros {
  foreach upper $macros {
    set gap [expr {[$upper yMin] - [$lower yMax]}]
    set shared [expr {min([$lower xMax], [$upper xMax]) - max([$lower xMin], [$upper xMin])}]
    if {$gap > 0 && $gap <= 2 * $env(MACRO_CHANNEL) * $units && $shared >= 0.9 * [$lower dx]} {
      lappend channels [list [expr {min([$lower xMin], [$upper xMin]) - $mouth}] [$lower yMax] \
        [expr {max([$lower xMax], [$upper xMax]) + $mouth}] [$upper yMin]]
    }
  }
}
proc in_channel {box} {
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach channel $::channels {
    lassign $channel x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Decap goes into every gap that takes one, and then out of the channels, which the pin wiring needs, and out of
# enough other places to leave DECAP_SHARE of the empty sites filled: the rest stays free for repair at routing.
# The placer wants every gap filled, so the gaps narrower than a decap take fill cells, which go again at once.
filler_placement -prefix DECAP_ [concat $env(DECAP_CELLS) sg13g2_fill_2 sg13g2_fill_1]
foreach inst [$block getInsts] {
  if {[string match DECAP_* [$inst getName]] && [string match sg13g2_fill_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
set decaps {}
set decap_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] || [in_channel $box]} {
    if {[string match DECAP_* [$inst getName]]} {
      odb::dbInst_destroy $inst
    }
    continue
  }
  set area [expr {double([$box dx]) * [$box dy] / $units / $units}]
  if {[string match DECAP_* [$inst getName]]} {
    lappend decaps [list $inst $area]
    set decap_area [expr {$decap_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# row area outside the channels
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  foreach channel $channels {
    lassign $channel x1 y1 x2 y2
    set width [expr {min($x2, [$box xMax]) - max($x1, [$box xMin])}]
    set height [expr {min($y2, [$box yMax]) - max($y1, [$box yMin])}]
    if {$width > 0 && $height > 0} {
      set area [expr {$area - double($width) * $height}]
    }
  }
  set row_area [expr {$row_area + $area / $units / $units}]
}
set empty [expr {$row_area - $cell_area}]

set keep [expr {min(1.0, $env(DECAP_SHARE) * $empty / $decap_area)}]
set index 0
set kept 0.0
foreach entry $decaps {
  lassign $entry inst area
  if {floor(($index + 1) * $keep) > floor($index * $keep)} {
    set kept [expr {$kept + $area}]
  } else {
    odb::dbInst_destroy $inst
  }
  incr index
}
puts [format "decap: %.0f um2 in %.0f um2 of empty sites outside %d channels, %.1f %%" \
  $kept $empty [llength $channels] [expr {100.0 * $kept / $empty}]]

connect_supplies
check_placement -verbose

write_def $env(OUTPUT_DEF)
