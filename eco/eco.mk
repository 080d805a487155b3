# metal-only change: the frozen sources are copied and every patch of eco/ applied to the copy
PATCHED_BUILD = build/$(DESIGN_NAME)_eco
PATCHED_SOURCE = $(PATCHED_BUILD)/src
PATCHED_STAMP = $(PATCHED_BUILD)/src.done
PATCHED_NETLIST = $(PATCHED_BUILD)/synth/$(DESIGN_NAME).v
PATCHES = $(sort $(wildcard eco/*.patch))
PATCHED_INPUTS = design.json $(sort $(shell find rtl tb tests -type f))

.PHONY: eco-rtl eco-synth

eco-rtl: $(PATCHED_STAMP)
eco-synth: $(PATCHED_NETLIST)

# patches apply in name order, with no fuzz, and any hunk that fails stops the build
$(PATCHED_BUILD)/src_inputs.sha: FORCE
	$(call stamp,$(PATCHED_INPUTS) $(PATCHES))

$(PATCHED_STAMP): $(PATCHED_BUILD)/src_inputs.sha
	rm -rf $@ $(PATCHED_SOURCE)
	mkdir -p $(PATCHED_SOURCE)
	@cp --parents $(PATCHED_INPUTS) $(PATCHED_SOURCE)
	@for file in $(PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(PATCHED_SOURCE) -i $(CURDIR)/$$file \
	    || { echo "FAIL: $$file does not apply"; exit 1; }; \
	done
	@python3 -c "$$RELOCATE_DESIGN" $(PATCHED_SOURCE)
	@touch $@

# The sign-off command reads design.json's paths, and the bench its cases, from the project's root,
# so the copy's design.json names the copied files and every bench run gets the copied cases.
define RELOCATE_DESIGN
import json, sys
root = sys.argv[1]
path = root + '/design.json'
design = json.load(open(path))
moved = lambda names: [root + '/' + name for name in names]
design['files'] = moved(design['files'])
design['inc'] = moved(design['inc'])
bench = design['bench']
for key in ('files', 'inc', 'data'):
    bench[key] = moved(bench[key])
cases = '+case_dir=' + root + '/'
bench['plusargs'] = [run.replace('+case_dir=', cases) if '+case_dir=' in run else run + ' ' + cases + 'tests/cases'
                     for run in bench['plusargs']]
json.dump(design, open(path, 'w'), indent=2)
endef
export RELOCATE_DESIGN

# synthesis of the patched RTL, the reference netlist of the change
# the file list is read from the copy's design.json when a recipe runs, after the copy is made
PATCHED_RTL_FILES = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PATCHED_SOURCE)/design.json)

$(PATCHED_BUILD)/synth/inputs.sha: $(PATCHED_STAMP) FORCE
	$(call stamp,$(PATCHED_SOURCE)/design.json $(PATCHED_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk)

$(PATCHED_NETLIST): $(PATCHED_BUILD)/synth/inputs.sha
	NETLIST=$@ REPORT_DIR=$(@D) LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(PATCHED_RTL_FILES)" \
	  $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# layout of the change on the frozen routed database: spare cells rewired, metal and vias only
# The frozen outputs are read, never made from here, so they stand in the stamps and not among the prerequisites.
FROZEN_DEF = $(ECO_DEF)
FROZEN_NETLIST = $(ECO_NETLIST)
FROZEN_GUIDE = $(GLOBAL_ROUTE_GUIDE)
FROZEN_GDS = $(FINAL_GDS)
METAL_ECO_DIR = $(PATCHED_BUILD)/layout
METAL_ECO_PLAN = $(METAL_ECO_DIR)/plan.tcl
METAL_ECO_DEF = $(METAL_ECO_DIR)/$(DESIGN_NAME).def
METAL_ECO_NETLIST = $(METAL_ECO_DIR)/$(DESIGN_NAME).v
METAL_ECO_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

.PHONY: eco-plan eco-layout eco-gds check-xor eco-equivalence eco-spares eco-check-scan eco-scan-sim

eco-plan: $(METAL_ECO_PLAN)
eco-layout: $(METAL_ECO_DEF) $(METAL_ECO_NETLIST)

$(METAL_ECO_DIR)/inputs.sha: $(PATCHED_NETLIST) FORCE
	$(call stamp,$(FROZEN_DEF) $(FROZEN_NETLIST) $(FROZEN_GUIDE) $(PATCHED_NETLIST) $(LAYOUT_SCRIPTS) \
	  scripts/eco_plan.py scripts/eco_netlist.py scripts/check_spares.py scripts/check_floorplan.py flow/metal_eco.tcl)

# tapped nets found by their function and proved by the solver, spare cells chosen by place and reach
$(METAL_ECO_PLAN): $(METAL_ECO_DIR)/inputs.sha
	python3 scripts/eco_plan.py --def $(FROZEN_DEF) --frozen-netlist $(FROZEN_NETLIST) --patched-netlist $(PATCHED_NETLIST) \
	  --liberty $(firstword $(SLOW_LIB_FILES)) --lef $(METAL_ECO_LEFS) --plan $@ --report $(@D)/plan.txt \
	  > $(@D)/plan.log 2>&1 || { tail -20 $(@D)/plan.log; exit 1; }
	@tail -1 $(@D)/plan.log

$(METAL_ECO_DEF): private THREADS = $(ROUTE_THREADS)
$(METAL_ECO_DEF): $(METAL_ECO_PLAN)
	INPUT_DEF=$(FROZEN_DEF) GUIDE_FILE=$(FROZEN_GUIDE) PLAN=$(METAL_ECO_PLAN) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(METAL_ECO_NETLIST) \
	  REPORT_DIR=$(@D) $(run_layout) -log $(@D)/metal_eco.log flow/metal_eco.tcl > /dev/null || { tail -20 $(@D)/metal_eco.log; exit 1; }
	@grep -h '^metal eco\|^router violations\|^antenna' $(@D)/metal_eco.log
	@grep -q '^router violations 0$$' $(@D)/metal_eco.log && grep -q '^antenna violations 0$$' $(@D)/metal_eco.log

$(METAL_ECO_NETLIST): $(METAL_ECO_DEF)

# scan chains as rewired, for the scan shift bench
METAL_ECO_CHAINS = $(METAL_ECO_DIR)/scan_chains.txt

$(METAL_ECO_CHAINS): $(METAL_ECO_DEF) scripts/eco_chains.py
	python3 scripts/eco_chains.py --def $(METAL_ECO_DEF) --lef $(METAL_ECO_LEFS) --output $@

# the changed DEF streamed and filled exactly as the frozen GDS is
METAL_ECO_STREAM = $(PATCHED_BUILD)/gds/$(DESIGN_NAME).gds
METAL_ECO_GDS = $(PATCHED_BUILD)/final/$(DESIGN_NAME).gds

eco-gds: $(METAL_ECO_GDS)

$(PATCHED_BUILD)/gds/inputs.sha: $(METAL_ECO_DEF) FORCE
	$(call stamp,$(METAL_ECO_DEF) flow/config.mk flow/stream_gds.py)

$(METAL_ECO_STREAM): $(PATCHED_BUILD)/gds/inputs.sha
	$(run_stream) flow/stream_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd input_def=$(METAL_ECO_DEF) -rd design=$(DESIGN_NAME) \
	  -rd output_gds=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@grep -h '^streamed' $(@D)/stream.log

$(PATCHED_BUILD)/final/fill_inputs.sha: $(METAL_ECO_STREAM) FORCE
	$(call stamp,$(METAL_ECO_STREAM) flow/fill_gds.py flow/config.mk)

$(METAL_ECO_GDS): $(PATCHED_BUILD)/final/fill_inputs.sha
	$(run_stream) flow/fill_gds.py -rd input_gds=$(METAL_ECO_STREAM) -rd design=$(DESIGN_NAME) -rd fill_prefix=$(FILL_PREFIX) -rd solid_layers="$(FILL_SOLID_LAYERS)" \
	  -rd solid_keep_out=$(FILL_SOLID_KEEP_OUT) -rd square_keep_out="$(FILL_SQUARE_KEEP_OUT)" -rd threads=$(THREADS) \
	  -rd feeds=$(words $(SUPPLY_FEEDS_NORTH)) -rd corridor_width=$(TOPMETAL2_CORRIDOR_WIDTH) -rd output_gds=$@ \
	  > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	@grep -h '^fill' $(@D)/fill.log

# every front-end layer of the changed filled GDS against the frozen one
LAYER_PROPERTIES = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp

check-xor: $(METAL_ECO_GDS)
	$(run_stream) scripts/xor_gds.py -rd layer_properties=$(LAYER_PROPERTIES) -rd first_gds=$(FROZEN_GDS) \
	  -rd second_gds=$(METAL_ECO_GDS) -rd design=$(DESIGN_NAME) -rd threads=$(THREADS) > $(PATCHED_BUILD)/xor.log 2>&1; \
	  status=$$?; grep -h '^FAIL\|^xor [0-9]' $(PATCHED_BUILD)/xor.log; exit $$status

# after the change every cell keeps a complete unused group, and an unused cell of each kind, within reach
eco-spares: $(METAL_ECO_DEF)
	python3 scripts/check_spares.py --def $(METAL_ECO_DEF) --lef $(METAL_ECO_LEFS)
	python3 scripts/check_spares.py --unused --def $(METAL_ECO_DEF) --lef $(METAL_ECO_LEFS)

# chains, pins and layers of the changed layout, with the spare flops that the change uses on the chains
eco-check-scan: $(METAL_ECO_DEF)
	python3 scripts/check_floorplan.py --def $(METAL_ECO_DEF) --floorplan $(FLOORPLAN_DEF) --lef $(METAL_ECO_LEFS) \
	  --used-spare-flops

# The changed netlist is proved equal to the patched RTL, with the patched synthesis as hints. The variables are
# private, so that no prerequisite is built with the patched sources or netlist.
eco-equivalence: private RTL_FILES = $(PATCHED_RTL_FILES)
eco-equivalence: private NETLIST = $(PATCHED_NETLIST)
eco-equivalence: private EQUIVALENCE_OPTIONS = --drop-unused-spare-flops
eco-equivalence: $(METAL_ECO_DEF) $(PATCHED_NETLIST)
	$(call run_equivalence,$(METAL_ECO_DEF),$(PATCHED_BUILD)/equivalence)

# scan shift through the rewired chains on the changed netlist
eco-scan-sim: $(METAL_ECO_CHAINS) $(METAL_ECO_NETLIST)
	$(MAKE) --no-print-directory scan-sim NETLIST_STAGE=final SIM_NETLIST=$(METAL_ECO_NETLIST) \
	  SCAN_CHAIN_REPORT=$(METAL_ECO_CHAINS) SIM_RUN_DIR=$(PATCHED_BUILD)/sim

# timing of the changed layout on its extracted routes, beside the frozen layout's on its own
METAL_ECO_TIMING = $(PATCHED_BUILD)/timing
METAL_ECO_SPEF = $(METAL_ECO_TIMING)/metal_eco.spef
FROZEN_SPEF = $(BUILD)/eco/eco.spef

.PHONY: eco-timing

$(METAL_ECO_TIMING)/extract_inputs.sha: $(METAL_ECO_DEF) FORCE
	$(call stamp,$(METAL_ECO_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) $(CORNER_SCRIPTS) flow/sram_hold.tcl flow/extract.tcl)

$(METAL_ECO_SPEF): $(METAL_ECO_TIMING)/extract_inputs.sha
	INPUT_DEF=$(METAL_ECO_DEF) SPEF=$@ REPORT=$(@D)/extract.rpt STEP=metal_eco CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/extract.log flow/extract.tcl > /dev/null || { tail -20 $(@D)/extract.log; exit 1; }

$(METAL_ECO_TIMING)/frozen_inputs.sha: FORCE
	$(call stamp,$(FROZEN_DEF) $(FROZEN_SPEF) $(FUNC_SDC) $(CORNER_SCRIPTS) flow/sram_hold.tcl flow/metal_eco_timing.tcl)

$(METAL_ECO_TIMING)/loops_frozen.txt: $(METAL_ECO_TIMING)/frozen_inputs.sha
	INPUT_DEF=$(FROZEN_DEF) SPEF=$(FROZEN_SPEF) SDC=$(FUNC_SDC) CORNERS="$(REPAIR_CORNERS)" REPORT=$@ \
	  $(run_layout) -log $(@D)/loops_frozen.log flow/metal_eco_timing.tcl > /dev/null || { tail -20 $(@D)/loops_frozen.log; exit 1; }

$(METAL_ECO_TIMING)/loops_eco.txt: $(METAL_ECO_SPEF) $(FUNC_SDC) $(CORNER_SCRIPTS) flow/sram_hold.tcl flow/metal_eco_timing.tcl
	INPUT_DEF=$(METAL_ECO_DEF) SPEF=$(METAL_ECO_SPEF) SDC=$(FUNC_SDC) CORNERS="$(REPAIR_CORNERS)" REPORT=$@ \
	  $(run_layout) -log $(@D)/loops_eco.log flow/metal_eco_timing.tcl > /dev/null || { tail -20 $(@D)/loops_eco.log; exit 1; }

# each loop's slack before and after; the change fails on negative setup or hold at either corner, or on any slew,
# capacitance or fanout violation
eco-timing: $(METAL_ECO_TIMING)/loops_frozen.txt $(METAL_ECO_TIMING)/loops_eco.txt
	@awk '/^loop .* slow:/ { key = $$2; if (FILENAME ~ /frozen/) before[key] = $$5; else after[key] = $$5 } \
	  END { for (key in after) printf "loop %s: %.3f ns before, %.3f ns after, %+.3f ns\n", key, before[key], after[key], \
	  after[key] - before[key] }' $^ | sort
	@sed 's/^/after: /' $(METAL_ECO_TIMING)/loops_eco.txt | grep -v '^after: loop'
	@! grep -q '^design .* -[0-9]\|^electrical: .*[1-9]' $(METAL_ECO_TIMING)/loops_eco.txt
