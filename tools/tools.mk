# Commands of the synthesis, layout, simulation and equivalence tools.
# The Makefile calls these and names no tool itself.

TOOL_THREADS ?= 4
export TOOL_THREADS

# the OpenROAD flow's platforms, for the ASAP7 Liberty and cell models
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# synthesis: $(call synthesize,TOP,OUT,SDC,SOURCES,BLACKBOXES,VTS)
# VTS lists the Vt flavours, the first giving flops and clock gates.
# A constraint that synthesis could not apply (SDC-*) fails the step.
synthesize = SYNTH_THREADS=$(TOOL_THREADS) SYNTH_VTS="$(6)" gatesyn tools/synth.tcl $(1) $(2) $(3) $(4) $(5) > $(2)/synth.log 2>&1 \
	|| { tail -20 $(2)/synth.log; exit 1; }; \
	if grep -E '\[SDC-[0-9]+\]' $(2)/synth.log; then exit 1; fi; \
	grep -E '\[FLOW-04[0-2]\]' $(2)/synth.log

# cell counts from the synthesis report: $(call count_cells,TOP,SYNTH_DIR,OUT)
count_cells = bash tools/count_cells.sh $(1) $(2) $(3)

# simulator, every run of the bench: $(call run_bench,TOP,DIR,PERIOD_NS)
# DIR holds files.f and runs.txt (one line of plusargs a run).
run_bench = bash tools/bench.sh $(1) $(2) $(3)

# equivalence of a netlist with the RTL, guided by the synthesis stages:
# $(call prove,TOP,SYNTH_DIR,SOURCES,OUT[,NETLIST])
prove = bash tools/equiv.sh $(1) $(2) $(3) $(4) $(5)

# layout stage, a script of flow/ run by the layout tool from the repository
# root: $(call run_stage,LEVEL,SCRIPT,RESULTS,NETLIST,SDC,LOG[,MORE_SETTINGS])
LAYOUT_EXE = laypnr
run_stage = FLOW_LEVEL=$(1) FLOW_VARIANT=$(VARIANT) FLOW_RESULTS=$(3) FLOW_NETLIST=$(4) FLOW_SDC=$(5) FLOW_THREADS=$(TOOL_THREADS) FLOW_HOOKS=tools/layout_hooks.tcl $(7) \
	$(LAYOUT_EXE) -no_splash -threads $(TOOL_THREADS) -exit $(2) > $(6) 2>&1 \
	|| { tail -30 $(6); exit 1; }; \
	if grep -E '^\[?ERROR' $(6); then exit 1; fi

# versions, for the build record
tool_versions = { gatesyn --version; laypnr -version; poppy --version; eqcheck --version; } 2>&1

# simulator, one run of a probe module around the bench, unpacked arrays
# included in any dump it writes: $(call run_probe,TOP,FILES,PLUSARGS,LOG)
# The log ends with the simulator's exit status, which the checks read.
run_probe = status=0; poppy sim --threads 1 -f $(2) -v $(FLOW_HOME)/platforms/asap7/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v \
	--top $(1) +vcd_arrays $(3) --seed 1 > $(4) 2>&1 || status=$$?; echo "exit status $$status" >> $(4)

# the project's own harnesses in the simulator, four states from X:
# $(call gate_sim,DIR,TOP,WORD); DIR holds files.f, cells.f and delays.sdf
gate_sim = bash tools/gate_sim.sh $(1) $(2) $(3)

# simulator, a probe around the bench on routed netlists, four states from X:
# $(call gate_probe,DIR,TOP,SCOPE,PLUSARGS,LOG). DIR holds files.f, cells.f
# (the kit's cell models, read as a library) and delays.sdf, which is
# annotated on SCOPE with timing checks off. The log ends with the exit
# status, as run_probe's does.
gate_probe = status=0; poppy sim --threads $(TOOL_THREADS) -f $(1)/files.f $$(sed 's/^/-v /' $(1)/cells.f) \
	-notimingchecks -sdf typ:$(3)=$(1)/delays.sdf --top $(2) $(4) --seed 1 > $(5) 2>&1 || status=$$?; \
	echo "exit status $$status" >> $(5)
