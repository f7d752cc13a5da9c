# Pronghorn-VUE build
#
# Every result lies under build/. A step is redone when the content of its
# inputs changes: each step depends on a stamp that holds a hash of its
# inputs and is rewritten only when that hash differs, so the dates of a
# fresh checkout do not matter.

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SECONDARY:
.SUFFIXES:

include tools/tools.mk

LEVELS := vue_tile vue_hub vue_top
PARTITIONS := vue_tile vue_hub
BUILD := build
STAMPS := $(BUILD)/stamps

.PHONY: race-check ci-released all synth sim equiv layout signoff-design signoff-mutants signoff-early \
	floorplan-check place-tile place-hub place-top route-tile route-hub final clock-top route-top taps-top gds-top pictures views ci signoff clean-stamps FORCE \
	$(foreach step,design mutants coverage early,$(addprefix signoff-$(step)-,$(LEVELS))) \
	$(addprefix signoff-,$(LEVELS))

all: synth sim equiv layout

# design descriptions
# VARIANT names a derivative whose descriptions lie in designs/VARIANT/;
# its build runs in a make of its own with BUILD under build/VARIANT
# (mk/dual.mk). Empty, it is the released design.
VARIANT ?=
TOP_DESIGN := $(if $(VARIANT),designs/$(VARIANT)/vue_top.json,design.json)
design_file = $(if $(filter vue_top,$(1)),$(TOP_DESIGN),designs/$(if $(VARIANT),$(VARIANT)/)$(1).json)
json_list = $(shell python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); \
	print(" ".join(eval("d" + sys.argv[2]) or []))' $(1) '$(2)' 2>/dev/null)
sources = $(call json_list,$(call design_file,$(1)),["files"])
blackboxes = $(if $(filter vue_top,$(1)),$(PARTITIONS))
macro_models := model/sram/fakeram_256x64.sv model/sram/fakeram_256x128.sv

# Writes the hash of the files in $(1) and of the words in $(2) to the stamp,
# touching it only when the hash changes.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new.$$$$ && \
	if cmp -s $@.new.$$$$ $@; then rm -f $@.new.$$$$; else mv -f $@.new.$$$$ $@; fi
endef

# synthesis
# Every level maps to RVT and LVT. The tile adds SLVT, which its divider
# steps need (runs/tile_slvt.rst); SLVT must stay under 28% of a level's cells.
synth_vts = RVT LVT $(if $(filter vue_tile,$(1)),SLVT)

SYNTH_INPUTS = $(call sources,$(1)) $(call design_file,$(1)) constraints/$(1).func.sdc \
	tools/synth.tcl tools/count_cells.sh tools/tools.mk Makefile

synth: $(foreach level,$(LEVELS),$(BUILD)/synth/$(level)/netlist.v)
synth-%: $(BUILD)/synth/%/netlist.v ;

$(STAMPS)/synth-%.sha: FORCE
	$(call stamp,$(call SYNTH_INPUTS,$*),$(call blackboxes,$*) $(call synth_vts,$*))

$(BUILD)/synth/%/netlist.v: $(STAMPS)/synth-%.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(call sources,$*) > $(@D)/sources.txt
	$(call synthesize,$*,$(@D),constraints/$*.func.sdc,$(@D)/sources.txt,$(call blackboxes,$*),$(call synth_vts,$*))
	$(call count_cells,$*,$(@D),$(@D)/counts.tsv)
	cat $(@D)/counts.tsv

# bench in the simulator, on the RTL, one run for each entry of the bench's plusargs
BENCH_FILES = $(call json_list,$(TOP_DESIGN),["bench"]["files"])
BENCH_TOP = $(call json_list,$(TOP_DESIGN),["bench"]["top"].split())
BENCH_PERIOD = $(call json_list,$(TOP_DESIGN),["clocks"][0]["period_ns"].__str__().split())
SIM_DIR := $(BUILD)/sim

sim: $(SIM_DIR)/pass

$(STAMPS)/sim.sha: FORCE
	$(call stamp,$(TOP_DESIGN) $(macro_models) $(call sources,vue_top) $(BENCH_FILES) tools/tools.mk tools/bench.sh Makefile)

$(SIM_DIR)/pass: $(STAMPS)/sim.sha
	rm -rf $(SIM_DIR)
	mkdir -p $(SIM_DIR)
	printf '%s\n' $(macro_models) $(call sources,vue_top) $(BENCH_FILES) > $(SIM_DIR)/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("$(TOP_DESIGN)"))["bench"]["plusargs"]]' \
		> $(SIM_DIR)/runs.txt
	test -s $(SIM_DIR)/runs.txt
	$(call run_bench,$(BENCH_TOP),$(SIM_DIR),$(BENCH_PERIOD))
	touch $@

