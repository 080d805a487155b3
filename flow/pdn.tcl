connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($units)}]

# Feed points lie at a tenth, three tenths and so on of the width. TopMetal1 stripes come in pairs, six to a
# feed spacing, and a pair straddles each feed point, its VSS stripe west of it and its VDD stripe east.
set die [$block getDieArea]
set core [$block getCoreArea]
set feeds [llength $env(SUPPLY_FEEDS_NORTH)]
set feed_spacing [expr {[$die dx] / double($units) / $feeds}]
proc on_grid {value} { expr {round($value / 0.005) * 0.005} }
set pitch [on_grid [expr {$feed_spacing / 6.0}]]
set offset [on_grid [expr {fmod($feed_spacing / 2.0 - 5.0 - ([$core xMin] - [$die xMin]) / double($units), $pitch)}]]

# rails and TopMetal1 stripes; narrow via stacks keep Metal2 to Metal4 open under the stripes
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 6.0 -spacing 4.0 -pitch $pitch -offset $offset -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1} -max_columns 2

# Metal5 stripes east-west over everything, each centred between two rails so that the rails' via stacks pass
# between them. They form a grid of their own, because Metal5 in the rails' grid leaves the rails between
# two stripes unconnected.
define_pdn_grid -name straps -voltage_domains CORE
add_pdn_stripe -grid straps -layer Metal5 -width 2.0 -spacing [expr {2 * $row_height - 2.0}] \
  -pitch [expr {10 * $row_height}] -offset [expr {$row_height / 2.0}] -extend_to_boundary
add_pdn_connect -grid straps -layers {Metal5 TopMetal1}

# SRAMs: the Metal5 stripes cross their supply pins, which run north-south on Metal4
define_pdn_grid -name sram -macro -cells $env(MACROS) -grid_over_boundary
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# supply pins only where the chip's TopMetal2 straps cross the north and south edges, each on the
# nearest TopMetal1 stripe of its net
set layer [[$block getTech] findLayer TopMetal1]
set pin_length [expr {10 * $units}]
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  set stripes {}
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $layer && [$box getDY] > [$box getDX]} {
        lappend stripes [list [$box xMin] [$box xMax]]
      }
    }
  }
  set bterm [odb::dbBTerm_create $net $net_name]
  $bterm setIoType INOUT
  $bterm setSigType [$net getSigType]
  $bterm setSpecial
  foreach edge {north south} feeds [list $env(SUPPLY_FEEDS_NORTH) $env(SUPPLY_FEEDS_SOUTH)] {
    set count [llength $feeds]
    for {set index 0} {$index < $count} {incr index} {
      if {[lindex $feeds $index] ne $net_name} continue
      set target [expr {[$die xMin] + [$die dx] * (2 * $index + 1) / (2.0 * $count)}]
      set nearest [lindex [lsort -real -index 0 [lmap stripe $stripes {
        list [expr {abs(([lindex $stripe 0] + [lindex $stripe 1]) / 2.0 - $target)}] {*}$stripe
      }]] 0]
      lassign $nearest distance left right
      if {$edge eq "north"} {
        set bottom [expr {[$die yMax] - $pin_length}]
        set top [$die yMax]
      } else {
        set bottom [$die yMin]
        set top [expr {[$die yMin] + $pin_length}]
      }
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $layer $left $bottom $right $top
      $pin setPlacementStatus FIRM
      puts [format "supply pin %s %s at x %.2f um" $net_name $edge [expr {($left + $right) / 2.0 / $units}]]
    }
  }
}
