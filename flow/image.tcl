read_lef $env(TECH_LEF)
read_lef $env(SC_LEF)
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(INPUT_DEF)

# Cells, macros, pins and blockages, without the grid and tracks. A narrower picture drops the cells.
save_image -width 620 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Tracks/Pref} false} \
  -display_option {{Tracks/Non Pref} false} \
  $env(IMAGE)