# scan shift and capture through every chain, on the latest stitched netlist
# of each level; the same test on a copy with one link cut must fail
SCAN_DIR := $(BUILD)/scan
CELL_MODELS := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
scan_netlist = $(lastword $(wildcard $(addprefix $(BUILD)/layout/$(1)/,3_scan.v 4_place.v 5_clock.v final.v)))
scan_models = $(addprefix --model ,$(macro_models))
scan_partitions_vue_top = --partition u_hub:12:$(BUILD)/layout/vue_hub/scan_chains.txt:$(call scan_netlist,vue_hub) \
	$(foreach k,0 1 2 3,--partition u_tile$(k):$(shell echo $$((3 * $(k)))):$(BUILD)/layout/vue_tile/scan_chains.txt:$(call scan_netlist,vue_tile))

.PHONY: sim-scan sim-xreset $(addprefix sim-scan-,$(LEVELS))

sim-scan: $(addprefix sim-scan-,$(LEVELS))

define scan_rule
sim-scan-$(1):
	@test -n "$$(call scan_netlist,$(1))" || { echo "sim-scan-$(1): no stitched netlist under $(BUILD)/layout/$(1)" >&2; exit 1; }
	python3 tests/scan/make_harness.py --top $(1) --netlist $$(call scan_netlist,$(1)) \
		--chains $(BUILD)/layout/$(1)/scan_chains.txt --harness tests/scan/scan_tb.sv $$(scan_models) \
		--cells $(CELL_MODELS) $$(scan_partitions_$(1)) --out $(SCAN_DIR)/$(1)
	$$(call gate_sim,$(SCAN_DIR)/$(1),scan_tb,SCAN)
	python3 tests/scan/make_harness.py --top $(1) --netlist $$(call scan_netlist,$(1)) \
		--chains $(BUILD)/layout/$(1)/scan_chains.txt --harness tests/scan/scan_tb.sv $$(scan_models) \
		--cells $(CELL_MODELS) $$(scan_partitions_$(1)) --cut 0:100 --out $(SCAN_DIR)/$(1).cut
	if $$(call gate_sim,$(SCAN_DIR)/$(1).cut,scan_tb,SCAN) > /dev/null 2>&1; then \
		echo "sim-scan-$(1): the copy with a cut link passed" >&2; exit 1; fi
	grep -q '^SCAN FAIL' $(SCAN_DIR)/$(1).cut/sim.log
	@echo "sim-scan-$(1): the copy with a cut link failed, as it must"
endef
$(foreach level,$(LEVELS),$(eval $(call scan_rule,$(level))))

# four-state reset of the RTL from X; a copy whose ingress queue count has
# lost its reset must fail
XRESET_DIR := $(BUILD)/xreset
XRESET_SOURCES = $(call sources,vue_top) $(macro_models) tests/xreset/xreset_tb.sv
XRESET_BROKEN := $(if $(VARIANT),$(BUILD)/src/rtl,rtl)/vue_hub_ingress.sv

sim-xreset:
	rm -rf $(XRESET_DIR)
	mkdir -p $(XRESET_DIR)/rtl $(XRESET_DIR)/broken
	printf '%s\n' $(XRESET_SOURCES) > $(XRESET_DIR)/rtl/files.f
	echo $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(XRESET_DIR)/rtl/cells.f
	$(call gate_sim,$(XRESET_DIR)/rtl,xreset_tb,XRESET)
	sed "/^      queue_count <= 3'd0;/d" $(XRESET_BROKEN) > $(XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))
	! cmp -s $(XRESET_BROKEN) $(XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))
	sed 's#^$(XRESET_BROKEN)$$#$(XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))#' $(XRESET_DIR)/rtl/files.f \
		> $(XRESET_DIR)/broken/files.f
	cp $(XRESET_DIR)/rtl/cells.f $(XRESET_DIR)/broken/
	if $(call gate_sim,$(XRESET_DIR)/broken,xreset_tb,XRESET) > /dev/null 2>&1; then \
		echo "sim-xreset: the copy without the queue count's reset passed" >&2; exit 1; fi
	grep -q '^XRESET FAIL' $(XRESET_DIR)/broken/sim.log
	@echo "sim-xreset: the copy without the queue count's reset failed, as it must"

# equivalence with the RTL
# The placed tile's netlist, the last of the flow in CI, and each level's
# synthesized netlist on its own target.
equiv: $(BUILD)/equiv/vue_tile.placed/pass

$(STAMPS)/equiv-%.placed.sha: $(BUILD)/layout/%/4_place.def FORCE
	$(call stamp,$(BUILD)/layout/$*/4_place.v $(BUILD)/synth/$*/netlist.v $(call sources,$*) tools/equiv.sh tools/tools.mk Makefile)

