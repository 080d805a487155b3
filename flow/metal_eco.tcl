source flow/setup.tcl

read_stage $env(INPUT_DEF)
read_guides $env(GUIDE_FILE)

set block [ord::get_db_block]

# the plan names cells and nets as the netlist does, and the database keeps the DEF's escaped brackets
proc database_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc find_cell {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [database_name $name]]
  }
  if {$inst eq "NULL"} {
    error "metal eco: no cell $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [database_name $name]]
  }
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [database_name $name]]
    incr ::created
  }
  return $net
}

source $env(PLAN)

set cells_before [llength [$block getInsts]]
set placements {}
foreach inst [$block getInsts] {
  lappend placements [list [$inst getName] [$inst getLocation] [$inst getOrient]]
}

global_route -start_incremental

# Tie-offs and old inputs are cut and the plan's nets connected. Only pins change, so no cell is added or moved.
set created 0
set touched [dict create]
foreach connection $eco_connections {
  lassign $connection cell pin net_name
  set iterm [[find_cell $cell] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "metal eco: $cell has no pin $pin"
  }
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set touched [$old getName] $old
    $iterm disconnect
  }
  set net [find_net $net_name]
  $iterm connect $net
  dict set touched [$net getName] $net
}

set rerouted 0
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "metal eco: [llength $eco_connections] pins connected, $created nets created, $rerouted nets rerouted"
global_route -end_incremental -allow_congestion

# Diodes would add cells, which a metal-only change may not, so antennas are reported and not repaired.
route_detailed $env(REPORT_DIR) 0

# the cells and their places as frozen
set moved 0
foreach entry $placements {
  lassign $entry name location orient
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
    incr moved
  }
}
puts "metal eco: cells [llength [$block getInsts]] against $cells_before, $moved moved or removed"

write_def $env(OUTPUT_DEF)
write_verilog $env(OUTPUT_NETLIST)
