# Revision B's sources: copies of the locked RTL, model and bench with the
# patches of eco/ applied, and the bench and the four-state reset test on them

REVB_SRC := $(BUILD)/revb/src
REVB_TOP_DESIGN := designs/revb/vue_top.json
REVB_PATCHES := rtl/vue_hub_packer.sv:eco/revb_rtl.patch model/vue_model_pkg.sv:eco/revb_model.patch \
	tb/vue_tb.sv:eco/revb_tb.patch
REVB_SRC_FILES := $(foreach pair,$(REVB_PATCHES),$(REVB_SRC)/$(word 1,$(subst :, ,$(pair))))

.PHONY: revb-src sim-revb sim-xreset-revb sim-revb-faults

# all three patched copies
revb-src: $(REVB_SRC_FILES)

# One patched copy: $(1) is the locked file, $(2) its patch. The patch is
# applied with no fuzz in a scratch tree, so that a hunk that does not match
# exactly, or a patch already applied, fails the step and leaves no copy.
# The scratch tree is named by the shell's process number, so that two makes
# that reach the rule at once under -j each patch a tree of their own.
define revb_patch_rule
$(STAMPS)/revb-src-$(notdir $(1)).sha: FORCE
	$$(call stamp,$(1) $(2) mk/revb_src.mk)

$(REVB_SRC)/$(1): $(STAMPS)/revb-src-$(notdir $(1)).sha
	work=$$@.work.$$$$$$$$ && rm -rf $$$$work && mkdir -p $$$$work/$(dir $(1)) && cp $(1) $$$$work/$(1) && \
	(cd $$$$work && patch -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$(2) < /dev/null) && \
	mv -f $$$$work/$(1) $$@ && rm -rf $$$$work
endef
$(foreach pair,$(REVB_PATCHES),$(eval $(call revb_patch_rule,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))))))

# bench on revision B's RTL, one run for each entry of the bench's plusargs
revb_sources = $(call json_list,$(REVB_TOP_DESIGN),["files"])
revb_bench_files = $(call json_list,$(REVB_TOP_DESIGN),["bench"]["files"])
REVB_BENCH_TOP = $(call json_list,$(REVB_TOP_DESIGN),["bench"]["top"].split())
REVB_BENCH_PERIOD = $(call json_list,$(REVB_TOP_DESIGN),["clocks"][0]["period_ns"].__str__().split())
REVB_SIM_DIR := $(BUILD)/revb/sim

sim-revb: $(REVB_SIM_DIR)/pass

# inputs of revision B's bench
$(STAMPS)/revb-sim.sha: $(REVB_SRC_FILES) FORCE
	$(call stamp,$(REVB_TOP_DESIGN) $(macro_models) $(revb_sources) $(revb_bench_files) tools/tools.mk tools/bench.sh \
		mk/revb_src.mk)

# every run of revision B's bench, as the sim rule makes them
$(REVB_SIM_DIR)/pass: $(STAMPS)/revb-sim.sha
	rm -rf $(REVB_SIM_DIR)
	mkdir -p $(REVB_SIM_DIR)
	printf '%s\n' $(macro_models) $(revb_sources) $(revb_bench_files) > $(REVB_SIM_DIR)/files.f
	python3 -c 'import json, sys; [print(run) for run in json.load(open(sys.argv[1]))["bench"]["plusargs"]]' \
		$(REVB_TOP_DESIGN) > $(REVB_SIM_DIR)/runs.txt
	test -s $(REVB_SIM_DIR)/runs.txt
	$(call run_bench,$(REVB_BENCH_TOP),$(REVB_SIM_DIR),$(REVB_BENCH_PERIOD))
	touch $@

# Four-state reset of revision B's RTL from X, with the packer's count
# registers among the checks (tests/xreset/revb_counts.svh). The copy whose
# ingress queue count has lost its reset must fail, as in sim-xreset, and so
# must the copy whose changed-voxel counts have lost theirs, on those checks.
REVB_XRESET_DIR := $(BUILD)/revb/xreset
REVB_XRESET_CHECKS := tests/xreset/revb_counts.svh
REVB_XRESET_SOURCES = $(revb_sources) $(macro_models) $(REVB_XRESET_CHECKS) tests/xreset/xreset_tb.sv

# A derivative carries revision B's packer and runs the released rule on its
# own sources, so the count checks join its four-state test too.
ifneq ($(VARIANT),)
XRESET_SOURCES = $(call sources,vue_top) $(macro_models) $(REVB_XRESET_CHECKS) tests/xreset/xreset_tb.sv
endif

