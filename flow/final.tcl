source flow/setup.tcl

read_stage $env(INPUT_DEF)

# plain fill cells in the gaps; decap went in before routing, since it can break Metal1 spacing to the wires
filler_placement $env(FILL_CELLS)
connect_supplies
check_placement -verbose

# the DEF comes before any extraction, which would drop the router's patches
write_def $env(OUTPUT_DEF)
write_verilog $env(OUTPUT_NETLIST)
