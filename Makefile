include flow/config.mk
include tools/tools.mk

# a fixed thread count, so that runs repeat exactly
THREADS ?= 4
BUILD ?= build/$(DESIGN_NAME)
export THREADS

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export RTL_FILES

NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
FLOORPLAN_DEF = $(BUILD)/floorplan/$(DESIGN_NAME).def
GLOBAL_PLACE_DEF = $(BUILD)/global_place/$(DESIGN_NAME).def
PLACE_DEF = $(BUILD)/place/$(DESIGN_NAME).def
PLACED_IMAGE ?= doc/images/$(DESIGN_NAME)_placed.png
LAYOUT_SCRIPTS = flow/setup.tcl flow/config.mk

.PHONY: all synth floorplan global_place place ci-flow ci-equivalence early image check-floorplan clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
global_place: $(GLOBAL_PLACE_DEF)
place: $(PLACE_DEF) $(BUILD)/place/timing.rpt

# A stage reruns when the content of its inputs changes: its stamp is rewritten only then.
define stamp
@mkdir -p $(@D)
@{ sha256sum $(1); echo "threads $(THREADS)"; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha: FORCE
	$(call stamp,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk flow/config.mk)

$(NETLIST): $(BUILD)/synth/inputs.sha
	NETLIST=$@ REPORT_DIR=$(@D) LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# floorplan: die, macros, blockages, pins, scan flops and power grid
$(BUILD)/floorplan/inputs.sha: $(NETLIST) FORCE
	$(call stamp,$(NETLIST) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOORPLAN_DEF): $(BUILD)/floorplan/inputs.sha
	NETLIST=$(NETLIST) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

# global placement
$(BUILD)/global_place/inputs.sha: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/global_place.tcl flow/macros.tcl flow/pins.tcl)

$(GLOBAL_PLACE_DEF): $(BUILD)/global_place/inputs.sha
	INPUT_DEF=$(FLOORPLAN_DEF) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/global_place.log flow/global_place.tcl > /dev/null || { tail -20 $(@D)/global_place.log; exit 1; }

# repair and detailed placement
$(BUILD)/place/inputs.sha: $(GLOBAL_PLACE_DEF) FORCE
	$(call stamp,$(GLOBAL_PLACE_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/detail_place.tcl)

$(PLACE_DEF): $(BUILD)/place/inputs.sha
	INPUT_DEF=$(GLOBAL_PLACE_DEF) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/detail_place.log flow/detail_place.tcl > /dev/null || { tail -20 $(@D)/detail_place.log; exit 1; }

# timing of the placed design in functional mode, at the slow corner
$(BUILD)/place/timing.rpt: $(PLACE_DEF) $(FUNC_SDC) flow/report_timing.tcl
	INPUT_DEF=$(PLACE_DEF) SDC=$(FUNC_SDC) REPORT=$@ \
	  $(run_layout) -log $(@D)/report_timing.log flow/report_timing.tcl > /dev/null || { tail -20 $(@D)/report_timing.log; exit 1; }
	@grep -h '^worst\|^total' $@

image: $(PLACED_IMAGE)
$(PLACED_IMAGE): $(PLACE_DEF) flow/image.tcl
	@mkdir -p $(@D)
	INPUT_DEF=$(PLACE_DEF) IMAGE=$@ $(run_viewer) -log $(BUILD)/place/image.log flow/image.tcl > /dev/null

# CI: synthesis through global placement, held to the constraints, the grid and the floorplan
ci-flow: $(GLOBAL_PLACE_DEF)
	for sdc in $(FLOW_SDC) $(MODE_SDCS); do \
	  log=$(BUILD)/global_place/check_$$(basename $$sdc .sdc).log; \
	  INPUT_DEF=$(GLOBAL_PLACE_DEF) SDC=$$sdc $(run_layout) -log $$log flow/check_design.tcl > /dev/null \
	    || { grep -A20 '^FAIL' $$log; exit 1; }; \
	  grep -h '^design checks' $$log; \
	done
	INPUT_DEF=$(FLOORPLAN_DEF) REPORT_DIR=$(BUILD)/floorplan \
	  $(run_layout) -log $(BUILD)/floorplan/check_grid.log flow/check_grid.tcl > /dev/null \
	  || { grep -A5 '^FAIL' $(BUILD)/floorplan/check_grid.log; exit 1; }
	@grep -h '^grid checks' $(BUILD)/floorplan/check_grid.log
	python3 scripts/check_floorplan.py --def $(GLOBAL_PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# CI: the netlist of global placement proved equal to the RTL
ci-equivalence: $(GLOBAL_PLACE_DEF)
	$(call run_equivalence,$(GLOBAL_PLACE_DEF),$(BUILD)/equivalence)

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

early: $(PLACE_DEF)
	$(run_early) $(PLACE_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global_place $(BUILD)/place
