# Memory test request repair on a routed database laid out from the RTL before it.
#
# The repaired control unit stays in WAIT_OUTPUT until the hit port's buffer is empty and hit_ready is low.
# Here the same next state is formed in front of the state register's D pins:
#   port_empty = NOR3(in_ready, out_valid, spare_valid)
#   hold       = NOR3(state[1], ~state[0], port_empty)    WAIT_OUTPUT (01) with a word still in the port
#   D[0]       = OR2(next[0], hold)
#   D[1]       = NOR2B(hold, next[1])                      next[1] and not hold
# so that WAIT_OUTPUT is kept while hold is high and the frozen next state is taken otherwise. The five cells
# stand beside the state register and are legalized with the stage's other new cells; equivalence with the
# repaired RTL proves the result.

set block [ord::get_db_block]
set db [ord::get_db]

proc repair_flop {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "request repair: [llength $found] instances match $pattern"
  }
  lindex $found 0
}

proc repair_output {inst} {
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    error "request repair: [$inst getName]/Q drives no net"
  }
  return $net
}

proc repair_cell {master name inputs output} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  if {$inst eq "NULL"} {
    error "request repair: cannot make $name"
  }
  foreach {pin net} $inputs {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm [lindex $output 0]] connect [lindex $output 1]
  $inst setLocation {*}$::repair_place
  $inst setPlacementStatus PLACED
  return $inst
}

set state0 [repair_flop {u_control.state\[0\]$*}]
set state1 [repair_flop {u_control.state\[1\]$*}]
set in_ready [repair_flop {u_center.u_skid.in_ready$*}]
set out_valid [repair_flop {u_center.u_skid.out_valid$*}]
set spare_valid [repair_flop {u_center.u_skid.spare_valid$*}]
set repair_place [$state0 getLocation]

# the frozen next state, taken off the D pins
set next0 [[$state0 findITerm D] getNet]
set next1 [[$state1 findITerm D] getNet]
if {$next0 eq "NULL" || $next1 eq "NULL"} {
  error "request repair: a state register's D pin is unconnected"
}
[$state0 findITerm D] disconnect
[$state1 findITerm D] disconnect

foreach name {port_empty state0_n hold d0 d1} {
  set net_$name [odb::dbNet_create $block "request_repair_$name"]
}
repair_cell sg13g2_nor3_1 request_repair_port_empty_cell \
  [list A [repair_output $in_ready] B [repair_output $out_valid] C [repair_output $spare_valid]] \
  [list Y $net_port_empty]
repair_cell sg13g2_inv_1 request_repair_state0_n_cell [list A [repair_output $state0]] [list Y $net_state0_n]
repair_cell sg13g2_nor3_1 request_repair_hold_cell \
  [list A [repair_output $state1] B $net_state0_n C $net_port_empty] [list Y $net_hold]
repair_cell sg13g2_or2_1 request_repair_d0_cell [list A $next0 B $net_hold] [list X $net_d0]
repair_cell sg13g2_nor2b_1 request_repair_d1_cell [list A $net_hold B_N $next1] [list Y $net_d1]
[$state0 findITerm D] connect $net_d0
[$state1 findITerm D] connect $net_d1
connect_supplies
puts "request repair: 5 cells beside [$state0 getName]"
