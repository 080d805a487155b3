# Placement guides: the cells of a named instance are held inside a box during global placement. Each guide in
# PLACEMENT_GUIDES is an instance name and a box as west, south, east and north edges in um over the core's
# lower left corner. Other cells may stand in the box too. The guides are taken off again before the database
# is written, so later stages move the cells only as far as legalization and repair do.

proc guide_members {block prefix} {
  set members {}
  foreach inst [$block getInsts] {
    if {[string first "$prefix." [$inst getName]] == 0} {
      lappend members $inst
    }
  }
  return $members
}

proc place_guides {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set guides $::env(PLACEMENT_GUIDES)
  if {[llength $guides] % 5 != 0} {
    error "PLACEMENT_GUIDES must hold a name and four edges for each guide, not '$guides'"
  }
  set ::placement_guides {}
  foreach {prefix west south east north} $guides {
    set members [guide_members $block $prefix]
    if {[llength $members] == 0} {
      error "placement guide $prefix: no instance of that name"
    }
    set region [odb::dbRegion_create $block guide_$prefix]
    $region setRegionType INCLUSIVE
    set x0 [expr {[$core xMin] + round($west * $dbu)}]
    set y0 [expr {[$core yMin] + round($south * $dbu)}]
    set x1 [expr {[$core xMin] + round($east * $dbu)}]
    set y1 [expr {[$core yMin] + round($north * $dbu)}]
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region guide_$prefix]
    foreach inst $members {
      $group addInst $inst
    }
    puts [format "placement guide %s: %d cells in %.2f %.2f %.2f %.2f" $prefix [llength $members] \
      [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
    lappend ::placement_guides [list $prefix $region $group $x0 $y0 $x1 $y1]
  }
}

# counts the members outside their box, then takes the guides off
proc remove_guides {} {
  set block [ord::get_db_block]
  foreach guide $::placement_guides {
    lassign $guide prefix region group x0 y0 x1 y1
    set outside 0
    set members [guide_members $block $prefix]
    foreach inst $members {
      lassign [$inst getLocation] x y
      if {$x < $x0 || $y < $y0 || $x > $x1 || $y > $y1} {
        incr outside
      }
    }
    puts "placement guide $prefix: [llength $members] cells, $outside outside the box"
    foreach inst $members {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    odb::dbRegion_destroy $region
  }
  set ::placement_guides {}
}
