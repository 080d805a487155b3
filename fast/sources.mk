# 150 MHz speed grade: the frozen sources are copied, the saturation-flag change (eco/) applied to the copy
# and then the speed grade's own patches (fast/), each set in name order, with no fuzz
FAST_BUILD = build/$(DESIGN_NAME)_fast
FAST_SOURCE = $(FAST_BUILD)/src
FAST_STAMP = $(FAST_BUILD)/src.done
FAST_PATCHES = $(sort $(wildcard fast/*.patch))

.PHONY: fast-rtl
fast-rtl: $(FAST_STAMP)

$(FAST_BUILD)/src_inputs.sha: FORCE
	$(call stamp,$(PATCHED_INPUTS) $(PATCHES) $(FAST_PATCHES))

$(FAST_STAMP): $(FAST_BUILD)/src_inputs.sha
	rm -rf $@ $(FAST_SOURCE)
	mkdir -p $(FAST_SOURCE)
	@cp --parents $(PATCHED_INPUTS) $(FAST_SOURCE)
	@for file in $(PATCHES) $(FAST_PATCHES); do \
	  echo "applying $$file"; \
	  patch -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(FAST_SOURCE) -i $(CURDIR)/$$file \
	    || { echo "FAIL: $$file does not apply"; exit 1; }; \
	done
	@python3 -c "$$RELOCATE_DESIGN" $(FAST_SOURCE)
	@touch $@