$(BUILD)/equiv/%.placed/pass: $(STAMPS)/equiv-%.placed.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call prove,$*,$(BUILD)/synth/$*,$(BUILD)/synth/$*/sources.txt,$(@D),$(BUILD)/layout/$*/4_place.v)
	touch $@

equiv-synth-%: $(BUILD)/equiv/%.synth/pass ;

$(STAMPS)/equiv-%.synth.sha: $(BUILD)/synth/%/netlist.v FORCE
	$(call stamp,$< $(call sources,$*) tools/equiv.sh tools/tools.mk Makefile)

$(BUILD)/equiv/%.synth/pass: $(STAMPS)/equiv-%.synth.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	$(call prove,$*,$(BUILD)/synth/$*,$(BUILD)/synth/$*/sources.txt,$(@D))
	touch $@

# layout of the partitions, through the clock tree
# Each stage is a script of flow/common that reads the previous stage's
# database from the level's results folder.
stage_script = flow/common/$(word 2,$(subst _, ,$(1))).tcl
ROUTE_SCRIPTS := $(wildcard flow/common/route.tcl flow/common/finish.tcl flow/common/eco.tcl flow/common/gds_merge.py)
FINISH_SCRIPTS := $(wildcard flow/common/finish.tcl flow/common/gds_merge.py)
LAYOUT_INPUTS = $(filter-out $(ROUTE_SCRIPTS),$(wildcard flow/common/*.tcl)) \
	$(filter-out flow/$(1)/eco.tcl,$(wildcard flow/$(1)/*.tcl)) \
	constraints/$(1).func.sdc constraints/$(1).layout.sdc tools/tools.mk Makefile

$(STAMPS)/layout-%.sha: $(BUILD)/synth/%/netlist.v FORCE
	$(call stamp,$< $(call LAYOUT_INPUTS,$*))

# The top reads the partitions' views as they stand, and their content
# joins its stamp. They are no prerequisite, so that a stage of the top
# never starts a partition's layout; the layout target builds them first.
VIEWS := $(BUILD)/views
PARTITION_VIEWS := $(foreach level,$(PARTITIONS),$(addprefix $(VIEWS)/$(level)/$(level),.lef _SS.lib _TT.lib _FF.lib))

$(STAMPS)/layout-vue_top.sha: $(BUILD)/synth/vue_top/netlist.v FORCE
	@for view in $(PARTITION_VIEWS); do test -s $$view || { echo "$$view is missing (make views)" >&2; exit 1; }; done
	$(call stamp,$< $(PARTITION_VIEWS) $(call LAYOUT_INPUTS,vue_top))

define layout_stage
$(BUILD)/layout/%/$(1).def: $(2)
	mkdir -p $$(@D)
	$$(call run_stage,$$*,$(call stage_script,$(1)),$$(@D),$(BUILD)/synth/$$*/netlist.v,constraints/$$*.layout.sdc,$$(@D)/$(1).log,FLOW_ABSTRACTS=$(VIEWS))
	test -s $$@
endef
$(eval $(call layout_stage,1_floorplan,$(STAMPS)/layout-%.sha))
$(eval $(call layout_stage,2_grid,$(BUILD)/layout/%/1_floorplan.def))
$(eval $(call layout_stage,3_scan,$(BUILD)/layout/%/2_grid.def))
$(eval $(call layout_stage,4_place,$(BUILD)/layout/%/3_scan.def))
$(eval $(call layout_stage,5_clock,$(BUILD)/layout/%/4_place.def))

place-tile: $(BUILD)/layout/vue_tile/4_place.def
place-hub: $(BUILD)/layout/vue_hub/4_place.def
place-top: $(BUILD)/layout/vue_top/4_place.def

# routing and finish of the partitions
# Global route with its repair is judged before the detailed route starts.
# An ECO stage runs on the routed database where the level has a script
# for one, and the final database, DEF, netlist and GDS come from the last
# routed stage.
# Each of the three has a stamp of its own, so that a change to the ECO or
# the finish redoes only that stage and what follows.
$(STAMPS)/route-%.sha: $(BUILD)/layout/%/5_clock.def FORCE
	$(call stamp,$< flow/common/route.tcl tools/tools.mk Makefile)

$(STAMPS)/partition-eco-%.sha: $(BUILD)/layout/%/7_route.def FORCE
	$(call stamp,$< flow/common/eco.tcl $(wildcard flow/$*/eco.tcl))

$(BUILD)/layout/%/6_global.def: $(STAMPS)/route-%.sha
	$(call run_stage,$*,flow/common/route.tcl,$(@D),$(BUILD)/synth/$*/netlist.v,constraints/$*.layout.sdc,$(@D)/6_global.log,FLOW_ROUTE_STEP=global)
	test -s $@

$(BUILD)/layout/%/7_route.def: $(BUILD)/layout/%/6_global.def
	$(call run_stage,$*,flow/common/route.tcl,$(@D),$(BUILD)/synth/$*/netlist.v,constraints/$*.layout.sdc,$(@D)/7_route.log,FLOW_ROUTE_STEP=detailed)
	test -s $@

finish_source = $(if $(wildcard flow/$(1)/eco.tcl),8_eco,7_route)

$(BUILD)/layout/%/8_eco.def: $(STAMPS)/partition-eco-%.sha
	$(call run_stage,$*,flow/common/eco.tcl,$(@D),$(BUILD)/synth/$*/netlist.v,constraints/$*.layout.sdc,$(@D)/8_eco.log)
	test -s $@

$(STAMPS)/finish-%.sha: FORCE
	$(call stamp,$(BUILD)/layout/$*/$(call finish_source,$*).def $(FINISH_SCRIPTS))

# The stamp hashes the routed DEF, so that DEF must stand first, also in a
# parallel make.
$(foreach level,$(PARTITIONS),$(eval $(STAMPS)/finish-$(level).sha: $(BUILD)/layout/$(level)/$(call finish_source,$(level)).def))

$(foreach level,$(PARTITIONS),$(eval $(BUILD)/layout/$(level)/final.def: \
	$(BUILD)/layout/$(level)/$(call finish_source,$(level)).def $(STAMPS)/finish-$(level).sha))

$(BUILD)/layout/%/final.def:
	$(call run_stage,$*,flow/common/finish.tcl,$(@D),$(BUILD)/synth/$*/netlist.v,constraints/$*.layout.sdc,$(@D)/final.log,FLOW_FINISH_SOURCE=$(call finish_source,$*))
	test -s $@

# GDS: the DEF streamed with the kit's layer map and merged with the cells'
# GDS, which stay instances: $(call merge_gds,DEF,GDS,TOP,LYT,LEFS,CELL_GDS,LOG)
KIT_LAYOUT := $(FLOW_HOME)/platforms/asap7
merge_gds = $(PYTHON_EXE) flow/common/gds_merge.py $(1) $(2) $(3) $(4) $(5) -- $(6) > $(7) 2>&1 \
	|| { cat $(7); exit 1; }; tail -1 $(7)
$(BUILD)/layout/%/final.gds: $(BUILD)/layout/%/final.def
	$(call merge_gds,$<,$@,$*,$(KIT_LAYOUT)/KLayout/asap7.lyt,\
		$(KIT_LAYOUT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LAYOUT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(addprefix $(KIT_LAYOUT)/lef/,$(addsuffix .lef,$(notdir $(basename $(macro_models))))),\
		$(foreach vt,R L SL,$(KIT_LAYOUT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds),$(@D)/gds.log)

route-tile: $(BUILD)/layout/vue_tile/final.gds
route-hub: $(BUILD)/layout/vue_hub/final.gds
final: route-tile route-hub

# partition views, one session each, from the final database
define view_rule
$(VIEWS)/$(1)/$(1)$(2): $(BUILD)/layout/$(1)/final.def
	mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/common/abstract.tcl,$(BUILD)/layout/$(1),$(BUILD)/synth/$(1)/netlist.v,constraints/$(1).layout.sdc,$(BUILD)/layout/$(1)/view$(2).log,FLOW_VIEW=$(3) FLOW_VIEWS=$(VIEWS)/$(1) FLOW_ABSTRACT_SOURCE=final)
	test -s $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call view_rule,$(level),.lef,lef)) \
	$(foreach corner,SS TT FF,$(eval $(call view_rule,$(level),_$(corner).lib,$(corner)))))

