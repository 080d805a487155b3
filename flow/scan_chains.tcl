source flow/setup.tcl

read_stage $env(INPUT_DEF)

set db [ord::get_db]
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

proc centre {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc numbers {count} {
  set result {}
  for {set index 0} {$index < $count} {incr index} {
    lappend result $index
  }
  return $result
}

proc new_buffer {master name x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# scan flops with their places; the spare flops stay off the chains
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![string match spare_* [$inst getName]]} {
    lappend flops [list $inst {*}[centre $inst]]
  }
}
set count [llength $flops]
set chains $env(SCAN_CHAINS)

# Chains take strips of equal count from west to east, and each strip goes to the chain whose pins lie
# in the same order along the south edge.
set pin_order [lsort -real -index 1 [lmap chain [numbers $chains] {
  lassign [centre [$block findBTerm "scan_in\[$chain\]"]] in_x
  lassign [centre [$block findBTerm "scan_out\[$chain\]"]] out_x
  list $chain [expr {($in_x + $out_x) / 2.0}] $in_x
}]]
set sorted [lsort -integer -index 1 $flops]
set band [expr {round($env(SCAN_BAND) * $units)}]
set orders {}
set start 0
foreach entry $pin_order strip [numbers $chains] {
  lassign $entry chain middle in_x
  set length [expr {$count / $chains + ($strip < $count % $chains)}]
  set members [lrange $sorted $start [expr {$start + $length - 1}]]
  incr start $length

  # up one half of the strip and down the other, in bands that alternate direction, so that the chain starts and
  # ends at the south edge
  set half [expr {($length + 1) / 2}]
  set west [lrange $members 0 [expr {$half - 1}]]
  set east [lrange $members $half end]
  set halves {}
  foreach part [list $west $east] direction {1 -1} {
    set keyed [lmap member $part {
      set row [expr {[lindex $member 2] / $band}]
      set x [lindex $member 1]
      list [expr {$direction * $row}] [expr {$row % 2 ? -$x : $x}] [lindex $member 0]
    }]
    lappend halves [lmap member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $member 2}]
  }
  lassign [centre [lindex $west 0 0]] west_x
  lassign [centre [lindex $east 0 0]] east_x
  if {abs($in_x - $west_x) <= abs($in_x - $east_x)} {
    dict set orders $chain [concat {*}$halves]
  } else {
    dict set orders $chain [concat [lindex $halves 1] [lindex $halves 0]]
  }
}

proc locate {inst} {
  dict for {chain order} $::orders {
    set position [lsearch -exact $order $inst]
    if {$position >= 0} {
      return [list $chain $position]
    }
  }
  error "scan: [$inst getName] is on no chain"
}

proc swap {first second} {
  lassign [locate $first] chain_a position_a
  lassign [locate $second] chain_b position_b
  dict set ::orders $chain_a [lreplace [dict get $::orders $chain_a] $position_a $position_a $second]
  dict set ::orders $chain_b [lreplace [dict get $::orders $chain_b] $position_b $position_b $first]
}

proc member {chain position} {
  lindex [dict get $::orders $chain] $position
}

# A synchronizer's second stage follows its first, and neither ends a chain, so that the first stage drives
# nothing but the second in either mode.
foreach synchronizer $env(SYNCHRONIZERS) {
  set stages [lmap stage {stage1 stage2} {
    set found [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] "$synchronizer.$stage*"]
    if {[llength $found] != 1} {
      error "scan: synchronizer $synchronizer has [llength $found] flops named $stage"
    }
    $block findInst [lindex $found 0]
  }]
  lassign $stages first second
  lassign [locate $first] chain position
  set last [expr {[llength [dict get $orders $chain]] - 1}]
  if {$position == 0} {
    swap $first [member $chain 1]
    incr position
  }
  if {$position >= $last - 1} {
    swap $first [member $chain [expr {$last - 2}]]
    set position [expr {$last - 2}]
  }
  if {[member $chain [expr {$position + 1}]] ne $second} {
    swap $second [member $chain [expr {$position + 1}]]
  }
}

# stitching, with a buffer at each scan port
foreach chain [numbers $chains] {
  set order [dict get $orders $chain]
  set port [$block findBTerm "scan_in\[$chain\]"]
  lassign [centre $port] x y
  set buffer [new_buffer $env(SCAN_PORT_BUFFER) "scan_input_$chain" $x $y]
  [$buffer findITerm A] connect [$port getNet]
  set net [output_net $buffer X]

  foreach flop $order {
    set data [$flop findITerm SCD]
    if {[$data getNet] ne "NULL"} {
      $data disconnect
    }
    $data connect $net
    set net [output_net $flop Q]
  }

  set port [$block findBTerm "scan_out\[$chain\]"]
  foreach iterm [[$port getNet] getITerms] {
    if {[string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$iterm getInst]
    }
  }
  lassign [centre $port] x y
  set buffer [new_buffer $env(SCAN_PORT_BUFFER) "scan_output_$chain" $x $y]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [$port getNet]
}

