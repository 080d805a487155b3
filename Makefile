include flow/config.mk
# a derivative's settings override the released ones, and it builds in a folder of its own
VARIANT ?=
ifneq ($(VARIANT),)
VARIANT_SETTINGS = flow/$(VARIANT).mk
include $(VARIANT_SETTINGS)
endif
SETTINGS_FILES = flow/config.mk $(BASE_SETTINGS) $(VARIANT_SETTINGS)
include tools/tools.mk

# a fixed thread count, so that runs repeat exactly
THREADS ?= 4
BUILD ?= build/$(DESIGN_NAME)
DESIGN_JSON ?= design.json
export THREADS

ifndef RTL_FILES
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
endif
export RTL_FILES

NETLIST = $(BUILD)/synth/$(DESIGN_NAME).v
# The layouts were laid out before the memory test request repair (repair/): they start from a synthesis of
# the sources with the repair taken back, and the ECO stage adds the repair's cells.
REPAIR_PATCHES = $(sort $(wildcard repair/*.patch))
LAYOUT_SOURCE = $(BUILD)/layout_src
LAYOUT_RTL_FILES = $(addprefix $(LAYOUT_SOURCE)/rtl/,$(notdir $(RTL_FILES)))
LAYOUT_NETLIST = $(BUILD)/layout_synth/$(DESIGN_NAME).v
FLOORPLAN_DEF = $(BUILD)/floorplan/$(DESIGN_NAME).def
GLOBAL_PLACE_DEF = $(BUILD)/global_place/$(DESIGN_NAME).def
PLACE_DEF = $(BUILD)/place/$(DESIGN_NAME).def
PLACED_IMAGE ?= doc/images/$(DESIGN_NAME)_placed.png
LAYOUT_SCRIPTS = flow/setup.tcl flow/common.tcl $(SETTINGS_FILES)
CORNER_SCRIPTS = flow/corners.tcl flow/common.tcl

.PHONY: all synth floorplan global_place place ci-flow ci-equivalence early image check-floorplan clean FORCE
.DELETE_ON_ERROR:
FORCE:

all: place

synth: $(NETLIST)
floorplan: $(FLOORPLAN_DEF)
global_place: $(GLOBAL_PLACE_DEF)
place: $(PLACE_DEF) $(BUILD)/place/timing.rpt

# A stage reruns when the content of its inputs changes: its stamp is rewritten only then. Each make writes
# its own scratch copy, since a derivative's make may read the same stamp beside another.
define stamp
@mkdir -p $(@D)
@new=$@.$$$$.new; { sha256sum $(1); echo "threads $(THREADS)"; $(if $(2),echo "$(2)";) } > $$new; if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# synthesis
$(BUILD)/synth/inputs.sha: $(SOURCE_STAMP) FORCE
	$(call stamp,$(DESIGN_JSON) $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SETTINGS_FILES))

$(NETLIST): $(BUILD)/synth/inputs.sha
	NETLIST=$@ REPORT_DIR=$(@D) LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) \
	  $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# the sources as laid out: a copy with the repair's patches taken back, in reverse name order, with no fuzz
$(LAYOUT_SOURCE)/inputs.sha: $(SOURCE_STAMP) FORCE
	$(call stamp,$(RTL_FILES) $(REPAIR_PATCHES))

$(LAYOUT_SOURCE)/src.done: $(LAYOUT_SOURCE)/inputs.sha
	rm -rf $@ $(LAYOUT_SOURCE)/rtl
	mkdir -p $(LAYOUT_SOURCE)/rtl
	@cp $(RTL_FILES) $(LAYOUT_SOURCE)/rtl/
	@for file in $(shell printf '%s\n' $(REPAIR_PATCHES) | sort -r); do \
	  echo "taking back $$file"; \
	  patch -R -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(LAYOUT_SOURCE) -i $(CURDIR)/$$file \
	    || { echo "FAIL: $$file does not come off"; exit 1; }; \
	done
	@touch $@

$(BUILD)/layout_synth/inputs.sha: $(LAYOUT_SOURCE)/src.done FORCE
	$(call stamp,$(DESIGN_JSON) $(LAYOUT_RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk $(SETTINGS_FILES))

$(LAYOUT_NETLIST): $(BUILD)/layout_synth/inputs.sha
	NETLIST=$@ REPORT_DIR=$(@D) LIB_FILES="$(SLOW_LIB_FILES)" SYNTH_SDC=$(FUNC_SDC) RTL_FILES="$(LAYOUT_RTL_FILES)" \
	  $(run_synthesis) > $(@D)/synth.log 2>&1 || { tail -20 $(@D)/synth.log; exit 1; }

# floorplan: die, macros, blockages, pins, scan flops and power grid
$(BUILD)/floorplan/inputs.sha: $(LAYOUT_NETLIST) FORCE
	$(call stamp,$(LAYOUT_NETLIST) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/scan.tcl flow/pdn.tcl)

$(FLOORPLAN_DEF): $(BUILD)/floorplan/inputs.sha
	NETLIST=$(LAYOUT_NETLIST) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/floorplan.log flow/floorplan.tcl > /dev/null || { tail -20 $(@D)/floorplan.log; exit 1; }

# global placement
$(BUILD)/global_place/inputs.sha: $(FLOORPLAN_DEF) FORCE
	$(call stamp,$(FLOORPLAN_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/global_place.tcl flow/guides.tcl flow/macros.tcl flow/pins.tcl)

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

# the worst setup paths of each path class of the placed design, ideal clock, slow corner
CLASS_PATHS ?= 5
.PHONY: classes
classes: $(PLACE_DEF) flow/report_classes.tcl
	INPUT_DEF=$(PLACE_DEF) SDC=$(FUNC_SDC) CLASS_PATHS=$(CLASS_PATHS) REPORT=$(BUILD)/place/classes.txt \
	  $(run_layout) -log $(BUILD)/place/classes.log flow/report_classes.tcl > /dev/null || { tail -20 $(BUILD)/place/classes.log; exit 1; }
	@cat $(BUILD)/place/classes.txt


image: $(PLACED_IMAGE)
$(PLACED_IMAGE): $(PLACE_DEF) flow/image.tcl
	@mkdir -p $(@D)
	INPUT_DEF=$(PLACE_DEF) IMAGE=$@ $(run_viewer) -log $(BUILD)/place/image.log flow/image.tcl > /dev/null

# CI: synthesis through global placement, held to the constraints, the grid and the floorplan
ci-flow: $(GLOBAL_PLACE_DEF) $(NETLIST)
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
	python3 scripts/check_floorplan.py --def $(GLOBAL_PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --settings $(SETTINGS_FILES) $(FLOORPLAN_CHECK_OPTIONS) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# CI: the netlist of global placement proved equal to the RTL it was laid out from
ci-equivalence: $(GLOBAL_PLACE_DEF)
	$(call run_equivalence,$(GLOBAL_PLACE_DEF),$(BUILD)/equivalence,$(LAYOUT_RTL_FILES),$(dir $(LAYOUT_NETLIST)))

check-floorplan: $(PLACE_DEF)
	python3 scripts/check_floorplan.py --def $(PLACE_DEF) --floorplan $(FLOORPLAN_DEF) --settings $(SETTINGS_FILES) $(FLOORPLAN_CHECK_OPTIONS) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

early: $(PLACE_DEF)
	$(run_early) $(PLACE_DEF)

clean:
	rm -rf $(BUILD)/synth $(BUILD)/floorplan $(BUILD)/global_place $(BUILD)/place

SCAN_DEF = $(BUILD)/scan/$(DESIGN_NAME).def
SPARES_DEF = $(BUILD)/spares/$(DESIGN_NAME).def
TREE_DEF = $(BUILD)/cts/tree.def
CTS_DEF = $(BUILD)/cts/$(DESIGN_NAME).def
CLOCK_CORNERS = slow fast typ

.PHONY: scan spares cts check-scan check-spares check-clock check-decap

scan: $(SCAN_DEF)
spares: $(SPARES_DEF)
cts: $(CTS_DEF) $(BUILD)/cts/timing.rpt

# scan chains by location, with the scan enable and reset trees
$(BUILD)/scan/inputs.sha: $(PLACE_DEF) FORCE
	$(call stamp,$(PLACE_DEF) $(LAYOUT_SCRIPTS) flow/scan_chains.tcl)

$(SCAN_DEF): $(BUILD)/scan/inputs.sha
	INPUT_DEF=$(PLACE_DEF) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/scan_chains.log flow/scan_chains.tcl > /dev/null || { tail -20 $(@D)/scan_chains.log; exit 1; }

# spare-cell groups
$(BUILD)/spares/inputs.sha: $(SCAN_DEF) FORCE
	$(call stamp,$(SCAN_DEF) $(LAYOUT_SCRIPTS) flow/spares.tcl)

$(SPARES_DEF): $(BUILD)/spares/inputs.sha
	INPUT_DEF=$(SCAN_DEF) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/spares.log flow/spares.tcl > /dev/null || { tail -20 $(@D)/spares.log; exit 1; }

# clock tree, timing repair at both corners, then decap
$(BUILD)/cts/inputs.sha: $(SPARES_DEF) FORCE
	$(call stamp,$(SPARES_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) $(CORNER_SCRIPTS) flow/clock_tree.tcl)

$(TREE_DEF): $(BUILD)/cts/inputs.sha
	INPUT_DEF=$(SPARES_DEF) OUTPUT_DEF=$@ CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/clock_tree.log flow/clock_tree.tcl > /dev/null || { tail -20 $(@D)/clock_tree.log; exit 1; }
	@grep -h '^corner' $(@D)/clock_tree.log

$(BUILD)/cts/decap_inputs.sha: $(TREE_DEF) FORCE
	$(call stamp,$(TREE_DEF) $(LAYOUT_SCRIPTS) flow/decap.tcl)

$(CTS_DEF): $(BUILD)/cts/decap_inputs.sha
	INPUT_DEF=$(TREE_DEF) OUTPUT_DEF=$@ \
	  $(run_layout) -log $(@D)/decap.log flow/decap.tcl > /dev/null || { tail -20 $(@D)/decap.log; exit 1; }
	@grep -h '^decap' $(@D)/decap.log

# timing with the built tree, one corner a session
$(BUILD)/cts/timing.rpt: $(CTS_DEF) $(FUNC_SDC) $(CORNER_SCRIPTS) flow/report_corner.tcl
	for corner in $(REPAIR_CORNERS); do \
	  CORNERS=$$corner INPUT_DEF=$(CTS_DEF) SDC=$(FUNC_SDC) REPORT=$(@D)/timing_$$corner.rpt \
	    $(run_layout) -log $(@D)/report_$$corner.log flow/report_corner.tcl > /dev/null || { tail -20 $(@D)/report_$$corner.log; exit 1; }; \
	done
	cat $(foreach corner,$(REPAIR_CORNERS),$(@D)/timing_$(corner).rpt) > $@
	@grep -h '^corner' $@

check-scan: $(CTS_DEF)
	python3 scripts/check_floorplan.py --def $(CTS_DEF) --floorplan $(FLOORPLAN_DEF) --settings $(SETTINGS_FILES) \
	  --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

check-spares: $(CTS_DEF)
	python3 scripts/check_spares.py --def $(CTS_DEF) --settings $(SETTINGS_FILES) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# the decap check also runs on the changed layout, whose DEF is given then
DECAP_DEF ?= $(CTS_DEF)

check-decap: $(DECAP_DEF)
	python3 scripts/check_decap.py --def $(DECAP_DEF) --settings $(SETTINGS_FILES) --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)

# insertion delay, skew and slew at every clock pin of the final database, in every mode and at every corner,
# on the extracted routes
CLOCK_DEF ?= $(ECO_DEF)
CLOCK_SPEF_slow ?= $(BUILD)/eco/eco_slow.spef
CLOCK_SPEF_fast ?= $(BUILD)/eco/eco_fast.spef
CLOCK_SPEF_typ ?= $(BUILD)/eco/eco.spef
CLOCK_REPORTS ?= $(BUILD)/clock
CLOCK_MODES = func capture shift
# the constraints of the mode that the shell variable mode names, from MODE_SDCS
MODE_SDC = $$(for sdc in $(MODE_SDCS); do case $$sdc in *_$$mode.sdc) echo $$sdc;; esac; done)

check-clock: $(CLOCK_DEF) $(CORNER_SCRIPTS) flow/clock_report.tcl
	@mkdir -p $(CLOCK_REPORTS)
	for mode in $(CLOCK_MODES); do for corner in $(CLOCK_CORNERS); do \
	  spef=CLOCK_SPEF_$$corner; \
	  CORNERS=$$corner INPUT_DEF=$(CLOCK_DEF) SDC=$(MODE_SDC) REPORT=$(CLOCK_REPORTS)/$${mode}_$$corner.txt \
	    SPEF=$$($(MAKE) -s --no-print-directory print-$$spef) \
	    $(run_layout) -log $(CLOCK_REPORTS)/$${mode}_$$corner.log flow/clock_report.tcl > /dev/null \
	    || { tail -20 $(CLOCK_REPORTS)/$${mode}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/check_clock.py $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(CLOCK_CORNERS),$(mode)/$(corner)=$(CLOCK_REPORTS)/$(mode)_$(corner).txt)) \
	  --insertion $(CLOCK_INSERTION_LIMIT) --skew $(CLOCK_SKEW_LIMIT) --slew $(CLOCK_SLEW_LIMIT)

print-%:
	@echo $($*)

# the clock path of the latest and of the earliest clock pin at the slow corner, stage by stage, on the placement's
# estimates at the tree stage and on the extracted routes of the final database
.PHONY: clock-trace
clock-trace: $(CLOCK_DEF) $(CTS_DEF) flow/clock_trace.tcl
	test -s $(CLOCK_REPORTS)/func_slow.txt || { echo "no clock report $(CLOCK_REPORTS)/func_slow.txt: run make check-clock first"; exit 1; }
	sinks="$$(sort -k3 -g $(CLOCK_REPORTS)/func_slow.txt | awk 'NR == 1 {first = $$1} {last = $$1} END {print last, first}')"; \
	CORNERS=slow INPUT_DEF=$(CTS_DEF) SDC=$(FUNC_SDC) PARASITICS=estimate SINKS="$$sinks" REPORT=$(CLOCK_REPORTS)/trace_estimate.txt \
	  $(run_layout) -log $(CLOCK_REPORTS)/trace_estimate.log flow/clock_trace.tcl > /dev/null || { tail -20 $(CLOCK_REPORTS)/trace_estimate.log; exit 1; }; \
	CORNERS=slow INPUT_DEF=$(CLOCK_DEF) SDC=$(FUNC_SDC) SPEF=$(CLOCK_SPEF_slow) PARASITICS=extracted SINKS="$$sinks" \
	  REPORT=$(CLOCK_REPORTS)/trace_extracted.txt \
	  $(run_layout) -log $(CLOCK_REPORTS)/trace_extracted.log flow/clock_trace.tcl > /dev/null || { tail -20 $(CLOCK_REPORTS)/trace_extracted.log; exit 1; }
	@cat $(CLOCK_REPORTS)/trace_estimate.txt $(CLOCK_REPORTS)/trace_extracted.txt

# worst setup and hold path of each class (read-increment-write loops, SRAM reads, ports, reset and test) in
# every mode at the slow and fast corners, on the extracted routes of the final database
MARGIN_CORNERS = slow fast

.PHONY: margins
margins: $(CLOCK_DEF) $(CORNER_SCRIPTS) flow/report_margins.tcl
	@mkdir -p $(BUILD)/margins
	for mode in $(CLOCK_MODES); do for corner in $(MARGIN_CORNERS); do \
	  spef=CLOCK_SPEF_$$corner; \
	  CORNERS=$$corner MODE=$$mode INPUT_DEF=$(CLOCK_DEF) SDC=$(MODE_SDC) \
	    SPEF=$$($(MAKE) -s --no-print-directory print-$$spef) REPORT=$(BUILD)/margins/$${mode}_$$corner.txt \
	    $(run_layout) -log $(BUILD)/margins/$${mode}_$$corner.log flow/report_margins.tcl > /dev/null \
	    || { tail -20 $(BUILD)/margins/$${mode}_$$corner.log; exit 1; }; \
	done; done
	@cat $(foreach mode,$(CLOCK_MODES),$(foreach corner,$(MARGIN_CORNERS),$(BUILD)/margins/$(mode)_$(corner).txt)) \
	  | tee $(BUILD)/margins/margins.txt

# routing starts from the clock tree stage
ROUTE_INPUT_DEF ?= $(CTS_DEF)
GLOBAL_ROUTE_DEF = $(BUILD)/global_route/$(DESIGN_NAME).def
GLOBAL_ROUTE_GUIDE = $(BUILD)/global_route/$(DESIGN_NAME).guide
DETAIL_ROUTE_DEF = $(BUILD)/detail_route/$(DESIGN_NAME).def
FINAL_DEF = $(BUILD)/final/$(DESIGN_NAME).def
FINAL_NETLIST = $(BUILD)/final/$(DESIGN_NAME).v
FINAL_GDS = $(BUILD)/final/$(DESIGN_NAME).gds

.PHONY: worst-paths
# the worst paths of the placed design and of the repaired global route, one line each
worst-paths: $(BUILD)/place/timing.rpt $(GLOBAL_ROUTE_DEF)
	{ echo "generated by make worst-paths with scripts/worst_paths.py from the reports named below"; \
	  python3 scripts/worst_paths.py --place $(BUILD)/place/timing.rpt --route $(BUILD)/global_route/timing.rpt \
	  --route-log $(BUILD)/global_route/global_route.log; } > $(BUILD)/worst_paths.txt.new
	mv $(BUILD)/worst_paths.txt.new $(BUILD)/worst_paths.txt
	@cat $(BUILD)/worst_paths.txt

.PHONY: global_route detail_route final gds

global_route: $(GLOBAL_ROUTE_DEF)
detail_route: $(DETAIL_ROUTE_DEF)
final: $(FINAL_DEF) $(FINAL_NETLIST)
gds: $(FINAL_GDS)

# global routing and antenna diodes, with a congestion picture; detailed routing waits for zero overflow
$(BUILD)/global_route/inputs.sha: $(ROUTE_INPUT_DEF) FORCE
	$(call stamp,$(ROUTE_INPUT_DEF) $(FLOW_SDC) $(LAYOUT_SCRIPTS) tools/tools.mk flow/global_route.tcl flow/route_layers.tcl \
	  flow/congestion_image.tcl flow/macros.tcl flow/pins.tcl $(CORNER_SCRIPTS) flow/sram_hold.tcl)

$(GLOBAL_ROUTE_DEF): $(BUILD)/global_route/inputs.sha
	INPUT_DEF=$(ROUTE_INPUT_DEF) OUTPUT_DEF=$@ GUIDE_FILE=$(GLOBAL_ROUTE_GUIDE) REPORT_DIR=$(@D) CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/global_route.log flow/global_route.tcl > /dev/null || { tail -20 $(@D)/global_route.log; exit 1; }
	INPUT_DEF=$@ IMAGE=$(@D)/congestion.png \
	  $(run_heat_map) -log $(@D)/congestion_image.log flow/congestion_image.tcl > /dev/null 2>&1 || { tail -20 $(@D)/congestion_image.log; exit 1; }
	@grep -h '^routed\|^repaired\|^overflow\|^antenna' $(@D)/global_route.log
	@grep -q '^overflow 0$$' $(@D)/global_route.log

# detailed routing on the router's own thread count, with antenna repair
$(BUILD)/detail_route/inputs.sha: private THREADS = $(ROUTE_THREADS)
$(BUILD)/detail_route/inputs.sha: $(GLOBAL_ROUTE_DEF) FORCE
	$(call stamp,$(GLOBAL_ROUTE_DEF) $(GLOBAL_ROUTE_GUIDE) $(FLOW_SDC) $(LAYOUT_SCRIPTS) flow/detail_route.tcl)

$(DETAIL_ROUTE_DEF): private THREADS = $(ROUTE_THREADS)
$(DETAIL_ROUTE_DEF): $(BUILD)/detail_route/inputs.sha
	INPUT_DEF=$(GLOBAL_ROUTE_DEF) GUIDE_FILE=$(GLOBAL_ROUTE_GUIDE) OUTPUT_DEF=$@ REPORT_DIR=$(@D) \
	  $(run_layout) -log $(@D)/detail_route.log flow/detail_route.tcl > /dev/null || { tail -20 $(@D)/detail_route.log; exit 1; }
	@grep -h '^router violations\|^antenna' $(@D)/detail_route.log
	@grep -q '^router violations 0$$' $(@D)/detail_route.log && grep -q '^antenna violations 0$$' $(@D)/detail_route.log

# filler cells, the final DEF and its netlist
$(BUILD)/final/inputs.sha: $(DETAIL_ROUTE_DEF) FORCE
	$(call stamp,$(DETAIL_ROUTE_DEF) $(LAYOUT_SCRIPTS) flow/final.tcl)

$(FINAL_DEF): $(BUILD)/final/inputs.sha
	INPUT_DEF=$(DETAIL_ROUTE_DEF) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(FINAL_NETLIST) \
	  $(run_layout) -log $(@D)/final.log flow/final.tcl > /dev/null || { tail -20 $(@D)/final.log; exit 1; }

$(FINAL_NETLIST): $(FINAL_DEF)

# a layout's netlist proved equal to its RTL
.PHONY: equivalence
equivalence: $(ECO_DEF) $(NETLIST)
	$(call run_equivalence,$(ECO_DEF),$(BUILD)/equivalence_eco)

# timing repair on the extracted routed design, with the changed nets routed again
ECO_DEF = $(BUILD)/eco/$(DESIGN_NAME).def
ECO_NETLIST = $(BUILD)/eco/$(DESIGN_NAME).v

.PHONY: eco
eco: $(ECO_DEF) $(ECO_NETLIST)

# The repair reads the routed design's parasitics, or those of a copy of it that carries its metal fill as
# floating pieces, each reduced to the share that it passes on to ground.
ECO_FILL_DIR = $(BUILD)/eco/fill
ifeq ($(ECO_FILL_PARASITICS),1)
ECO_REPAIR_SPEF = $(ECO_FILL_DIR)/floating.spef
ECO_REPAIR_INPUTS = $(foreach corner,$(REPAIR_CORNERS),$(ECO_FILL_DIR)/floating_$(corner).spef)
else
ECO_REPAIR_SPEF = $(BUILD)/eco/routed.spef
ECO_REPAIR_INPUTS =
endif

$(ECO_FILL_DIR)/inputs.sha: $(FINAL_DEF) FORCE
	$(call stamp,$(FINAL_DEF) $(SETTINGS_FILES) flow/stream_gds.py flow/fill_gds.py scripts/fill_shapes.py \
	  scripts/fill_nets.py flow/fill_extract.tcl scripts/floating_fill.py)

$(ECO_FILL_DIR)/floating_slow.spef $(ECO_FILL_DIR)/floating_fast.spef &: $(ECO_FILL_DIR)/inputs.sha
	$(run_stream) flow/stream_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd input_def=$(FINAL_DEF) -rd design=$(DESIGN_NAME) \
	  -rd output_gds=$(@D)/routed.gds > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	$(run_stream) flow/fill_gds.py -rd input_gds=$(@D)/routed.gds -rd design=$(DESIGN_NAME) -rd fill_prefix=$(FILL_PREFIX) \
	  -rd solid_layers="$(FILL_SOLID_LAYERS)" -rd solid_keep_out=$(FILL_SOLID_KEEP_OUT) -rd square_keep_out="$(FILL_SQUARE_KEEP_OUT)" \
	  -rd threads=$(THREADS) -rd feeds=$(words $(SUPPLY_FEEDS_NORTH)) -rd corridor_width=$(TOPMETAL2_CORRIDOR_WIDTH) \
	  -rd output_gds=$(@D)/filled.gds > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	$(run_stream) scripts/fill_shapes.py -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd input_gds=$(@D)/filled.gds \
	  -rd design=$(DESIGN_NAME) -rd fill_prefix=$(FILL_PREFIX) -rd output=$(@D)/fill_shapes.txt \
	  > $(@D)/fill_shapes.log 2>&1 || { tail -20 $(@D)/fill_shapes.log; exit 1; }
	python3 scripts/fill_nets.py --def $(FINAL_DEF) --shapes $(@D)/fill_shapes.txt --output $(@D)/floating.def
	INPUT_DEF=$(@D)/floating.def SPEF=$(@D)/floating.spef \
	  $(run_layout) -log $(@D)/extract_floating.log flow/fill_extract.tcl > /dev/null || { tail -20 $(@D)/extract_floating.log; exit 1; }
	python3 scripts/floating_fill.py --spef $(@D)/floating.spef \
	  $(foreach corner,$(REPAIR_CORNERS),--corner $(corner)=$(@D)/floating_$(corner).spef) \
	  > $(@D)/floating_fill.log 2>&1 || { tail -20 $(@D)/floating_fill.log; exit 1; }
	@cat $(@D)/floating_fill.log

$(BUILD)/eco/inputs.sha: private THREADS = $(ROUTE_THREADS)
$(BUILD)/eco/inputs.sha: $(FINAL_DEF) $(ECO_REPAIR_INPUTS) FORCE
	$(call stamp,$(FINAL_DEF) $(ECO_REPAIR_INPUTS) $(GLOBAL_ROUTE_GUIDE) $(FLOW_SDC) $(LAYOUT_SCRIPTS) $(CORNER_SCRIPTS) \
	  flow/sram_hold.tcl flow/extract.tcl flow/eco.tcl flow/request_repair.tcl)

$(ECO_DEF): private THREADS = $(ROUTE_THREADS)
$(ECO_DEF): $(BUILD)/eco/inputs.sha
	INPUT_DEF=$(FINAL_DEF) SPEF=$(@D)/routed.spef REPORT=$(@D)/routed.rpt STEP=routed CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/extract_routed.log flow/extract.tcl > /dev/null || { tail -20 $(@D)/extract_routed.log; exit 1; }
	INPUT_DEF=$(FINAL_DEF) GUIDE_FILE=$(GLOBAL_ROUTE_GUIDE) SPEF=$(ECO_REPAIR_SPEF) OUTPUT_DEF=$@ OUTPUT_NETLIST=$(ECO_NETLIST) \
	  REPORT_DIR=$(@D) CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/eco.log flow/eco.tcl > /dev/null || { tail -20 $(@D)/eco.log; exit 1; }
	INPUT_DEF=$@ SPEF=$(@D)/eco.spef REPORT=$(@D)/eco.rpt STEP=eco CORNERS="$(REPAIR_CORNERS)" \
	  $(run_layout) -log $(@D)/extract_eco.log flow/extract.tcl > /dev/null || { tail -20 $(@D)/extract_eco.log; exit 1; }
	@grep -h '^routed\|^eco' $(@D)/routed.rpt $(@D)/eco.rpt
	@grep -h '^eco nets\|^router violations\|^antenna' $(@D)/eco.log
	@grep -q '^router violations 0$$' $(@D)/eco.log && grep -q '^antenna violations 0$$' $(@D)/eco.log

$(ECO_NETLIST): $(ECO_DEF)

include tools/sim.mk
include eco/eco.mk
include fast/sources.mk

# the hand-off views are those of the changed database, or of a derivative's own last stage
ifeq ($(VARIANT),)
VIEWS_DEF = $(METAL_ECO_DEF)
VIEWS_NETLIST = $(METAL_ECO_NETLIST)
VIEWS_GDS = $(METAL_ECO_GDS)
IMAGE_LOG = $(PATCHED_BUILD)/final_image.log
endif

# the picture of the hand-off layout, routed, for the README
FINAL_IMAGE ?= doc/images/$(DESIGN_NAME)_final.png
VIEWS_DEF ?= $(ECO_DEF)
IMAGE_LOG ?= $(BUILD)/final_image.log

.PHONY: final-image
final-image: $(FINAL_IMAGE)
$(FINAL_IMAGE): $(VIEWS_DEF) flow/image.tcl
	@mkdir -p $(@D)
	INPUT_DEF=$(VIEWS_DEF) IMAGE=$@ $(run_viewer) -log $(IMAGE_LOG) flow/image.tcl > /dev/null

# the ECO's DEF streamed with the kit's cell and SRAM layouts, then metal fill; the front end meets its density unfilled
STREAM_GDS = $(BUILD)/gds/$(DESIGN_NAME).gds
STREAM_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
CELL_GDS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
           $(foreach macro,$(MACROS),$(SRAM_DIR)/gds/$(macro).gds)

$(BUILD)/gds/inputs.sha: $(ECO_DEF) FORCE
	$(call stamp,$(ECO_DEF) $(SETTINGS_FILES) flow/stream_gds.py)

$(STREAM_GDS): $(BUILD)/gds/inputs.sha
	$(run_stream) flow/stream_gds.py -rd lyt=$(PLATFORM_DIR)/sg13g2.lyt -rd layer_map=$(PLATFORM_DIR)/sg13g2.map \
	  -rd lefs="$(STREAM_LEFS)" -rd cell_gds="$(CELL_GDS)" -rd input_def=$(ECO_DEF) -rd design=$(DESIGN_NAME) \
	  -rd output_gds=$@ > $(@D)/stream.log 2>&1 || { tail -20 $(@D)/stream.log; exit 1; }
	@grep -h '^streamed' $(@D)/stream.log

$(BUILD)/final/fill_inputs.sha: $(STREAM_GDS) FORCE
	$(call stamp,$(STREAM_GDS) flow/fill_gds.py $(SETTINGS_FILES))

$(FINAL_GDS): $(BUILD)/final/fill_inputs.sha
	$(run_stream) flow/fill_gds.py -rd input_gds=$(STREAM_GDS) -rd design=$(DESIGN_NAME) -rd fill_prefix=$(FILL_PREFIX) -rd solid_layers="$(FILL_SOLID_LAYERS)" \
	  -rd solid_keep_out=$(FILL_SOLID_KEEP_OUT) -rd square_keep_out="$(FILL_SQUARE_KEEP_OUT)" -rd threads=$(THREADS) \
	  -rd feeds=$(words $(SUPPLY_FEEDS_NORTH)) -rd corridor_width=$(TOPMETAL2_CORRIDOR_WIDTH) -rd output_gds=$@ \
	  > $(@D)/fill.log 2>&1 || { tail -20 $(@D)/fill.log; exit 1; }
	@grep -h '^fill' $(@D)/fill.log

.PHONY: ir_drop

# static drop at a multiple of the workload's power, fed at the supply pins alone
IR_DROP_DEF ?= $(ECO_DEF)
IR_DROP_DIR ?= $(BUILD)/ir_drop
# layers left at the estimate settings' resistance, to compare with the kit's (none by default)
IR_DROP_ESTIMATE_LAYERS ?=
IR_DROP_REPORT = $(IR_DROP_DIR)/ir_drop.rpt

$(IR_DROP_DIR)/inputs.sha: $(IR_DROP_DEF) FORCE
	$(call stamp,$(IR_DROP_DEF) $(FUNC_SDC) $(SETTINGS_FILES) flow/ir_drop.tcl,$(if $(IR_DROP_ESTIMATE_LAYERS),estimate layers $(IR_DROP_ESTIMATE_LAYERS)))

$(IR_DROP_REPORT): $(IR_DROP_DIR)/inputs.sha
	INPUT_DEF=$(IR_DROP_DEF) REPORT=$@ REPORT_DIR=$(@D) IR_DROP_ESTIMATE_LAYERS="$(IR_DROP_ESTIMATE_LAYERS)" \
	  $(run_layout) -log $(@D)/ir_drop.log flow/ir_drop.tcl > /dev/null || { tail -20 $(@D)/ir_drop.log; exit 1; }

ir_drop: $(IR_DROP_REPORT)
	python3 scripts/ir_drop.py --report $(IR_DROP_REPORT) --power-mw $(WORKLOAD_POWER_MW) \
	  --scale $(IR_DROP_POWER_SCALE) --limit-pct $(IR_DROP_LIMIT) --supply $(SUPPLY_VOLTAGE)

# Sign-off of the frozen design, of the metal-only change on it and of the compact derivative. The project's
# own checks run first in each, since sign-off's faults check plants its mistakes in their reports and
# netlists, and the static drop is then taken at the workload's power from that sign-off's report. Two whole
# sign-offs side by side take most of the machine's memory, so run it with make -j2.
SIGNOFF_CHECKS = check-floorplan check-scan check-clock check-spares check-decap scan-sim xprop-sim bist-sim margins \
  check-fill-timing $(VARIANT_CHECKS)

.PHONY: signoff signoff-frozen signoff-eco signoff-compact signoff-fast signoff-layout
signoff: signoff-frozen signoff-eco signoff-compact signoff-fast

signoff-frozen: signoff-layout

signoff-compact: $(PATCHED_STAMP)
	$(MAKE) --no-print-directory VARIANT=compact signoff-layout

signoff-fast: $(FAST_STAMP)
	$(MAKE) --no-print-directory VARIANT=fast signoff-layout

signoff-layout: $(NETLIST) $(FINAL_GDS) $(IR_DROP_REPORT) $(VARIANT_VIEWS)
	@status=0; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check NETLIST_STAGE=eco || status=1; \
	done; \
	$(run_signoff) || status=1; \
	power=$$(python3 scripts/report_figure.py $(SIGNOFF_REPORT) power_mw) || status=1; \
	$(MAKE) --no-print-directory ir_drop WORKLOAD_POWER_MW=$${power:-missing} || status=1; \
	exit $$status

# the changed layout's checks: chains, spares, decap, front-end layers, clock, timing of the loops and with the
# fill, the proof of its netlist, and the netlist simulations
ECO_CHECKS = eco-check-scan eco-spares check-xor eco-timing eco-fill-timing eco-equivalence eco-scan-sim
ECO_CLOCK_SETTINGS = CLOCK_DEF=$(METAL_ECO_DEF) CLOCK_REPORTS=$(PATCHED_BUILD)/clock \
  CLOCK_SPEF_slow=$(METAL_ECO_TIMING)/metal_eco_slow.spef CLOCK_SPEF_fast=$(METAL_ECO_TIMING)/metal_eco_fast.spef \
  CLOCK_SPEF_typ=$(METAL_ECO_SPEF)
ECO_SIM_SETTINGS = NETLIST_STAGE=final SIM_NETLIST=$(METAL_ECO_NETLIST) SIM_RUN_DIR=$(PATCHED_BUILD)/sim
ECO_IR_SETTINGS = IR_DROP_DEF=$(METAL_ECO_DEF) IR_DROP_DIR=$(PATCHED_BUILD)/ir_drop

# The change's rules read the frozen database without making it, so a clean build makes that first.
$(METAL_ECO_DIR)/inputs.sha: | $(ECO_DEF) $(ECO_NETLIST) $(GLOBAL_ROUTE_DEF)
$(METAL_ECO_TIMING)/frozen_inputs.sha: | $(ECO_DEF)
check-xor: | $(FINAL_GDS)

signoff-eco: $(METAL_ECO_GDS) views
	@status=0; \
	for check in $(ECO_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || status=1; \
	done; \
	$(MAKE) --no-print-directory check-clock $(ECO_CLOCK_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory check-decap DECAP_DEF=$(METAL_ECO_DEF) || status=1; \
	$(MAKE) --no-print-directory xprop-sim bist-sim $(ECO_SIM_SETTINGS) || status=1; \
	$(MAKE) --no-print-directory $(PATCHED_BUILD)/ir_drop/ir_drop.rpt $(ECO_IR_SETTINGS) || status=1; \
	$(run_signoff_eco) || status=1; \
	power=$$(python3 scripts/report_figure.py $(SIGNOFF_ECO_REPORT) power_mw) || status=1; \
	$(MAKE) --no-print-directory ir_drop $(ECO_IR_SETTINGS) WORKLOAD_POWER_MW=$${power:-missing} || status=1; \
	exit $$status

# hand-off views of the last database; a later stage points these three at its own
VIEWS_DEF ?= $(ECO_DEF)
VIEWS_NETLIST ?= $(ECO_NETLIST)
VIEWS_GDS ?= $(FINAL_GDS)
VIEWS_DIR = $(BUILD)/views
VIEWS_WORK = $(VIEWS_DIR)/work
VIEWS_LEF = $(VIEWS_DIR)/$(DESIGN_NAME).lef
VIEWS_RC_CORNERS = slow typ fast
VIEWS_SPEFS = $(foreach corner,$(VIEWS_RC_CORNERS),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).spef)
VIEWS_LIBS = $(foreach corner,$(SLOW_CORNER) $(TYP_CORNER) $(FAST_CORNER),$(VIEWS_DIR)/$(DESIGN_NAME)_$(corner).lib)
VIEWS_SDCS = $(addprefix $(VIEWS_DIR)/,$(notdir $(MODE_SDCS)))
MODEL_SDC = $(VIEWS_WORK)/$(DESIGN_NAME)_func_model.sdc
# the typical corner keeps the rules' nominal capacitance
TYP_CAP_SCALE = 1.0

.PHONY: views update-views
views: $(VIEWS_DIR)/$(DESIGN_NAME).gds $(VIEWS_DIR)/$(DESIGN_NAME).v $(VIEWS_LEF) $(VIEWS_SPEFS) $(VIEWS_SDCS) $(VIEWS_LIBS)

$(VIEWS_DIR)/inputs.sha: $(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_GDS) FORCE
	$(call stamp,$(VIEWS_DEF) $(VIEWS_NETLIST) $(VIEWS_GDS) $(MODE_SDCS) $(LAYOUT_SCRIPTS) $(CORNER_SCRIPTS) \
	  flow/extract.tcl flow/sram_hold.tcl flow/views_abstract.tcl flow/views_timing.tcl scripts/check_abstract.py)

# filled GDS, netlist and the constraints of each mode, as sign-off reads them
$(VIEWS_DIR)/$(DESIGN_NAME).gds: $(VIEWS_DIR)/inputs.sha
	cp $(VIEWS_GDS) $@

$(VIEWS_DIR)/$(DESIGN_NAME).v: $(VIEWS_DIR)/inputs.sha
	cp $(VIEWS_NETLIST) $@

$(VIEWS_SDCS): $(VIEWS_DIR)/%: constraints/% $(VIEWS_DIR)/inputs.sha
	cp $< $@

# abstract with TopMetal2 open over the corridors of the feed points, held to the filled GDS
$(VIEWS_LEF): $(VIEWS_DIR)/inputs.sha $(VIEWS_DIR)/$(DESIGN_NAME).gds
	@mkdir -p $(VIEWS_WORK)
	INPUT_DEF=$(VIEWS_DEF) OUTPUT_LEF=$@ \
	  $(run_layout) -log $(VIEWS_WORK)/abstract.log flow/views_abstract.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/abstract.log; exit 1; }
	@grep -h '^abstract' $(VIEWS_WORK)/abstract.log
	python3 scripts/check_abstract.py --lef $@ --gds $(VIEWS_DIR)/$(DESIGN_NAME).gds --design $(DESIGN_NAME)

# parasitics as the ECO stage extracts them, with the typical corner beside the two that sign-off scales
$(VIEWS_SPEFS) &: $(VIEWS_DIR)/inputs.sha
	@mkdir -p $(VIEWS_WORK)
	INPUT_DEF=$(VIEWS_DEF) SPEF=$(VIEWS_WORK)/$(DESIGN_NAME).spef REPORT=$(VIEWS_WORK)/extract.rpt STEP=views \
	  CORNERS="$(VIEWS_RC_CORNERS)" TYP_CAP_SCALE=$(TYP_CAP_SCALE) \
	  $(run_layout) -log $(VIEWS_WORK)/extract.log flow/extract.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/extract.log; exit 1; }
	$(foreach corner,$(VIEWS_RC_CORNERS),mv $(VIEWS_WORK)/$(DESIGN_NAME)_$(corner).spef $(VIEWS_DIR)/;)

# The timing models count the clock port's driving cell into every arc, so they take a copy of the
# functional constraints without it.
$(MODEL_SDC): $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -q '^set_driving_cell .*\[get_ports clk\]$$' $<
	grep -v '^set_driving_cell .*\[get_ports clk\]$$' $< > $@

# one timing model a corner, each from a session with that corner's libraries alone
$(VIEWS_LIBS): $(VIEWS_DIR)/$(DESIGN_NAME)_%.lib: $(MODEL_SDC) $(VIEWS_SPEFS)
	CORNERS=$(firstword $(subst _, ,$*)) INPUT_DEF=$(VIEWS_DEF) SDC=$(MODEL_SDC) \
	  SPEF=$(VIEWS_DIR)/$(DESIGN_NAME)_$(firstword $(subst _, ,$*)).spef OUTPUT_LIB=$@ LIBRARY_NAME=$(DESIGN_NAME)_$* \
	  $(run_layout) -log $(VIEWS_WORK)/model_$*.log flow/views_timing.tcl > /dev/null || { tail -20 $(VIEWS_WORK)/model_$*.log; exit 1; }
	@grep -h '^model' $(VIEWS_WORK)/model_$*.log

# the committed copies, which sign-off holds to these
COMMITTED_VIEWS ?= views

update-views: $(VIEWS_LEF) $(VIEWS_LIBS)
	@mkdir -p $(COMMITTED_VIEWS)
	cp $^ $(COMMITTED_VIEWS)/

# Power of a layout at the typical corner, by group, unit and cell, from the activity of its sign-off's power
# run, held to that sign-off's figure. The changed layout's breakdown stands beside the changed layout, a
# derivative's in its own build folder. The layout, its parasitics and sign-off's outputs are read, never made
# from here.
ifeq ($(VARIANT),)
POWER_DEF ?= $(METAL_ECO_DEF)
POWER_SPEF ?= $(METAL_ECO_SPEF)
POWER_SIGNOFF_DIR ?= $(patsubst %/,%,$(dir $(SIGNOFF_ECO_REPORT)))
POWER_DIR ?= $(PATCHED_BUILD)/power
POWER_TARGET = power-breakdown
else
POWER_DEF ?= $(ECO_DEF)
POWER_SPEF ?= $(BUILD)/eco/eco.spef
POWER_SIGNOFF_DIR ?= $(patsubst %/,%,$(dir $(SIGNOFF_REPORT)))
POWER_DIR ?= $(BUILD)/power
POWER_TARGET = VARIANT=$(VARIANT) power-breakdown
endif
POWER_ACTIVITY = $(POWER_SIGNOFF_DIR)/activity/activity.tcl
POWER_SIGNOFF_REPORT = $(POWER_SIGNOFF_DIR)/report.json
# Sign-off extracts its own parasitics and reads macro views of its own. On the released layouts these moved
# the total by 0.2 to 0.3%.
POWER_TOLERANCE = 1.0

.PHONY: power-breakdown
power-breakdown:
	@for file in $(POWER_DEF) $(POWER_SPEF) $(POWER_ACTIVITY) $(POWER_SIGNOFF_REPORT); do \
	  test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	INPUT_DEF=$(POWER_DEF) SDC=$(FUNC_SDC) SPEF=$(POWER_SPEF) ACTIVITY=$(POWER_ACTIVITY) REPORT_DIR=$(POWER_DIR) \
	  $(run_power) -log $(POWER_DIR)/power.log flow/power_breakdown.tcl > /dev/null || { tail -20 $(POWER_DIR)/power.log; exit 1; }
	python3 scripts/power_breakdown.py --instances $(POWER_DIR)/instances.tsv --fanout $(POWER_DIR)/fanout.tsv \
	  --groups $(POWER_DIR)/groups.txt --log $(POWER_DIR)/power.log --liberty $(firstword $(TYP_LIB_FILES)) \
	  --signoff-report $(POWER_SIGNOFF_REPORT) --activity $(POWER_ACTIVITY) --layout $(POWER_DEF) --parasitics $(POWER_SPEF) \
	  --corner $(TYP_CORNER) --tolerance-pct $(POWER_TOLERANCE) --target "$(POWER_TARGET)" --output $(POWER_DIR)/breakdown.txt

# How often each register with an enable loads on the workload, and what a clock gate in front of its group
# would save, from a layout and the activity and instance power of its sign-off. An earlier release is measured
# by pointing ENABLE_LAYOUT and ENABLE_SIGNOFF_DIR at its build; the report stays in this build folder.
ENABLE_LAYOUT ?= $(POWER_DEF)
ENABLE_SIGNOFF_DIR ?= $(POWER_SIGNOFF_DIR)
ENABLE_REPORT ?= $(BUILD)/power/enable_activity.txt

.PHONY: enable-activity
enable-activity:
	@for file in $(ENABLE_LAYOUT) $(ENABLE_SIGNOFF_DIR)/activity/activity.tcl $(ENABLE_SIGNOFF_DIR)/power/instances.tsv; do \
	  test -f $$file || { echo "FAIL: $$file is missing"; exit 1; }; \
	done
	@mkdir -p $(dir $(ENABLE_REPORT))
	python3 scripts/enable_activity.py --layout $(ENABLE_LAYOUT) --activity $(ENABLE_SIGNOFF_DIR)/activity/activity.tcl \
	  --instances $(ENABLE_SIGNOFF_DIR)/power/instances.tsv --liberty $(firstword $(TYP_LIB_FILES)) --output $(ENABLE_REPORT)

# What the metal fill of a layout's GDS does to its timing. The fill is added to copies of the routed
# database twice: each piece as a signal net of its own, whose couplings are reduced to the grounded share that
# floating metal passes on with its other neighbours quiet, and all of it as one grounded net, which bounds the
# effect from above. Each mode and corner is timed in a session of its own. The frozen block and a derivative
# are timed as built, the changed block with its own settings.
FILL_TIMING_DIR ?= $(BUILD)/fill_timing
FILL_LAYOUT_DEF ?= $(ECO_DEF)
FILL_LAYOUT_GDS ?= $(FINAL_GDS)
ECO_FILL_SETTINGS = FILL_TIMING_DIR=$(PATCHED_BUILD)/fill_timing FILL_LAYOUT_DEF=$(METAL_ECO_DEF) FILL_LAYOUT_GDS=$(METAL_ECO_GDS)
FILL_TIMING_CORNERS = slow fast
FILL_TIMING_MODES = func capture shift
FILL_PATH_COUNT = 1000
FILL_CHANGED_PATHS = 5
FILL_TIMING_SCRIPTS = scripts/fill_shapes.py flow/fill_def.tcl scripts/fill_nets.py flow/fill_extract.tcl \
  scripts/floating_fill.py flow/extract.tcl flow/fill_timing.tcl

.PHONY: fill-timing check-fill-timing eco-fill-timing
fill-timing: $(FILL_TIMING_DIR)/fill_timing.txt
	@cat $<

# setup at the slow corner and hold at both, in every mode with the fill floating, held to zero slack
check-fill-timing: $(FILL_TIMING_DIR)/fill_timing.txt scripts/check_fill_timing.py
	python3 scripts/check_fill_timing.py $< --modes $(FILL_TIMING_MODES)

eco-fill-timing:
	$(MAKE) --no-print-directory check-fill-timing $(ECO_FILL_SETTINGS)

$(FILL_TIMING_DIR)/inputs.sha: $(FILL_LAYOUT_DEF) $(FILL_LAYOUT_GDS) FORCE
	$(call stamp,$(FILL_LAYOUT_DEF) $(FILL_LAYOUT_GDS) $(MODE_SDCS) $(FLOW_SDC) $(LAYOUT_SCRIPTS) $(CORNER_SCRIPTS) \
	  flow/sram_hold.tcl $(FILL_TIMING_SCRIPTS))

$(FILL_TIMING_DIR)/fill_timing.txt: $(FILL_TIMING_DIR)/inputs.sha
	$(run_stream) scripts/fill_shapes.py -rd layer_map=$(PLATFORM_DIR)/sg13g2.map -rd input_gds=$(FILL_LAYOUT_GDS) \
	  -rd design=$(DESIGN_NAME) -rd fill_prefix=$(FILL_PREFIX) -rd output=$(@D)/fill_shapes.txt \
	  > $(@D)/fill_shapes.log 2>&1 || { tail -20 $(@D)/fill_shapes.log; exit 1; }
	@grep -h '^fill shapes:' $(@D)/fill_shapes.log
	INPUT_DEF=$(FILL_LAYOUT_DEF) FILL_SHAPES=$(@D)/fill_shapes.txt FILL_NET=FILL OUTPUT_DEF=$(@D)/grounded.def \
	  $(run_layout) -log $(@D)/fill_def.log flow/fill_def.tcl > /dev/null || { tail -20 $(@D)/fill_def.log; exit 1; }
	@grep -h '^fill net FILL' $(@D)/fill_def.log
	python3 scripts/fill_nets.py --def $(FILL_LAYOUT_DEF) --shapes $(@D)/fill_shapes.txt --output $(@D)/floating.def
	for fill in unfilled grounded; do \
	  def=$(FILL_LAYOUT_DEF); if [ $$fill = grounded ]; then def=$(@D)/grounded.def; fi; \
	  INPUT_DEF=$$def SPEF=$(@D)/$$fill.spef REPORT=$(@D)/extract_$$fill.rpt STEP=$$fill CORNERS="$(FILL_TIMING_CORNERS)" \
	    $(run_layout) -log $(@D)/extract_$$fill.log flow/extract.tcl > /dev/null || { tail -20 $(@D)/extract_$$fill.log; exit 1; }; \
	done
	INPUT_DEF=$(@D)/floating.def SPEF=$(@D)/floating.spef \
	  $(run_layout) -log $(@D)/extract_floating.log flow/fill_extract.tcl > /dev/null || { tail -20 $(@D)/extract_floating.log; exit 1; }
	python3 scripts/floating_fill.py --spef $(@D)/floating.spef \
	  $(foreach corner,$(FILL_TIMING_CORNERS),--corner $(corner)=$(@D)/floating_$(corner).spef) \
	  > $(@D)/floating_fill.log 2>&1 || { tail -20 $(@D)/floating_fill.log; exit 1; }
	@cat $(@D)/floating_fill.log
	for mode in $(FILL_TIMING_MODES); do for corner in $(FILL_TIMING_CORNERS); do \
	  report=$(@D)/timing_$${mode}_$$corner; rm -f $$report.txt; \
	  CORNERS=$$corner MODE=$$mode INPUT_DEF=$(FILL_LAYOUT_DEF) SDC=$(MODE_SDC) \
	    UNFILLED_SPEF=$(@D)/unfilled_$$corner.spef FLOATING_SPEF=$(@D)/floating_$$corner.spef GROUNDED_SPEF=$(@D)/grounded_$$corner.spef \
	    FILL_PATH_COUNT=$(FILL_PATH_COUNT) FILL_CHANGED_PATHS=$(FILL_CHANGED_PATHS) REPORT=$$report.txt \
	    $(run_layout) -log $$report.log flow/fill_timing.tcl > /dev/null || { tail -20 $$report.log; exit 1; }; \
	  grep -q "corner $$corner floating fill: setup" $$report.txt \
	    || { echo "FAIL: no timing with floating fill at corner $$corner in $$report.txt"; exit 1; }; \
	done; done
	{ echo "generated by make fill-timing with scripts/fill_shapes.py, flow/fill_def.tcl, scripts/fill_nets.py, flow/extract.tcl, flow/fill_extract.tcl, scripts/floating_fill.py and flow/fill_timing.tcl"; \
	  echo "layout $(FILL_LAYOUT_DEF), with the fill of $(FILL_LAYOUT_GDS) floating, each piece reduced to grounded capacitance on its signal neighbours with the other neighbours quiet, and grounded as one net, which bounds the effect from above"; \
	  echo "timed with $$(echo $(MODE_SDCS) | tr " " ",") for the modes $(FILL_TIMING_MODES) and propagated clocks, the extracted capacitance scaled by $(SLOW_CAP_SCALE) at the slow corner and $(FAST_CAP_SCALE) at the fast one"; \
	  grep -h '^fill shapes' $(@D)/fill_shapes.log; \
	  cat $(@D)/floating_fill.log; \
	  for mode in $(FILL_TIMING_MODES); do for corner in $(FILL_TIMING_CORNERS); do \
	    tail -n +2 $(@D)/timing_$${mode}_$$corner.txt; \
	  done; done; } > $@.new
	mv $@.new $@

# One setup path at the slow corner, stage by stage, without and with the metal fill: each cell's place, the
# arrival, slew, fanout and load at each pin, and what each stage loses to the fill.
TRACE_FROM ?= u_axis.event_ready$$_DFF_PP0_/CLK
TRACE_TO ?= u_axis.record[285]$$_DFFE_PP0P_/D
TRACE_DIR ?= $(FILL_TIMING_DIR)

.PHONY: path-trace
path-trace: $(FILL_TIMING_DIR)/fill_timing.txt flow/path_trace.tcl scripts/path_trace.py
	CORNERS=slow INPUT_DEF=$(FILL_LAYOUT_DEF) SDC=$(FUNC_SDC) FROM='$(TRACE_FROM)' TO='$(TRACE_TO)' \
	  SPEFS="$(FILL_TIMING_DIR)/unfilled_slow.spef $(FILL_TIMING_DIR)/floating_slow.spef" REPORT=$(TRACE_DIR)/path_trace.raw \
	  $(run_layout) -log $(TRACE_DIR)/path_trace.log flow/path_trace.tcl > /dev/null || { tail -20 $(TRACE_DIR)/path_trace.log; exit 1; }
	python3 scripts/path_trace.py $(TRACE_DIR)/path_trace.raw > $(TRACE_DIR)/path_trace.txt
	@cat $(TRACE_DIR)/path_trace.txt

# the same classes on the repaired routed layout with its fill floating, at the slow corner
.PHONY: fill-classes
fill-classes: $(FILL_TIMING_DIR)/fill_timing.txt flow/report_classes.tcl
	CORNERS=slow INPUT_DEF=$(FILL_LAYOUT_DEF) SDC=$(FUNC_SDC) SPEF=$(FILL_TIMING_DIR)/floating_slow.spef CLASS_PATHS=$(CLASS_PATHS) \
	  REPORT=$(FILL_TIMING_DIR)/classes.txt \
	  $(run_layout) -log $(FILL_TIMING_DIR)/classes.log flow/report_classes.tcl > /dev/null || { tail -20 $(FILL_TIMING_DIR)/classes.log; exit 1; }
	@cat $(FILL_TIMING_DIR)/classes.txt