views: $(PARTITION_VIEWS)

# top level: scripted clock tree, routing, final database and GDS
# The top's clock and routing stages are scripts of its own, because its
# trunk and H are built by hand and it routes up to M7. Its GDS carries the
# partitions' final GDS, merged in by cell name.
TOP := $(BUILD)/layout/vue_top
TOP_STAGE = $(call run_stage,vue_top,$(1),$(TOP),$(BUILD)/synth/vue_top/netlist.v,constraints/vue_top.layout.sdc,$(TOP)/$(2).log,FLOW_ABSTRACTS=$(VIEWS) $(3))

$(TOP)/5_clock.def: $(TOP)/4_place.def
	$(call TOP_STAGE,flow/vue_top/clock.tcl,5_clock)
	test -s $@

$(STAMPS)/route-vue_top.sha: $(TOP)/5_clock.def FORCE
	$(call stamp,$< flow/vue_top/route.tcl flow/common/finish.tcl tools/tools.mk Makefile)

$(TOP)/6_global.def: $(STAMPS)/route-vue_top.sha
	$(call TOP_STAGE,flow/vue_top/route.tcl,6_global,FLOW_ROUTE_STEP=global)
	test -s $@

$(TOP)/7_route.def: $(TOP)/6_global.def
	$(call TOP_STAGE,flow/vue_top/route.tcl,7_route,FLOW_ROUTE_STEP=detailed)
	test -s $@

