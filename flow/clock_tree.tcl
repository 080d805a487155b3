source flow/corners.tcl

read_stage $env(INPUT_DEF)
read_sdc $env(FLOW_SDC)
if {$env(CLOCK_WIRE_LAYERS) ne ""} {
  set_wire_rc -clock -layers $env(CLOCK_WIRE_LAYERS)
}
estimate_parasitics -placement

# Spare gates and ties have no loads, so repair would take them out. The spare flops stay free until the tree is
# built, because the tree builder refuses a fixed sink.
set spares [lmap inst [[ord::get_db_block] getInsts] {
  expr {[string match spare_* [$inst getName]] ? [$inst getName] : [continue]}
}]
set_dont_touch [lsearch -all -inline -not -glob $spares *_flop]

# A clock gate that synthesis inferred gets a copy for each group of its registers that lies apart. Groups are
# halved along their longer side until each spans CTS_CLUSTER_DIAMETER at most. The gate keeps the largest
# group, and each copy stands at the centre of its own.
proc centre_of {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] ix iy
    set x [expr {$x + $ix}]
    set y [expr {$y + $iy}]
  }
  return [list [expr {round($x / [llength $iterms])}] [expr {round($y / [llength $iterms])}]]
}

proc split_by_location {iterms limit} {
  set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
  set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $iterms] < 2 || max($width, $height) <= $limit} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index 0 [lmap iterm $iterms {list [lindex [[$iterm getInst] getLocation] $axis] $iterm}]]
  set half [expr {[llength $sorted] / 2}]
  set first [lmap item [lrange $sorted 0 [expr {$half - 1}]] {lindex $item 1}]
  set second [lmap item [lrange $sorted $half end] {lindex $item 1}]
  return [concat [split_by_location $first $limit] [split_by_location $second $limit]]
}

proc clone_gates_by_location {diameter} {
  set block [ord::get_db_block]
  set limit [expr {round($diameter * [$block getDbUnitsPerMicron])}]
  set copies 0
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match clockgate* [$inst getName]]} continue
    set output [[$inst findITerm GCLK] getNet]
    set sinks [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set groups [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} [split_by_location $sinks $limit]]
    if {[llength $groups] < 2} continue
    incr gates
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_copy$index"]
      foreach pin {CLK GATE SCE} {
        [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$output getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $net
      }
      $copy setLocation {*}[centre_of $group]
      $copy setPlacementStatus PLACED
      incr copies
    }
  }
  puts "clock gates: $copies copies of $gates inferred gates whose registers span over $diameter um"
}

if {$env(CTS_CLONE_GATES)} {
  clone_gates_by_location $env(CTS_CLUSTER_DIAMETER)
  connect_supplies
  detailed_placement
}

# one tree from clk to every flop, clock gate and macro clock pin, at most eight loads a net
set cells [expr {$env(CTS_CELLS) eq "" ? {} : [list -buf_list $env(CTS_CELLS)]}]
set diameter [expr {$env(CTS_CLUSTER_DIAMETER) eq "" ? {} : [list -sink_clustering_max_diameter $env(CTS_CLUSTER_DIAMETER)]}]
clock_tree_synthesis -root_buf $env(CTS_ROOT_BUFFER) -sink_clustering_size $env(CTS_CLUSTER_SIZE) \
  -max_skew $env(CTS_MAX_SKEW) -max_sink_slew $env(CTS_MAX_SINK_SLEW) -distance_between_buffers $env(CTS_BUF_DISTANCE) \
  -apply_ndr none {*}$cells {*}$diameter
set_dont_touch [lsearch -all -inline -glob $spares *_flop]

# Useful skew for the SRAM reads: a macro clock pin named in CTS_MACRO_CLOCKS_UP leaves the leaf buffer that
# drives only its own macro's clock pins and takes the leaf's input net, so that its access starts one buffer
# earlier. The leaf keeps the macro's other clock pins (write port and memory test).
proc advance_macro_clocks {pins} {
  set block [ord::get_db_block]
  set moved 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin $pins {
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL" || [set net [$iterm getNet]] eq "NULL"} continue
      set driver ""
      set others 0
      foreach sink [$net getITerms] {
        if {[$sink isOutputSignal]} {
          set driver [$sink getInst]
        } elseif {[$sink getInst] ne $inst} {
          incr others
        }
      }
      if {$driver eq "" || $others > 0} continue
      if {![get_property [lindex [get_lib_cells */[[$driver getMaster] getName]] 0] is_buffer]} continue
      set input [[$driver findITerm A] getNet]
      $iterm disconnect
      $iterm connect $input
      incr moved
    }
  }
  puts "macro clocks: $moved pins moved one buffer up the tree"
}

if {$env(CTS_MACRO_CLOCKS_UP) ne ""} {
  advance_macro_clocks $env(CTS_MACRO_CLOCKS_UP)
}

# port budgets follow the tree from here on
set ::clock_tree_built 1
read_sdc $env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# Hold into the SRAMs takes a larger margin: their write pins need up to 1 ns of hold at the slow corner, and
# their models leave little room for what routing adds.
set macro_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]]} {
        lappend macro_clocks {*}[get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      }
    }
  }
}
set_clock_uncertainty -hold [expr {0.05 + $env(SRAM_HOLD_MARGIN)}] $macro_clocks

# slew and fanout first, then setup and hold at both corners
repair_design
repair_timing -setup -skip_pin_swap
repair_timing -hold -hold_margin $env(HOLD_MARGIN)
repair_design
connect_supplies

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
foreach corner $env(CORNERS) {
  puts [format "corner %s: setup %.3f ns (tns %.3f), hold %.3f ns (tns %.3f)" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
write_def $env(OUTPUT_DEF)
