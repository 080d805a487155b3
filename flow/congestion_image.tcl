read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(INPUT_DEF)

# The heat map needs a global route in this session, so the viewer routes again with the same layers and
# adjustments, in a few rounds. The overflow that counts is the router's own, in its log and report.
source flow/route_layers.tcl
global_route -allow_congestion -congestion_iterations 5

# every layer, then Metal2 alone
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
gui::fit
foreach layer {all Metal2} image [list $env(IMAGE) [file rootname $env(IMAGE)]_metal2.png] {
  if {$layer ne "all"} {
    gui::set_heatmap Routing Layer $layer
  }
  gui::set_heatmap Routing rebuild
  save_image -area $area -width 1600 \
    -display_option {{Heat Maps/Routing Congestion} true} \
    -display_option {{Nets/Power} false} \
    -display_option {{Nets/Ground} false} \
    -display_option {{Nets/Signal} false} \
    -display_option {{Nets/Clock} false} \
    -display_option {{Tracks/Pref} false} \
    -display_option {{Tracks/Non Pref} false} \
    $image
}