proc clusters {items size} {
  if {[llength $items] <= $size} {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set items [lsort -integer -index $axis $items]
  set groups [expr {([llength $items] + $size - 1) / $size}]
  set cut [expr {($groups + 1) / 2 * $size}]
  concat [clusters [lrange $items 0 [expr {$cut - 1}]] $size] [clusters [lrange $items $cut end] $size]
}

# The buffers and inverter pairs that repair strung on a high-fanout net form chains of twenty levels and more.
# They make way for a tree clustered by location, with at most DISTRIBUTION_FANOUT loads on each net.
proc rebuild_tree {root prefix {centre_root 0}} {
  set sinks {}
  set old {}
  set nets [list $root 0]
  while {[llength $nets]} {
    set nets [lassign $nets net inverted]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match sg13g2_buf_* $master]} {
        lappend old $inst
        lappend nets [[$inst findITerm X] getNet] $inverted
      } elseif {[string match sg13g2_inv_* $master]} {
        lappend old $inst
        lappend nets [[$inst findITerm Y] getNet] [expr {!$inverted}]
      } elseif {$inverted} {
        error "tree $prefix: [$inst getName] takes [$root getName] inverted"
      } else {
        lappend sinks [list {*}[centre $inst] $iterm]
      }
    }
  }
  foreach inst $old {
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set net [$output getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }
  foreach sink $sinks {
    [lindex $sink 2] disconnect
  }

  set fanout $::env(DISTRIBUTION_FANOUT)
  set masters $::env(DISTRIBUTION_BUFFERS)
  set items $sinks
  set level 0
  set buffers 0
  while {[llength $items] > $fanout} {
    set master [lindex $masters [expr {min($level, [llength $masters] - 1)}]]
    set next {}
    foreach cluster [clusters $items $fanout] {
      set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 0}]]) / [llength $cluster])}]
      set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $cluster {lindex $item 1}]]) / [llength $cluster])}]
      set name "${prefix}_${level}_[llength $next]"
      # a buffer and its net never share a name, which netlist readers refuse
      set buffer [new_buffer $master "${name}_buffer" $x $y]
      set net [odb::dbNet_create $::block $name]
      [$buffer findITerm X] connect $net
      foreach item $cluster {
        [lindex $item 2] connect $net
      }
      lappend next [list $x $y [$buffer findITerm A]]
      incr buffers
    }
    set items $next
    incr level
  }
  foreach item $items {
    [lindex $item 2] connect $root
  }
  if {$centre_root} {
    set x [expr {round(double([::tcl::mathop::+ {*}[lmap item $sinks {lindex $item 0}]]) / [llength $sinks])}]
    set y [expr {round(double([::tcl::mathop::+ {*}[lmap item $sinks {lindex $item 1}]]) / [llength $sinks])}]
    [[$root getFirstOutput] getInst] setLocation $x $y
  }
  puts [format "tree %s: %d buffers in %d levels replace %d, %d loads" $prefix $buffers $level [llength $old] [llength $sinks]]
}

# scan enable, behind its port buffer
set loads [lmap iterm [[[$block findBTerm scan_en] getNet] getITerms] {$iterm getInst}]
if {[llength $loads] != 1 || ![string match sg13g2_buf_* [[[lindex $loads 0] getMaster] getName]]} {
  error "scan: scan_en has no single port buffer"
}
rebuild_tree [[[lindex $loads 0] findITerm X] getNet] scan_enable

# Flop reset, from the driver that most reset pins reach back to through buffers and inverters. The driver moves
# to the middle of its loads, because the bound from rst_n to every reset pin is half a period.
set roots {}
foreach flop $flops {
  set net [[[lindex $flop 0] findITerm RESET_B] getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]] &&
        ![string match sg13g2_inv_* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
  }
  dict incr roots $net
}
set root [lindex [lsort -integer -stride 2 -index 1 -decreasing $roots] 0]
rebuild_tree $root reset 1

connect_supplies
detailed_placement
check_placement -verbose

# chain report: flop, chain, position from scan_in
set report [open $env(REPORT_DIR)/scan_chains.txt w]
foreach chain [numbers $chains] {
  set order [dict get $orders $chain]
  set position 0
  foreach flop $order {
    puts $report "[string map {\\ {}} [$flop getName]] $chain $position"
    incr position
  }
  puts [format "scan: chain %d holds %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $report

write_def $env(OUTPUT_DEF)
