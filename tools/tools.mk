SYNTHESIS = gatesyn
LAYOUT = laypnr
VIEWER = openroad
SIGNOFF = signoff

run_synthesis = $(SYNTHESIS) tools/synth.tcl
run_layout = $(LAYOUT) -no_init -no_splash -threads $(THREADS) -exit
run_viewer = QT_QPA_PLATFORM=offscreen $(VIEWER) -no_init -no_splash -threads $(THREADS) -exit
run_early = $(SIGNOFF) run signoff/$(DESIGN_NAME).toml --early
