SIMULATOR = poppy
SIM_DIR = $(BUILD)/sim
SIM_SEED ?= 1
SIM_TIMEOUT ?= 600

# netlist of a layout stage, which the final stage writes itself and the others get here from their DEF
NETLIST_STAGE ?= final
ifeq ($(NETLIST_STAGE),final)
SIM_NETLIST ?= $(FINAL_NETLIST)
else
SIM_NETLIST ?= $(SIM_DIR)/$(NETLIST_STAGE)/$(DESIGN_NAME).v
endif
STAGE_DEF = $(BUILD)/$(NETLIST_STAGE)/$(DESIGN_NAME).def
SCAN_CHAIN_REPORT ?= $(BUILD)/scan/scan_chains.txt
SIM_RUN_DIR ?= $(SIM_DIR)/$(NETLIST_STAGE)

# kit models without timing, SRAM models in their functional form
CELL_MODEL_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODEL_DIR = $(SRAM_DIR)/verilog
SIM_MODELS = $(CELL_MODEL_DIR)/sg13g2_udp.v $(CELL_MODEL_DIR)/sg13g2_stdcell.v \
             $(SRAM_MODEL_DIR)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
             $(SRAM_MODEL_DIR)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
             $(foreach macro,$(MACROS),$(SRAM_MODEL_DIR)/$(macro).v)
SIM_OPTIONS = -nospecify +define+FUNCTIONAL --timescale 1ns/1ps --seed $(SIM_SEED) --threads $(THREADS)

# memory test fault: one read data bit of one macro held at 0 in the second run
BIST_FAULT ?= u_center.g_bank[3].u_bank.g_narrow.u_sram.u_macro.A_DOUT[5]

.PHONY: sim-netlist scan-sim xprop-sim bist-sim

# The layout is never rebuilt from here, so that a missing DEF or netlist fails the run.
sim-netlist: FORCE
	@mkdir -p $(SIM_RUN_DIR)
	@if [ "$(NETLIST_STAGE)" != final ]; then \
	  test -f $(STAGE_DEF) || { echo "FAIL: no DEF $(STAGE_DEF)"; exit 1; }; \
	  if [ ! -f $(SIM_NETLIST) ] || [ $(STAGE_DEF) -nt $(SIM_NETLIST) ]; then \
	    echo "writing $(SIM_NETLIST)"; \
	    INPUT_DEF=$(STAGE_DEF) OUTPUT_NETLIST=$(SIM_NETLIST) \
	      $(run_layout) -log $(SIM_RUN_DIR)/netlist.log flow/write_netlist.tcl > /dev/null \
	      || { tail -20 $(SIM_RUN_DIR)/netlist.log; rm -f $(SIM_NETLIST); exit 1; }; \
	  fi; \
	fi
	@test -f $(SIM_NETLIST) || { echo "FAIL: no netlist $(SIM_NETLIST)"; exit 1; }

# $(1) is the testbench's name, $(2) its top module, $(3) more sources and plusargs
define run_netlist_sim
@mkdir -p $(SIM_RUN_DIR)/$(1)
@printf '%s\n' $(SIM_MODELS) $(SIM_NETLIST) > $(SIM_RUN_DIR)/$(1)/files.f
@echo "$(1) on $(SIM_NETLIST)"
@start=$$(date +%s); \
  timeout $(SIM_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) -f $(SIM_RUN_DIR)/$(1)/files.f $(3) --top $(2) \
    > $(SIM_RUN_DIR)/$(1)/sim.log 2>&1; \
  status=$$?; \
  echo "$(1): exit $$status after $$(( $$(date +%s) - start )) s, log $(SIM_RUN_DIR)/$(1)/sim.log"; \
  grep -h '^FAIL\|^PASS\|rror' $(SIM_RUN_DIR)/$(1)/sim.log | head -20; \
  [ $$status -eq 0 ] && grep -q '^PASS' $(SIM_RUN_DIR)/$(1)/sim.log
endef

# scan shift through every chain, in test mode
$(SIM_RUN_DIR)/scan_chains.svh: sim-netlist
	python3 scripts/netlist_probes.py --netlist $(SIM_NETLIST) --chains $(SCAN_CHAIN_REPORT) --output $@

scan-sim: $(SIM_RUN_DIR)/scan_chains.svh
	$(call run_netlist_sim,scan_shift,scan_shift_tb,-I $(SIM_RUN_DIR) tests/netlist/scan_shift_tb.sv)

# four-state run from X: reset, idle, a few events
xprop-sim: sim-netlist
	$(call run_netlist_sim,xprop,xprop_tb,tests/netlist/xprop_tb.sv)

# memory test, clean and with one read data bit held at 0
$(SIM_RUN_DIR)/bist_fault.svh: sim-netlist
	python3 scripts/netlist_probes.py --netlist $(SIM_NETLIST) --fault '$(BIST_FAULT)' --output $@

bist-sim: $(SIM_RUN_DIR)/bist_fault.svh
	$(call run_netlist_sim,bist,bist_tb,-I $(SIM_RUN_DIR) tests/netlist/bist_tb.sv)

# edge counts at the ports on the RTL of the build (reset, memory test request, test length); the speed grade
# expects its own counts
PORT_EDGES_DIR = $(SIM_DIR)/port_edges
PORT_EDGES_ARGS = $(if $(filter fast,$(VARIANT)),+speed_grade)

.PHONY: port-edges
port-edges: $(SOURCE_STAMP) FORCE
	@mkdir -p $(PORT_EDGES_DIR)
	@printf '%s\n' $(SIM_MODELS) $(RTL_FILES) tests/rtl/port_edges_tb.sv > $(PORT_EDGES_DIR)/files.f
	@timeout $(SIM_TIMEOUT) $(SIMULATOR) sim $(SIM_OPTIONS) -f $(PORT_EDGES_DIR)/files.f --top port_edges_tb \
	  $(PORT_EDGES_ARGS) > $(PORT_EDGES_DIR)/sim.log 2>&1; \
	  status=$$?; \
	  grep -h 'edge\|rror' $(PORT_EDGES_DIR)/sim.log; \
	  echo "port-edges: exit $$status, log $(PORT_EDGES_DIR)/sim.log"; \
	  [ $$status -eq 0 ] && grep -q '^PASS' $(PORT_EDGES_DIR)/sim.log
