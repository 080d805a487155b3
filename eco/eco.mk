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
	$(call stamp,$(PATCHED_INPUTS) $(PATCHES) eco/eco.mk)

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
