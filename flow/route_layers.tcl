source flow/macros.tcl
source flow/pins.tcl

set_routing_layers -signal $env(MIN_ROUTING_LAYER)-$env(MAX_ROUTING_LAYER)

# The macro rows are crossed upright only in the gaps between pairs, so the rows and a margin beside them
# keep more of each layer than the middle band. A region can only take capacity away, so the rows' share is
# set for the whole die and the middle band gives up the rest.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set south [bounds [row_macros $env(SOUTH_ROW)]]
set north [bounds [row_macros $env(NORTH_ROW)]]
set margin $env(ROUTE_ROW_MARGIN)
set band [list [expr {[$die xMin] / double($units)}] [expr {[lindex $south 3] + $margin}] \
  [expr {[$die xMax] / double($units)}] [expr {[lindex $north 1] - $margin}]]
foreach {layer row_adjustment} $env(ROUTE_MACRO_ROW_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $row_adjustment
  set band_adjustment [dict get $env(ROUTE_LAYER_ADJUSTMENTS) $layer]
  set cut [expr {1.0 - (1.0 - $band_adjustment) / (1.0 - $row_adjustment)}]
  if {$cut > 0.0} {
    set_global_routing_region_adjustment $band -layer $layer -adjustment [format %.3f $cut]
  }
}
