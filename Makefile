# Pronghorn-VUE build
#
# Every result lies under build/. A step is redone when the content of its
# inputs changes: each step depends on a stamp that holds a hash of its
# inputs and is rewritten only when that hash differs, so the dates of a
# fresh checkout do not matter.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

LEVELS := vue_tile vue_hub vue_top
PARTITIONS := vue_tile vue_hub
BUILD := build
STAMPS := $(BUILD)/stamps

.PHONY: all synth sim equiv layout signoff-design signoff-mutants signoff-early \
	floorplan-check place-tile ci signoff clean-stamps FORCE

all: synth sim equiv layout

# design descriptions
design_file = $(if $(filter vue_top,$(1)),design.json,designs/$(1).json)
json_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(eval("d" + sys.argv[2]) or []))' $(1) '$(2)' 2>/dev/null)
sources = $(call json_list,$(call design_file,$(1)),["files"])
blackboxes = $(if $(filter vue_top,$(1)),$(PARTITIONS))
macro_models := model/sram/fakeram_256x64.sv model/sram/fakeram_256x128.sv

# Writes the hash of the files in $(1) and of the words in $(2) to the stamp,
# touching it only when the hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

# synthesis
SYNTH_INPUTS = $(call sources,$(1)) $(call design_file,$(1)) constraints/$(1).func.sdc \
	tools/synth.tcl tools/count_cells.sh tools/tools.mk Makefile

synth: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/netlist.v)
synth-%: $(BUILD)/synth/%/netlist.v ;

$(STAMPS)/synth-%.sha: FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*),$(call blackboxes,$*))

$(BUILD)/synth/%/netlist.v: $(STAMPS)/synth-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(call sources,$*) > $(@D)/sources.txt
	$(call synthesize,$*,$(@D),constraints/$*.func.sdc,$(@D)/sources.txt,$(call blackboxes,$*))
	$(call count_cells,$*,$(@D),$(@D)/counts.tsv)
	cat $(@D)/counts.tsv

# bench in the simulator, on the RTL, one run for each entry of the bench's plusargs
BENCH_FILES = $(call json_list,design.json,["bench"]["files"])
BENCH_TOP = $(call json_list,design.json,["bench"]["top"].split())
BENCH_PERIOD = $(call json_list,design.json,["clocks"][0]["period_ns"].__str__().split())
SIM_DIR := $(BUILD)/sim

sim: $(SIM_DIR)/pass

$(STAMPS)/sim.sha: FORCE
	$(call stamp,design.json $(macro_models) $(call sources,vue_top) $(BENCH_FILES) tools/tools.mk tools/bench.sh Makefile)

$(SIM_DIR)/pass: $(STAMPS)/sim.sha
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(macro_models) $(call sources,vue_top) $(BENCH_FILES) > $(SIM_DIR)/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("design.json"))["bench"]["plusargs"]]' \
		> $(SIM_DIR)/runs.txt
	test -s $(SIM_DIR)/runs.txt
	$(call run_bench,$(BENCH_TOP),$(SIM_DIR),$(BENCH_PERIOD))
	touch $@

# equivalence of the tile's synthesized netlist with its RTL
equiv: $(BUILD)/equiv/vue_tile/pass

$(STAMPS)/equiv-%.sha: $(BUILD)/synth/%/netlist.v FORCE
	$(call stamp,$< $(call sources,$*) tools/equiv.sh tools/tools.mk Makefile)

$(BUILD)/equiv/%/pass: $(STAMPS)/equiv-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call prove,$*,$(BUILD)/synth/$*,$(BUILD)/synth/$*/sources.txt,$(@D))
	touch $@

# layout
# The floorplan, grid, placement, scan and clock scripts plug in here. Until
# they exist these targets fail rather than pass.
layout place-tile floorplan-check:
	@echo "$@: the layout flow is not in the repository yet" >&2
	@exit 1

# sign-off
# Each level runs on its own; a run empties its out folder.
signoff-design:
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only lock,design,bench --out $(BUILD)/signoff/$$level.design \
			|| exit 1; \
	done

signoff-mutants:
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --only mutants --out $(BUILD)/signoff/$$level.mutants \
			|| exit 1; \
	done

# Until a placed database exists, the early check reads each level's
# synthesized netlist.
early_input = $(BUILD)/synth/$(1)/netlist.v

signoff-early: synth
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --early $(call early_input,$$level) \
			--out $(BUILD)/signoff/$$level.early || exit 1; \
	done

ci: signoff-design signoff-mutants synth equiv signoff-early place-tile floorplan-check

signoff: layout
	for level in $(LEVELS); do \
		signoff run signoff/$$level.toml --out $(BUILD)/signoff/$$level || exit 1; \
	done

clean-stamps:
	rm -rf $(STAMPS)
