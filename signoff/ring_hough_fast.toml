include = "signoff/ring_hough_fast.limits.toml"
name = "ring_hough_fast"
# the compact derivative's function, the frozen RTL with the saturation-flag change, and the speed grade's own
# patches applied
design = "build/ring_hough_fast/src/design.json"

[files]
synth = "build/ring_hough_fast/synth/ring_hough.v"
def = "build/ring_hough_fast/eco/ring_hough.def"
gds = "build/ring_hough_fast/final/ring_hough.gds"

[[macro]]
name = "RM_IHPSG13_2P_256x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/ring_hough_fast_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/ring_hough_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ring_hough_shift.sdc"]

[power]
from_ns = "window_start_ns"
to_ns = "window_end_ns"


[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "asserted asynchronously and released through the two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["capture", "shift"]
reason = "in the test modes every flop takes rst_n directly through the reset bypass, and the tester changes it only while the clock is stopped"

[[crossing]]
scheme = "synchroniser"
from = ["bist_start"]
reason = "memory-test start from the chip, an asynchronous pin into a two-flop synchronizer"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "every flop becomes a mux-scan flop after the floorplan, and the chains are stitched by placement"

[[coverage.exclude]]
module = "rh_axis_stage"
text = ["default: begin"]
reason = "the state register holds only the six encoded states, so the default arm of the full case is never taken"

[[coverage.exclude]]
module = "rh_config"
text = ["end else if (write) begin"]
reason = "the staging clock runs only for a configuration write or a flush with the table valid, so an edge with neither comes only from the gate's test enable on scan_en, which functional mode holds low"

[[coverage.exclude]]
module = "rh_mbist"
text = ["if (start) begin"]
reason = "the controller's clock runs only from start to the end of the test, so an idle edge without start comes only from the gate's test enable on scan_en, which functional mode holds low"

[[coverage.exclude]]
module = "rh_skid"
text = ["if (spare_valid & accept) begin"]
reason = "in_ready is registered from a level that already counts the word accepted in the same cycle, so no word is accepted while both entries are full"

# the speed grade's hand-off views, committed as make views writes them
[[rebuilt]]
committed = "views/fast/ring_hough.lef"
built = "build/ring_hough_fast/views/ring_hough.lef"

[[rebuilt]]
committed = "views/fast/ring_hough_*.lib"
built = "build/ring_hough_fast/views/ring_hough_*.lib"

# the project's own checks on the speed grade's layout, each failing once on a planted mistake
[[fault]]
name = "floorplan_macro_moved"
build = "python3 tests/faults/damage_def.py move-macro build/ring_hough_fast/place/ring_hough.def 'u_center.g_bank[2].u_bank.g_narrow.u_sram.u_macro' 0 -30"
command = "python3 scripts/check_floorplan.py --def build/ring_hough_fast/place/ring_hough.def --floorplan build/ring_hough_fast/floorplan/ring_hough.def --settings flow/config.mk flow/compact.mk flow/fast.mk --max-die-area 2.87e6 --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = 'FAIL channel of u_center.g_bank\[3\].u_bank.g_narrow.u_sram.u_macro and u_center.g_bank\[2\].u_bank.g_narrow.u_sram.u_macro is 33.4 um, about 60.0 expected'
needs = ["build/ring_hough_fast/place/ring_hough.def", "build/ring_hough_fast/floorplan/ring_hough.def"]

[[fault]]
name = "die_over_ceiling"
build = "python3 tests/faults/damage_def.py grow-die build/ring_hough_fast/place/ring_hough.def 1.01"
command = "python3 scripts/check_floorplan.py --def build/ring_hough_fast/place/ring_hough.def --floorplan build/ring_hough_fast/floorplan/ring_hough.def --settings flow/config.mk flow/compact.mk flow/fast.mk --max-die-area 2.87e6 --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "FAIL die area 2912321 um2, at most 2870000 um2 allowed"
needs = ["build/ring_hough_fast/place/ring_hough.def", "build/ring_hough_fast/floorplan/ring_hough.def"]

[[fault]]
name = "scan_chain_cut"
build = "python3 tests/faults/damage_def.py cut-chain build/ring_hough_fast/cts/ring_hough.def build/ring_hough_fast/scan/scan_chains.txt 3 500"
command = "python3 scripts/check_floorplan.py --def build/ring_hough_fast/cts/ring_hough.def --floorplan build/ring_hough_fast/floorplan/ring_hough.def --settings flow/config.mk flow/compact.mk flow/fast.mk --max-die-area 2.87e6 --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "FAIL chain from scan_in[3] ends at None, not at scan_out[3]"
needs = ["build/ring_hough_fast/cts/ring_hough.def", "build/ring_hough_fast/floorplan/ring_hough.def", "build/ring_hough_fast/scan/scan_chains.txt"]

[[fault]]
name = "clock_sink_late"
build = "python3 tests/faults/damage_report.py clock-pin build/ring_hough_fast/clock/func_slow.txt u_center.u_locus_table.u_sram.u_macro/A_CLK --arrival 3.5"
command = "python3 scripts/check_clock.py func/slow=build/ring_hough_fast/clock/func_slow.txt func/fast=build/ring_hough_fast/clock/func_fast.txt func/typ=build/ring_hough_fast/clock/func_typ.txt --insertion 3.0 --skew 0.6 --slew 0.150"
says = "FAIL func/slow: insertion delay 3.500 ns at u_center.u_locus_table.u_sram.u_macro/A_CLK, over 3.0 ns"

[[fault]]
name = "clock_slew_high"
build = "python3 tests/faults/damage_report.py clock-pin build/ring_hough_fast/clock/func_typ.txt u_control.bist_done/CLK --slew 0.2"
command = "python3 scripts/check_clock.py func/slow=build/ring_hough_fast/clock/func_slow.txt func/fast=build/ring_hough_fast/clock/func_fast.txt func/typ=build/ring_hough_fast/clock/func_typ.txt --insertion 3.0 --skew 0.6 --slew 0.150"
says = "clock check failed"

[[fault]]
name = "clock_fall_slew_high"
build = "python3 tests/faults/damage_report.py clock-pin build/ring_hough_fast/clock/func_typ.txt u_control.bist_done/CLK --fall-slew 0.2"
command = "python3 scripts/check_clock.py func/slow=build/ring_hough_fast/clock/func_slow.txt func/fast=build/ring_hough_fast/clock/func_fast.txt func/typ=build/ring_hough_fast/clock/func_typ.txt --insertion 3.0 --skew 0.6 --slew 0.150"
says = "FAIL func/typ: falling slew 200.0 ps at u_control.bist_done"

[[fault]]
name = "spare_group_removed"
build = "python3 tests/faults/damage_def.py remove-spare-group build/ring_hough_fast/cts/ring_hough.def --radius 140"
command = "python3 scripts/check_spares.py --def build/ring_hough_fast/cts/ring_hough.def --settings flow/config.mk flow/compact.mk flow/fast.mk --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "spare check failed"
needs = ["build/ring_hough_fast/cts/ring_hough.def"]

[[fault]]
name = "decap_removed_east"
build = "python3 tests/faults/damage_def.py remove-decap build/ring_hough_fast/cts/ring_hough.def 0.5"
command = "python3 scripts/check_decap.py --def build/ring_hough_fast/cts/ring_hough.def --settings flow/config.mk flow/compact.mk flow/fast.mk --lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef $FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x16_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x64_c2_bm_bist.lef $PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef"
says = "decap check failed"
needs = ["build/ring_hough_fast/cts/ring_hough.def"]

[[fault]]
name = "ir_drop_tripled"
build = "python3 tests/faults/damage_report.py raise-drop build/ring_hough_fast/ir_drop/ir_drop.rpt VDD 3 --supply 1.2"
command = "python3 scripts/ir_drop.py --report build/ring_hough_fast/ir_drop/ir_drop.rpt --power-mw 63.191 --scale 1.25 --limit-pct 2.0 --supply 1.2"
says = "FAIL VDD:"
needs = ["build/ring_hough_fast/ir_drop/VDD.voltage.csv", "build/ring_hough_fast/ir_drop/VSS.voltage.csv"]

[[fault]]
name = "scan_flops_swapped"
build = "python3 tests/faults/damage_netlist.py swap-scan-flops build/ring_hough_fast/sim/eco/ring_hough.v build/ring_hough_fast/scan/scan_chains.txt 0 10"
command = "make VARIANT=fast scan-sim NETLIST_STAGE=eco THREADS=4"
says = "FAIL: load 0: chain 0 position 10 holds 1, expected 0"
needs = ["build/ring_hough_fast/eco/ring_hough.def", "build/ring_hough_fast/sim/eco/ring_hough.v", "build/ring_hough_fast/scan/scan_chains.txt"]

[[fault]]
name = "done_flag_without_reset"
build = "python3 tests/faults/damage_netlist.py tie-pin build/ring_hough_fast/sim/eco/ring_hough.v u_control.bist_done RESET_B 1"
command = "make VARIANT=fast xprop-sim NETLIST_STAGE=eco THREADS=4"
says = "FAIL: cycle 8: hit_ready 0 cand_valid 0 bist_done x bist_fail 0"
needs = ["build/ring_hough_fast/eco/ring_hough.def", "build/ring_hough_fast/sim/eco/ring_hough.v"]

[[fault]]
name = "fail_bit_stuck"
build = "python3 tests/faults/damage_netlist.py tie-pin build/ring_hough_fast/sim/eco/ring_hough.v 'u_mbist.fail_map[3]' D 1"
command = "make VARIANT=fast bist-sim NETLIST_STAGE=eco THREADS=4"
says = "FAIL: clean run: bist_fail is 1 after 7696 cycles, expected 0"
needs = ["build/ring_hough_fast/eco/ring_hough.def", "build/ring_hough_fast/sim/eco/ring_hough.v"]

[[fault]]
name = "fill_setup_negative"
build = "python3 tests/faults/damage_report.py fill-slack build/ring_hough_fast/fill_timing/fill_timing.txt slow setup -0.050"
command = "python3 scripts/check_fill_timing.py build/ring_hough_fast/fill_timing/fill_timing.txt"
says = "FAIL build/ring_hough_fast/fill_timing/fill_timing.txt: func slow setup: -0.050 ns with floating fill"
