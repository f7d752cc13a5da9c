# Commands of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these and names no tool itself.

TOOL_THREADS ?= 4

# synthesis: $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES)
# A constraint that synthesis could not apply (SDC-*) fails the step.
synthesize = SYNTH_THREADS=$(TOOL_THREADS) gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }; \
	if grep -E '\[SDC-[0-9]+\]' $(2)/synth.log; then exit 1; fi; \
	grep -E '\[FLOW-04[0-2]\]' $(2)/synth.log

# cell counts from the synthesis report: $(call count_cells,TOP,SYNTH_DIR,OUT)
count_cells = bash tools/count_cells.sh $(1) $(2) $(3)

# simulator, every run of the bench: $(call run_bench,TOP,DIR,PERIOD_NS)
# DIR holds files.f and runs.txt (one line of plusargs a run).
run_bench = bash tools/bench.sh $(1) $(2) $(3)

# equivalence of a synthesized netlist with the RTL: $(call prove,TOP,SYNTH_DIR,SOURCES,OUT)
prove = bash tools/equiv.sh $(1) $(2) $(3) $(4)

# layout tool, with OpenROAD's command line
LAYOUT_EXE = laypnr
layout = $(LAYOUT_EXE) -no_splash -threads $(TOOL_THREADS) -exit

# versions, for the build record
tool_versions = { gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } 2>&1
