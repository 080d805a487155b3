source flow/common.tcl

read_def $env(INPUT_DEF)

# The fill becomes the wires of a ground net of its own, so that the extraction counts every wire's
# capacitance to it as capacitance to ground. Real fill floats, so this bounds its effect from above.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$block getDbUnitsPerMicron]
set net [odb::dbNet_create $block $env(FILL_NET)]
$net setSpecial
$net setSigType GROUND
set wire [odb::dbSWire_create $net ROUTED]

set counts {}
set trimmed 0
set shapes [open $env(FILL_SHAPES)]
while {[gets $shapes line] >= 0} {
  if {[string match #* $line]} continue
  if {[llength $line] != 6} {
    puts "FAIL: unreadable line in $env(FILL_SHAPES): $line"
    exit 1
  }
  lassign $line name piece x1 y1 x2 y2
  set layer [$tech findLayer $name]
  if {$layer eq "NULL" || $layer eq ""} {
    puts "FAIL: no layer $name in the technology"
    exit 1
  }
  set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
  # DEF writes a special wire as a path on its centre line, so a box odd in both directions loses one
  # database unit at its north edge
  if {([lindex $box 2] - [lindex $box 0]) % 2 && ([lindex $box 3] - [lindex $box 1]) % 2} {
    lset box 3 [expr {[lindex $box 3] - 1}]
    incr trimmed
  }
  odb::dbSBox_create $wire $layer {*}$box FILLWIRE
  dict incr counts $name
}
close $shapes

set total 0
dict for {name count} $counts {
  puts "fill net $name: $count boxes"
  incr total $count
}
if {$total == 0} {
  puts "FAIL: no fill shapes in $env(FILL_SHAPES)"
  exit 1
}
puts "fill net $env(FILL_NET): $total boxes, $trimmed trimmed by one unit"

write_def $env(OUTPUT_DEF)
