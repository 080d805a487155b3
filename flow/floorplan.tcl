source flow/setup.tcl
source flow/macros.tcl
source flow/scan.tcl
source flow/pins.tcl

read_verilog $env(NETLIST)
link_design $env(DESIGN_NAME)
read_sdc $env(FLOW_SDC)
source $env(PLATFORM_DIR)/setRC.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
proc microns {value} { expr {double($value) / $::units} }

# die size
# utilization counts macros and cells over the core, with every flop as its scan twin already
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
foreach lib [$db getLibs] {
  if {[$lib findSite $env(PLACE_SITE)] ne "NULL"} {
    set site [$lib findSite $env(PLACE_SITE)]
  }
}
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set ratio $env(DIE_ASPECT)
set margin_x [expr {round($env(CORE_MARGIN) / $site_width) * $site_width}]
set margin_y [expr {round($env(CORE_MARGIN) / $row_height) * $row_height}]
set margin [expr {($margin_x + $margin_y) / 2.0}]
set core_area [expr {$area / ($env(CORE_UTILIZATION) / 100.0)}]

# (ratio x height - 2 margin) x (height - 2 margin) = core area, then the core on the site grid
set b [expr {2.0 * $margin * ($ratio + 1.0)}]
set c [expr {4.0 * $margin * $margin - $core_area}]
set die_height [expr {($b + sqrt($b * $b - 4.0 * $ratio * $c)) / (2.0 * $ratio)}]
set die_width [expr {$ratio * $die_height}]
if {$env(DIE_SIZE) ne ""} {
  lassign $env(DIE_SIZE) die_width die_height
}
set core_width [expr {round(($die_width - 2.0 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2.0 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2.0 * $margin_x}]
set die_height [expr {$core_height + 2.0 * $margin_y}]
initialize_floorplan -site $env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
puts [format "floorplan: cells and macros %.0f um2, die %.2f x %.2f um, core %.2f x %.2f um" \
  $area $die_width $die_height $core_width $core_height]

# routing tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
make_tracks TopMetal2 -x_offset 2.0 -x_pitch 4.0 -y_offset 2.0 -y_pitch 4.0

# macro rows
set core_left $margin_x
set core_bottom $margin_y
set core_right [expr {$margin_x + $core_width}]
set core_top [expr {$margin_y + $core_height}]
proc snap_x {x} { expr {$::core_left + ceil(($x - $::core_left) / $::site_width - 1e-6) * $::site_width} }
proc snap_y {y} { expr {$::core_bottom + floor(($y - $::core_bottom) / $::row_height + 1e-6) * $::row_height} }
proc snap_y_up {y} { expr {$::core_bottom + ceil(($y - $::core_bottom) / $::row_height - 1e-6) * $::row_height} }
proc width_of {inst} { microns [[$inst getMaster] getWidth] }
proc height_of {inst} { microns [[$inst getMaster] getHeight] }

proc place {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $::units)}] [expr {round($y * $::units)}]
  $inst setPlacementStatus FIRM
}

# Each pair faces its pin edges across a channel that holds both banks' read-modify-write logic.
# The outer macro sits on the core edge and the inner one towards the middle band.
# A pair is kept as {left right channel_bottom channel_top inner_edge}.
set channel $env(MACRO_CHANNEL)
set spacing $env(MACRO_PAIR_SPACING)
set pairs {}
proc place_pair {outer inner x edge {base ""}} {
  set width [width_of $outer]
  set height [height_of $outer]
  if {$base eq ""} {
    set base $::core_bottom
  }
  if {$edge eq "north"} {
    set outer_y [snap_y [expr {$::core_top - $height}]]
    set inner_y [snap_y [expr {$outer_y - $::channel - $height}]]
    place $outer $x $outer_y R0
    place $inner $x $inner_y MX
    lappend ::pairs [list $x [expr {$x + $width}] [expr {$inner_y + $height}] $outer_y $inner_y]
  } else {
    set outer_y $base
    set inner_y [snap_y_up [expr {$outer_y + $height + $::channel}]]
    place $outer $x $outer_y MX
    place $inner $x $inner_y R0
    lappend ::pairs [list $x [expr {$x + $width}] [expr {$outer_y + $height}] $inner_y [expr {$inner_y + $height}]]
  }
  snap_x [expr {$x + $width + $::spacing}]
}

# pairs along the north edge, centered
set north [row_macros $env(NORTH_ROW)]
set row_width [expr {($spacing * ([llength $north] / 2 - 1))}]
foreach {outer inner} $north {
  set row_width [expr {$row_width + [width_of $outer]}]
}
set x [snap_x [expr {$core_left + ($core_width - $row_width) / 2.0}]]
foreach {outer inner} $north {
  set x [place_pair $outer $inner $x north]
}

# pairs along the south edge, standing the given clearance off the east core edge; the test pins use its free west end
set south [row_macros $env(SOUTH_ROW)]
set row_width [expr {($spacing * ([llength $south] / 2 - 1))}]
foreach {outer inner} $south {
  set row_width [expr {$row_width + [width_of $outer]}]
}
set x [snap_x [expr {$core_right - $row_width - $env(SOUTH_ROW_EAST_CLEARANCE)}]]
foreach {outer inner} $south {
  set x [place_pair $outer $inner $x south]
}
set north_bottom [tcl::mathfunc::min {*}[lmap pair [lrange $pairs 0 [expr {[llength $north] / 2 - 1}]] {lindex $pair 4}]]

# pairs in the middle band, each facing like a south pair, from its west edge and bottom over the core's corner
foreach {group west bottom} $env(MIDDLE_PAIRS) {
  lassign [macro_group $group] outer inner
  place_pair $outer $inner [snap_x [expr {$core_left + $west}]] south [snap_y_up [expr {$core_bottom + $bottom}]]
}

# locus table in the middle band west, pins facing south towards the lanes
set locus [macro_group locus]
set y [snap_y [expr {$north_bottom - $env(LOCUS_TABLE_GAP) - [height_of $locus]}]]
place $locus [snap_x [expr {$core_left + $env(LOCUS_TABLE_INSET)}]] $y R0

cut_rows -halo_width_x $env(MACRO_HALO) -halo_width_y $env(MACRO_HALO)

# soft blockages at the channel mouths, so that global placement leaves the entries to the wiring
set mouth $env(CHANNEL_MOUTH)
foreach pair $pairs {
  lassign $pair left right bottom top
  set west [expr {max($core_left, $left - $spacing / 2.0)}]
  set east [expr {min($core_right, $right + $spacing / 2.0)}]
  foreach {x1 x2} [list $west [expr {$left + $mouth}] [expr {$right - $mouth}] $east] {
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $units)}] [expr {round($bottom * $units)}] \
      [expr {round($x2 * $units)}] [expr {round($top * $units)}]]
    $blockage setSoft
  }
}

place_io
swap_scan_flops
connect_gate_test_enables
source flow/pdn.tcl

write_def $env(OUTPUT_DEF)