sim-xreset-revb: $(REVB_SRC_FILES)
	rm -rf $(REVB_XRESET_DIR)
	mkdir -p $(REVB_XRESET_DIR)/rtl $(REVB_XRESET_DIR)/broken
	printf '%s\n' $(REVB_XRESET_SOURCES) > $(REVB_XRESET_DIR)/rtl/files.f
	echo $(CELL_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v > $(REVB_XRESET_DIR)/rtl/cells.f
	$(call gate_sim,$(REVB_XRESET_DIR)/rtl,xreset_tb,XRESET)
	sed "/^      queue_count <= 3'd0;/d" $(XRESET_BROKEN) > $(REVB_XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))
	! cmp -s $(XRESET_BROKEN) $(REVB_XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))
	sed 's#^$(XRESET_BROKEN)$$#$(REVB_XRESET_DIR)/broken/$(notdir $(XRESET_BROKEN))#' $(REVB_XRESET_DIR)/rtl/files.f \
		> $(REVB_XRESET_DIR)/broken/files.f
	! cmp -s $(REVB_XRESET_DIR)/rtl/files.f $(REVB_XRESET_DIR)/broken/files.f
	cp $(REVB_XRESET_DIR)/rtl/cells.f $(REVB_XRESET_DIR)/broken/
	if $(call gate_sim,$(REVB_XRESET_DIR)/broken,xreset_tb,XRESET) > /dev/null 2>&1; then \
		echo "sim-xreset-revb: the copy without the queue count's reset passed" >&2; exit 1; fi
	grep -q '^XRESET FAIL' $(REVB_XRESET_DIR)/broken/sim.log
	@echo "sim-xreset-revb: the copy without the queue count's reset failed, as it must"
	mkdir -p $(REVB_XRESET_DIR)/counts
	sed 's/if (!rst_n || pack_status) begin/if (pack_status) begin/' $(REVB_PACKER) \
		> $(REVB_XRESET_DIR)/counts/$(notdir $(REVB_PACKER))
	! cmp -s $(REVB_PACKER) $(REVB_XRESET_DIR)/counts/$(notdir $(REVB_PACKER))
	sed 's#^$(REVB_PACKER)$$#$(REVB_XRESET_DIR)/counts/$(notdir $(REVB_PACKER))#' $(REVB_XRESET_DIR)/rtl/files.f \
		> $(REVB_XRESET_DIR)/counts/files.f
	! cmp -s $(REVB_XRESET_DIR)/rtl/files.f $(REVB_XRESET_DIR)/counts/files.f
	cp $(REVB_XRESET_DIR)/rtl/cells.f $(REVB_XRESET_DIR)/counts/
	if $(call gate_sim,$(REVB_XRESET_DIR)/counts,xreset_tb,XRESET) > /dev/null 2>&1; then \
		echo "sim-xreset-revb: the copy without the changed-voxel counts' reset passed" >&2; exit 1; fi
	grep -m4 '^XRESET MISS dut.u_hub.u_packer.moved_count' $(REVB_XRESET_DIR)/counts/sim.log
	@echo "sim-xreset-revb: the copy without the changed-voxel counts' reset failed, as it must"

# Revision B's bench on bad packers: revision A's, and the patched one with
# each deliberate bug of tests/revb planted. Each must fail some run.
REVB_FAULT_DIR := $(BUILD)/revb/faults
REVB_FAULTS := $(wildcard tests/revb/*.patch)
REVB_PACKER := $(REVB_SRC)/rtl/vue_hub_packer.sv

REVB_FAULT_TARGETS := $(addprefix sim-revb-fault-,revision_a $(basename $(notdir $(REVB_FAULTS))))

.PHONY: $(REVB_FAULT_TARGETS)

# every bad input, each in its own folder
sim-revb-faults: $(REVB_FAULT_TARGETS)

# every run of the bench with $(2) in place of the patched packer, in $(1)
define revb_bad_packer
	rm -rf $(1)
	mkdir -p $(1)
	sed 's#^$(REVB_PACKER)$$#$(2)#' $(REVB_SIM_DIR)/files.f > $(1)/files.f
	! cmp -s $(REVB_SIM_DIR)/files.f $(1)/files.f
	cp $(REVB_SIM_DIR)/runs.txt $(1)/
	if $(call run_bench,$(REVB_BENCH_TOP),$(1),$(REVB_BENCH_PERIOD)) > $(1)/bench.log 2>&1; then \
		echo "$@: revision B's bench passed with $(2)" >&2; exit 1; fi
	grep -H '^BENCH FAIL' $(1)/run*.log
	@echo "$@: $$(grep -c '^FAIL' $(1)/bench.log) of $$(wc -l < $(1)/runs.txt) runs failed, as at least one must"
endef

# revision A's packer, which sends 0 in the count fields
sim-revb-fault-revision_a: $(REVB_SIM_DIR)/pass
	$(call revb_bad_packer,$(REVB_FAULT_DIR)/revision_a,rtl/vue_hub_packer.sv)

# a deliberate bug, planted by its patch in a copy of the patched packer
define revb_fault_rule
sim-revb-fault-$(basename $(notdir $(1))): $(REVB_SIM_DIR)/pass
	rm -rf $(REVB_FAULT_DIR)/$(basename $(notdir $(1))).tree
	mkdir -p $(REVB_FAULT_DIR)/$(basename $(notdir $(1))).tree/$(dir $(REVB_PACKER))
	cp $(REVB_PACKER) $(REVB_FAULT_DIR)/$(basename $(notdir $(1))).tree/$(REVB_PACKER)
	cd $(REVB_FAULT_DIR)/$(basename $(notdir $(1))).tree && \
		patch -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$(1) < /dev/null
	$$(call revb_bad_packer,$(REVB_FAULT_DIR)/$(basename $(notdir $(1))),$(REVB_FAULT_DIR)/$(basename $(notdir $(1))).tree/$(REVB_PACKER))
endef
$(foreach fault,$(REVB_FAULTS),$(eval $(call revb_fault_rule,$(fault))))
