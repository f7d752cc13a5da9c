# Revision B's sign-off: the ECO hub and the engine with it

REVB_LEVELS := vue_hub_revb vue_top_revb
REVB_DESCRIPTION := designs/revb/vue_top.json

.PHONY: signoff-revb signoff-design-revb revb-top-inputs checks-revb \
	$(foreach step,design mutants coverage early,$(addprefix signoff-$(step)-,$(REVB_LEVELS))) \
	$(addprefix signoff-,$(REVB_LEVELS))

# run inputs
# Both configurations name the patched copies. The hub's whole run judges
# the ECO's layout. The top keeps release 1.2's layout and netlist, so its
# early check reads release 1.2's synthesized top.
SIGNOFF_SOURCES_vue_hub_revb := revb-src
SIGNOFF_SOURCES_vue_top_revb := revb-src
SIGNOFF_INPUT_vue_hub_revb := eco-hub
SIGNOFF_INPUT_vue_top_revb := revb-top-inputs
EARLY_INPUT_vue_hub_revb := $(BUILD)/revb/synth/vue_hub/netlist.v
EARLY_INPUT_vue_top_revb := $(BUILD)/synth/vue_top/netlist.v

$(foreach level,$(REVB_LEVELS),$(eval $(call signoff_rules,$(level))))

signoff-design-revb: $(addprefix signoff-design-,$(REVB_LEVELS))

# Revision B's top reads the engine GDS with the ECO hub and is timed on the
# partitions' views, which are written from the ECO hub's layout. The two
# are made one after the other, so that no view is written from a layout
# being rewritten, and the patched copies before both, so that no two makes
# write them at once under -j. The views also need the hub's whole run, and
# stop if it is missing or judged another layout.
revb-top-inputs: revb-src
	$(MAKE) revb-layout
	$(MAKE) revb-partition-views

# Revision B after release 1.2: the ECO and the engine GDS, the hub's run,
# the partitions' views from their runs, the top's run and the own checks.
# As in signoff, each step goes ahead after a failure and the target fails
# if any did.
signoff-revb:
	status=0; $(MAKE) revb-layout || status=1; \
	$(MAKE) -k signoff-vue_hub_revb || status=1; \
	$(MAKE) -k revb-partition-views || status=1; \
	$(MAKE) -k signoff-vue_top_revb || status=1; \
	$(MAKE) -k checks-revb || status=1; exit $$status

# own checks
# The checks of make checks into build/revb/checks: the tile's release run,
# revision B's runs of the hub and the top, the ECO hub's layout LEF, and
# the probes and the idle ratio on revision B's RTL and bench. BENCH_FILES
# is set for the idle ratio's gate-level run (mk/idle_power.mk), which
# takes the bench from it.
REVB_CHECK_SETTINGS = CHECKS=$(BUILD)/revb/checks CHECK_DESCRIPTION=$(REVB_DESCRIPTION) \
	CHECK_GRADE="revision B" CHECK_TOP_VIEWS=$(BUILD)/revb/handoff \
	$(foreach level,vue_hub vue_top,CHECK_RUN_$(level)=$(BUILD)/signoff/$(level)_revb \
		IDLE_FINAL_NETLIST_$(level)=$(BUILD)/signoff/$(level)_revb/layout/final.v \
		IDLE_FINAL_SPEF_$(level)=$(BUILD)/signoff/$(level)_revb/parasitics/$(IDLE_FINAL_CORNER).spef) \
	CHECK_LAYOUT_vue_hub=$(BUILD)/revb/layout/vue_hub/final \
	CHECK_PARTITION_LEFS="$(VIEWS)/vue_tile/vue_tile.lef $(BUILD)/revb/views/vue_hub/vue_hub.lef" \
	CHECK_PARTITION_LIBS="$(VIEWS)/vue_tile/vue_tile_SS.lib $(BUILD)/revb/views/vue_hub/vue_hub_SS.lib" \
	BENCH_FILES="$(call json_list,$(REVB_DESCRIPTION),["bench"]["files"])"

checks-revb: revb-src
	$(MAKE) checks $(REVB_CHECK_SETTINGS)

# scan
# Shift and capture through every chain of the ECO hub's netlist, and of
# the engine with the ECO hub in place of release 1.2's, as sim-scan does;
# the copy with one link cut must fail. The netlists are read as they
# stand, never made here.
REVB_SCAN_DIR := $(BUILD)/revb/scan
REVB_SCAN_HUB := $(BUILD)/revb/layout/vue_hub
revb_scan_netlist_vue_hub := $(REVB_SCAN_HUB)/final.v
revb_scan_chains_vue_hub := $(REVB_SCAN_HUB)/scan_chains.txt
revb_scan_netlist_vue_top = $(call scan_netlist,vue_top)
revb_scan_chains_vue_top := $(BUILD)/layout/vue_top/scan_chains.txt
revb_scan_partitions_vue_top = --partition u_hub:12:$(REVB_SCAN_HUB)/scan_chains.txt:$(REVB_SCAN_HUB)/final.v \
	$(foreach pair,0:0 1:3 2:6 3:9,--partition u_tile$(pair):$(BUILD)/layout/vue_tile/scan_chains.txt:$(call scan_netlist,vue_tile))
revb_scan_inputs_vue_hub = $(revb_scan_netlist_vue_hub) $(revb_scan_chains_vue_hub)
revb_scan_inputs_vue_top = $(revb_scan_netlist_vue_top) $(revb_scan_chains_vue_top) $(REVB_SCAN_HUB)/final.v \
	$(REVB_SCAN_HUB)/scan_chains.txt $(call scan_netlist,vue_tile) $(BUILD)/layout/vue_tile/scan_chains.txt

.PHONY: sim-scan-revb sim-scan-revb-vue_hub sim-scan-revb-vue_top

sim-scan-revb: sim-scan-revb-vue_hub sim-scan-revb-vue_top

define revb_scan_rule
sim-scan-revb-$(1):
	@for file in $$(revb_scan_inputs_$(1)); do test -s $$$$file || { echo "sim-scan-revb-$(1): $$$$file is missing" >&2; exit 1; }; done
	python3 tests/scan/make_harness.py --top $(1) --netlist $$(revb_scan_netlist_$(1)) \
		--chains $$(revb_scan_chains_$(1)) --harness tests/scan/scan_tb.sv $$(scan_models) \
		--cells $(CELL_MODELS) $$(revb_scan_partitions_$(1)) --out $(REVB_SCAN_DIR)/$(1)
	$$(call gate_sim,$(REVB_SCAN_DIR)/$(1),scan_tb,SCAN)
	python3 tests/scan/make_harness.py --top $(1) --netlist $$(revb_scan_netlist_$(1)) \
		--chains $$(revb_scan_chains_$(1)) --harness tests/scan/scan_tb.sv $$(scan_models) \
		--cells $(CELL_MODELS) $$(revb_scan_partitions_$(1)) --cut 0:100 --out $(REVB_SCAN_DIR)/$(1).cut
	if $$(call gate_sim,$(REVB_SCAN_DIR)/$(1).cut,scan_tb,SCAN) > /dev/null 2>&1; then \
		echo "sim-scan-revb-$(1): the copy with a cut link passed" >&2; exit 1; fi
	grep -q '^SCAN FAIL' $(REVB_SCAN_DIR)/$(1).cut/sim.log
	@echo "sim-scan-revb-$(1): the copy with a cut link failed, as it must"
endef
$(foreach level,vue_hub vue_top,$(eval $(call revb_scan_rule,$(level))))