# The ECO stage sizes the hub branch's root again on extracted wires.
$(STAMPS)/eco-vue_top.sha: $(TOP)/7_route.def FORCE
	$(call stamp,$< flow/vue_top/eco.tcl tools/tools.mk Makefile)

$(TOP)/8_eco.def: $(STAMPS)/eco-vue_top.sha
	$(call TOP_STAGE,flow/vue_top/eco.tcl,8_eco)
	test -s $@

$(TOP)/final.def: $(TOP)/8_eco.def
	$(call TOP_STAGE,flow/common/finish.tcl,final,FLOW_FINISH_SOURCE=8_eco)
	test -s $@

# bumps of the placed top, a point a bump on the nearest M9 strap of its
# net, for the [power] sources of a configuration
$(TOP)/feed_points.txt: $(TOP)/4_place.def
	$(call TOP_STAGE,flow/vue_top/report.tcl,report)
	test -s $@

# clock arrivals at the partitions' pins, extracted
$(TOP)/taps.txt: $(TOP)/final.def
	$(call TOP_STAGE,flow/vue_top/taps.tcl,taps)
	grep '^clock:' $(TOP)/taps.log > $@
	cat $@

# The partitions' GDS are taken as they stand, like their views.
PARTITION_GDS := $(foreach level,$(PARTITIONS),$(BUILD)/layout/$(level)/final.gds)
$(STAMPS)/gds-vue_top.sha: $(TOP)/final.def FORCE
	@for gds in $(PARTITION_GDS); do test -s $$gds || { echo "$$gds is missing (make final)" >&2; exit 1; }; done
	$(call stamp,$< $(PARTITION_GDS) flow/common/assemble_gds.py flow/common/gds_merge.py)

