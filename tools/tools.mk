SYNTHESIS = gatesyn
LAYOUT = laypnr
VIEWER = openroad
SIGNOFF = signoff

run_synthesis = $(SYNTHESIS) tools/synth.tcl
run_layout = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit
# The router adds tracks on the upper layers of an overfull die unless told not to. Kept out, overflow at
# global routing is overflow for detailed routing too.
export GLOBAL_ROUTE_OPTIONS = -keep_to_tracks
# The power of a layout by group and unit runs in OpenROAD: on the derivative the layout program gave the scan
# flip-flops 10.8 mW less internal power than sign-off (56.6 against 67.1 mW in all), where OpenROAD gives
# 67.3 mW from the same inputs.
run_power = $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit
# heat maps are drawn only with the window system up, here off screen
run_heat_map = QT_QPA_PLATFORM=offscreen $(VIEWER) -gui -no_init -no_splash -threads $(THREADS) -exit
SIGNOFF_CONFIG ?= signoff/$(DESIGN_NAME).toml
SIGNOFF_NAME ?= $(DESIGN_NAME)
run_early = $(SIGNOFF) run $(SIGNOFF_CONFIG) --early

# equivalence of a layout's netlist with the RTL, in functional mode
EQUIVALENCE = eqcheck
EQUIVALENCE_THREADS = 8
EQUIVALENCE_BUDGET = 300
EQUIVALENCE_CONSTANTS = scan_en=0 test_mode=0
EQUIVALENCE_SCAN_OUTPUTS = scan_out
EQUIVALENCE_SCAN_DATA = scan_in[0]
EQUIVALENCE_OPTIONS =
# synthesis folder that guides the check: its inner stages, or with inferred clock gates the hints
EQUIVALENCE_HINTS = $(if $(SYNTH_CLOCK_GATE),hints,stages)

# The checker refuses a path through a symbolic link and inputs in its working folder,
# so it runs in the real folder $(2) with everything it reads in $(2)/inputs.
# $(1) is the DEF, $(2) the folder, $(3) the RTL (the design's by default) and $(4) the synthesis folder
# whose stages or hints guide the check (that of the design's RTL by default).
define run_equivalence
rm -rf $(2)
mkdir -p $(2)/inputs
INPUT_DEF=$(1) OUTPUT_NETLIST=$(2)/$(DESIGN_NAME).v \
  $(run_layout) -log $(2)/netlist.log flow/write_netlist.tcl > /dev/null || { tail -20 $(2)/netlist.log; exit 1; }
$(SYNTHESIS) ref --top $(DESIGN_NAME) $(addprefix --lib ,$(SLOW_LIB_FILES)) \
  $(addprefix --remove-port ,$(EQUIVALENCE_SCAN_OUTPUTS)) --findings $(2)/reference.findings \
  -o $(2)/inputs/reference.v $(or $(3),$(RTL_FILES)) > $(2)/reference.log 2>&1 || { tail -20 $(2)/reference.log; exit 1; }
cp -r $(or $(4),$(dir $(NETLIST)))$(EQUIVALENCE_HINTS) $(2)/inputs/stages
python3 tools/equivalence_job.py --design design.json --netlist $(2)/$(DESIGN_NAME).v --folder $(2) \
  --constants "$(EQUIVALENCE_CONSTANTS)" --scan-outputs "$(EQUIVALENCE_SCAN_OUTPUTS)" --scan-data "$(EQUIVALENCE_SCAN_DATA)" \
  --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) --liberty $(SLOW_LIB_FILES) $(EQUIVALENCE_OPTIONS)
cd $$(realpath $(2)) && { $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; \
  status=$$?; grep -h 'Verdict' eqcheck.log || tail -20 eqcheck.log; exit $$status; }
endef

# layout streaming, fill and the kit's rule decks
STREAMER = klayout
run_stream = $(STREAMER) -b -r

# the whole sign-off of the final layout
run_signoff = $(SIGNOFF) run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS)
SIGNOFF_REPORT = build/signoff/$(SIGNOFF_NAME)/report.json
run_signoff_eco = $(SIGNOFF) run signoff/$(DESIGN_NAME)_eco.toml $(SIGNOFF_FLAGS)
SIGNOFF_ECO_REPORT = build/signoff/$(DESIGN_NAME)-eco/report.json
