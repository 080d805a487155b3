source flow/setup.tcl

read_stage $env(INPUT_DEF)
write_verilog $env(OUTPUT_NETLIST)