$(TOP)/final.gds: $(STAMPS)/gds-vue_top.sha
	python3 flow/common/assemble_gds.py $(TOP)/final.def $@ vue_top $(KIT_LAYOUT)/KLayout/asap7.lyt \
		$(KIT_LAYOUT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LAYOUT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(addprefix $(KIT_LAYOUT)/lef/,$(addsuffix .lef,$(notdir $(basename $(macro_models))))) \
		$(foreach level,$(PARTITIONS),$(VIEWS)/$(level)/$(level).lef) \
		-- $(foreach vt,R L SL,$(KIT_LAYOUT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		-- $(PARTITION_GDS) > $(TOP)/gds.log 2>&1 || { cat $(TOP)/gds.log; exit 1; }; tail -1 $(TOP)/gds.log

clock-top: $(TOP)/5_clock.def
route-top: $(TOP)/7_route.def
taps-top: $(TOP)/taps.txt
gds-top: $(TOP)/final.gds

# pictures of the routed levels for the run records, drawn from the final
# DEFs without the supply nets
PICTURE_RESOLUTION ?= 0.35
PICTURE_SUFFIX := $(if $(VARIANT),_$(VARIANT))
pictures: $(BUILD)/layout/vue_tile/final.def $(BUILD)/layout/vue_hub/final.def $(TOP)/final.def
	$(foreach level,$(PARTITIONS),QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(BUILD)/layout/$(level) \
		FLOW_PICTURE=runs/$(level)$(PICTURE_SUFFIX)_routed.png FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		openroad -no_splash -exit flow/common/picture.tcl > $(BUILD)/layout/$(level)/picture.log 2>&1 \
		|| { tail -5 $(BUILD)/layout/$(level)/picture.log; exit 1; };)
	QT_QPA_PLATFORM=offscreen FLOW_RESULTS=$(TOP) FLOW_ABSTRACTS=$(VIEWS) \
		FLOW_PICTURE=runs/vue_top$(PICTURE_SUFFIX)_routed.png FLOW_PICTURE_RESOLUTION=$(PICTURE_RESOLUTION) \
		openroad -no_splash -exit flow/vue_top/picture.tcl > $(TOP)/picture.log 2>&1 \
		|| { tail -5 $(TOP)/picture.log; exit 1; }

layout:
	$(MAKE) final views
	$(MAKE) gds-top

# floorplan and scan targets of the placed tile
# An item that fails and that signoff/pending lists as
# floorplan_check.vue_tile.ITEM is open and does not fail the target. An
# unlisted failure fails it, and so does a listed row under which nothing
# fails, or a check that ends badly without naming an item.
FLOORPLAN_REPORT := $(BUILD)/layout/vue_tile/floorplan_check.txt

floorplan-check: $(BUILD)/layout/vue_tile/4_place.def
	status=0; \
	python3 checks/floorplan_check.py --level vue_tile --def $< \
		--floorplan $(BUILD)/layout/vue_tile/1_floorplan.def --settings flow/vue_tile/setup.tcl \
		--variant $(or $(VARIANT),released) \
		> $(FLOORPLAN_REPORT) 2>&1 || status=$$?; \
	cat $(FLOORPLAN_REPORT); \
	failed=$$(sed -n 's/^FAIL \([^: ]*\):.*/floorplan_check.vue_tile.\1/p' $(FLOORPLAN_REPORT) | sort -u); \
	listed=$$(awk '$$1 ~ /^floorplan_check\.vue_tile\./ { print $$1 }' signoff/pending | sort -u); \
	unlisted=$$(comm -23 <(printf '%s\n' $$failed) <(printf '%s\n' $$listed)); \
	stale=$$(comm -13 <(printf '%s\n' $$failed) <(printf '%s\n' $$listed)); \
	if [ "$$status" -ne 0 ] && [ -z "$$failed" ]; then \
		echo "floorplan-check: the check ended with $$status and named no item" >&2; exit 1; fi; \
	if [ "$$status" -eq 0 ] && [ -n "$$failed" ]; then \
		echo "floorplan-check: the check passed yet printed FAIL lines" >&2; exit 1; fi; \
	if [ -n "$$unlisted" ]; then echo "floorplan-check: failed and not pending: $$unlisted" >&2; exit 1; fi; \
	if [ -n "$$stale" ]; then echo "floorplan-check: pending but passing, remove: $$stale" >&2; exit 1; fi; \
	if [ -n "$$failed" ]; then echo "floorplan-check: open items: $$failed"; fi

# sign-off
# Each run has its own out folder, which the run empties first.
# a level's configuration; a derivative's carries its name
signoff_config = signoff/$(1)$(if $(VARIANT),_$(VARIANT)).toml

define signoff_rules
signoff-design-$(1): $(call signoff_sources,$(1))
	signoff run $(call signoff_config,$(1)) --only lock,design,bench --out $(BUILD)/signoff/$(1).design

signoff-mutants-$(1): $(call signoff_sources,$(1))
	signoff run $(call signoff_config,$(1)) --only mutants -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(1).mutants

signoff-coverage-$(1): $(call signoff_sources,$(1))
	signoff run $(call signoff_config,$(1)) --only coverage --out $(BUILD)/signoff/$(1).coverage

signoff-early-$(1): $(call early_input,$(1)) $(call signoff_sources,$(1))
	signoff run $(call signoff_config,$(1)) --early $$< --out $(BUILD)/signoff/$(1).early

signoff-$(1): $(call signoff_input,$(1)) $(call signoff_sources,$(1))
	signoff run $(call signoff_config,$(1)) $(SIGNOFF_FLAGS) -j $(TOOL_THREADS) --out $(BUILD)/signoff/$(1)
endef

# SIGNOFF_FLAGS=--record renews runs/signoff.csv with the whole runs'
# figures, after a change that moves them.
SIGNOFF_FLAGS ?=

# A whole run needs the level's finished layout, which for the top is the
# whole layout target with both partitions.
signoff_input = $(or $(SIGNOFF_INPUT_$(1)),$(if $(filter vue_top,$(1)),layout,$(BUILD)/layout/$(1)/final.gds))

# The early check reads the placed tile, and the synthesized netlist of the
# levels that CI does not place.
early_input = $(or $(EARLY_INPUT_$(1)),$(if $(filter vue_tile,$(1)),$(BUILD)/layout/vue_tile/4_place.def,$(BUILD)/synth/$(1)/netlist.v))

# A configuration whose design names generated sources (revision B's
# patched copies) needs the target that SIGNOFF_SOURCES_<level> names
# before any of its runs.
signoff_sources = $(SIGNOFF_SOURCES_$(1))

$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-design: $(addprefix signoff-design-,$(LEVELS))
signoff-mutants: $(addprefix signoff-mutants-,$(LEVELS))
signoff-early: $(addprefix signoff-early-,$(LEVELS))

# CI runs release 1.2's and revision B's lock, design and bench runs and
# bench, release 1.2's tile through placement with equivalence, the early
# sign-off and the floorplan check, and the same for the dual-lane
# derivative (mk/dual.mk: ci-dual) with its mutants and coverage, two makes
# side by side. Release 1.2's mutants and coverage, whose inputs are all
# locked, run in its whole sign-off (make signoff) instead. CI draws the
# derivative's mutants at the top only: that draw covers the modules of
# every level, and the partitions' own draws run in their whole sign-off.
ci:
	$(MAKE) -j2 ci-released ci-dual

ci-released: race-check signoff-design signoff-design-revb sim sim-revb place-tile equiv signoff-early floorplan-check

# Two makes reaching the always-run rules at once must both succeed, as the
# side-by-side sign-off runs need; the stamp with one shared scratch name
# failed this in 20 of 40 rounds.
race-check:
	bash tests/race/concurrent_make.sh 40

# The whole sign-off of every level of release 1.2, revision B and the
# dual-lane derivative, partitions first (a top counts their power and
# judges their verdicts), then the project's own checks on the data those
# runs leave. The three variants' runs go side by side in each step under
# -j. Every run and check goes ahead after a failure, and the target fails
# if any did. Each step starts only once the one before has brought all
# its inputs up to date: the layouts first, release 1.2's before revision
# B's, which reads it, and the derivative's beside them in a make of its
# own; revision B's and the derivative's partition views need their hubs'
# and tiles' runs, and their tops need the views. signoff-revb and
# signoff-dual run one variant alone.
signoff:
	status=0; $(MAKE) -k layout-released dual-layout || status=1; \
	$(MAKE) -k $(addprefix signoff-,$(PARTITIONS)) signoff-vue_hub_revb signoff-dual-partitions || status=1; \
	$(MAKE) -k revb-partition-views dual-partition-views || status=1; \
	$(MAKE) -k signoff-vue_top signoff-vue_top_revb signoff-dual-top || status=1; \
	$(MAKE) -k checks checks-revb checks-dual || status=1; exit $$status

.PHONY: layout-released
layout-released:
	$(MAKE) layout
	$(MAKE) revb-layout

clean-stamps:
	rm -rf $(STAMPS)

# the project's own sign-off checks
# Each reads the netlists and extracted parasitics that the sign-off runs
# leave under build/signoff, one run a level as CHECK_RUN_<level> names it.
# With CHECK_SOURCE=estimate they read the layout databases named below
# instead, with parasitics estimated from placement, and every figure is
# marked as an estimate. The probes run the RTL and bench of the design
# description CHECK_DESCRIPTION. make -k checks runs them all.
CHECKS := $(BUILD)/checks
CHECK_SOURCE ?= final
CHECK_RUN_vue_tile ?= $(BUILD)/signoff/vue_tile
CHECK_RUN_vue_hub ?= $(BUILD)/signoff/vue_hub
CHECK_RUN_vue_top ?= $(BUILD)/signoff/vue_top
CHECK_DESCRIPTION ?= $(TOP_DESIGN)
CHECK_RTL ?= $(if $(VARIANT),$(BUILD)/src/rtl,rtl)
CHECK_LAYOUT_vue_tile ?= $(BUILD)/layout/vue_tile/5_clock
CHECK_LAYOUT_vue_hub ?= $(BUILD)/layout/vue_hub/5_clock
CHECK_LAYOUT_vue_top ?= $(BUILD)/layout/vue_top/5_clock
CHECK_PARTITION_LEFS ?= $(VIEWS)/vue_tile/vue_tile.lef $(VIEWS)/vue_hub/vue_hub.lef
CHECK_PARTITION_LIBS ?= $(VIEWS)/vue_tile/vue_tile_SS.lib $(VIEWS)/vue_hub/vue_hub_SS.lib
CHECK_INSTANCES := .=vue_top u_hub=vue_hub u_tile0=vue_tile u_tile1=vue_tile u_tile2=vue_tile u_tile3=vue_tile
KIT_LEF := $(FLOW_HOME)/platforms/asap7/lef
CHECK_TECH_LEF := $(KIT_LEF)/asap7_tech_1x_201209.lef
CHECK_CELL_LEFS := $(foreach vt,R L SL,$(KIT_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(KIT_LEF)/fakeram_256x64.lef $(KIT_LEF)/fakeram_256x128.lef

ifeq ($(CHECK_SOURCE),estimate)
check_netlist = $(CHECK_LAYOUT_$(1)).v
check_spef = $(CHECKS)/parasitics/$(1).spef
CHECK_FLAGS := --estimate
CHECK_PARASITICS := check-parasitics
else
check_netlist = $(CHECK_RUN_$(1))/layout/final.v
check_spef = $(CHECK_RUN_$(1))/parasitics/{corner}.spef
CHECK_FLAGS :=
CHECK_PARASITICS :=
endif

CHECK_DESIGN = $(CHECK_FLAGS) $(foreach level,$(LEVELS),--netlist $(call check_netlist,$(level))) \
	$(foreach pair,$(CHECK_INSTANCES),--parasitics $(word 1,$(subst =, ,$(pair)))=$(call check_spef,$(word 2,$(subst =, ,$(pair)))))

.PHONY: checks check-parasitics check-flat-timing check-cell-shares check-clock-arrivals \
	check-idle-power check-ir-share check-latency

checks: check-flat-timing check-cell-shares check-clock-arrivals check-idle-power check-ir-share check-latency

check-parasitics:
	mkdir -p $(CHECKS)/parasitics
	$(foreach level,$(PARTITIONS),CHECK_DEF=$(CHECK_LAYOUT_$(level)).def CHECK_SPEF=$(CHECKS)/parasitics/$(level).spef \
		CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS)" \
		openroad -no_splash -threads 1 -exit checks/estimate_parasitics.tcl > $(CHECKS)/parasitics/$(level).log 2>&1 \
		|| { tail -5 $(CHECKS)/parasitics/$(level).log; exit 1; };)
	CHECK_DEF=$(CHECK_LAYOUT_vue_top).def CHECK_SPEF=$(CHECKS)/parasitics/vue_top.spef \
		CHECK_LEFS="$(CHECK_TECH_LEF) $(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEFS)" CHECK_LIBS="$(CHECK_PARTITION_LIBS)" \
		openroad -no_splash -threads 1 -exit checks/estimate_parasitics.tcl > $(CHECKS)/parasitics/vue_top.log 2>&1 \
		|| { tail -5 $(CHECKS)/parasitics/vue_top.log; exit 1; }

check-flat-timing: $(CHECK_PARASITICS)
	mkdir -p $(CHECKS)/flat_timing
	python3 checks/flat_timing.py $(CHECK_DESIGN) --out $(CHECKS)/flat_timing \
		--sdc func=constraints/vue_top.func.sdc --sdc shift=constraints/vue_top.shift.sdc \
		| tee $(CHECKS)/flat_timing.txt

check-clock-arrivals: $(CHECK_PARASITICS)
	mkdir -p $(CHECKS)/clock_arrivals
	python3 checks/clock_arrivals.py $(CHECK_DESIGN) --out $(CHECKS)/clock_arrivals \
		--sdc constraints/vue_top.func.sdc --hub u_hub $(foreach tile,0 1 2 3,--tap u_tile$(tile)) --tap u_hub \
		| tee $(CHECKS)/clock_arrivals.txt

check-cell-shares:
	mkdir -p $(CHECKS)
	python3 checks/cell_shares.py $(foreach lef,$(CHECK_CELL_LEFS) $(CHECK_PARTITION_LEFS),--lef $(lef)) \
		$(foreach level,$(LEVELS),$(level)=$(call check_netlist,$(level))) | tee $(CHECKS)/cell_shares.txt

# The probes run the bench unchanged, with its own checks and assertions.
PROBE_FILES = $(macro_models) $(call json_list,$(CHECK_DESCRIPTION),["files"]) \
	$(call json_list,$(CHECK_DESCRIPTION),["bench"]["files"])

check-idle-power: $(CHECK_PARASITICS)
	rm -rf $(CHECKS)/power
	mkdir -p $(CHECKS)/power
	printf '%s\n' $(PROBE_FILES) checks/harness/vue_power_probe.sv > $(CHECKS)/power/files.f
	$(foreach window,busy idle,$(call run_probe,vue_power_probe,$(CHECKS)/power/files.f,+test=workload \
		+period_ns=$(BENCH_PERIOD) +window=$(window) +dump=$(CHECKS)/power/$(window).vcd,$(CHECKS)/power/$(window).log);)
	python3 checks/idle_power.py $(CHECK_DESIGN) --rtl-activity --out $(CHECKS)/power --sdc constraints/vue_top.func.sdc \
		--busy $(CHECKS)/power/busy.vcd $(CHECKS)/power/busy.log --idle $(CHECKS)/power/idle.vcd $(CHECKS)/power/idle.log \
		| tee $(CHECKS)/idle_power.txt

check-ir-share:
	mkdir -p $(CHECKS)
	python3 checks/ir_share.py --top $(CHECK_RUN_vue_top)/report.json \
		$(foreach level,$(PARTITIONS),--partition $(CHECK_RUN_$(level))/report.json) | tee $(CHECKS)/ir_share.txt

check-latency:
	rm -rf $(CHECKS)/latency
	mkdir -p $(CHECKS)/latency
	printf '%s\n' $(PROBE_FILES) checks/harness/vue_latency_probe.sv > $(CHECKS)/latency/files.f
	python3 -c 'import json; [print(run) for run in json.load(open("$(CHECK_DESCRIPTION)"))["bench"]["plusargs"]]' \
		> $(CHECKS)/latency/runs.txt
	test -s $(CHECKS)/latency/runs.txt
	index=0; while IFS= read -r plusargs; do index=$$((index + 1)); \
		$(call run_probe,vue_latency_probe,$(CHECKS)/latency/files.f,$$plusargs +period_ns=$(BENCH_PERIOD),$(CHECKS)/latency/run$$index.log); \
		done < $(CHECKS)/latency/runs.txt
	python3 checks/latency.py --rtl $(CHECK_RTL) $(CHECKS)/latency/run*.log | tee $(CHECKS)/latency.txt

# further targets: hand-off views and the checks that read them
include $(wildcard mk/*.mk)
