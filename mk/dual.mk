# The dual-lane derivative: two lanes a tile, revision B's status counts,
# new base layers at every level
#
# Its sources are copies of the locked RTL, model and bench with revision
# B's patches and the derivative's applied in that order. Everything else
# runs the released rules in a make of its own, with VARIANT=dual and its
# build folder under build/dual, so that each script takes the variant as a
# setting.

ifeq ($(VARIANT),)

DUAL_BUILD := $(BUILD)/dual
DUAL_SRC := $(DUAL_BUILD)/src
DUAL_LOCKED := $(wildcard rtl/*.sv model/*.sv tb/*.sv)
DUAL_PATCHES := eco/revb_rtl.patch eco/revb_model.patch eco/revb_tb.patch eco/dual_rtl.patch \
	$(wildcard eco/dual_model.patch eco/dual_tb.patch)
DUAL_MAKE = $(MAKE) VARIANT=dual BUILD=$(DUAL_BUILD)

.PHONY: dual dual-src dual-synth dual-sim

dual-src: $(DUAL_SRC)/done

$(STAMPS)/dual-src.sha: FORCE
	$(call stamp,$(DUAL_LOCKED) $(DUAL_PATCHES) mk/dual.mk)

# Each patch goes in with no fuzz in a scratch tree named by the shell's
# process number, and the tree replaces the copies only once all applied.
$(DUAL_SRC)/done: $(STAMPS)/dual-src.sha
	work=$(DUAL_BUILD)/src.work.$$$$ && rm -rf $$work && mkdir -p $$work && \
	cp --parents $(DUAL_LOCKED) $$work && \
	for patch in $(DUAL_PATCHES); do \
		(cd $$work && patch -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$$patch < /dev/null) || exit 1; \
	done && \
	rm -rf $(DUAL_SRC) && mv $$work $(DUAL_SRC) && touch $@

# first synthesis and the bench, by the released rules
dual-synth: dual-src
	$(DUAL_MAKE) synth

dual-sim: dual-src
	$(DUAL_MAKE) sim

# any other target of the released rules on the derivative: dual-TARGET
# (dual-place-tile, dual-layout, dual-signoff-early-vue_tile, ...), or
# make dual DUAL_TARGETS="FILES" for files under build/dual
dual-%: dual-src
	$(DUAL_MAKE) $*

dual: dual-src
	$(DUAL_MAKE) $(DUAL_TARGETS)

# sign-off
# The partitions' runs, their views written from those runs' parasitics
# (the hand-off's LEF and timing views), the top's run on them, and the
# own checks, each a make of the derivative's own. signoff-dual runs them
# one after the other, as make signoff does beside the other variants.
DUAL_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),\
	$(addprefix $(DUAL_BUILD)/handoff/$(level)/$(level),.lef $(foreach corner,SS TT FF,_$(corner).lib)))

.PHONY: signoff-dual signoff-dual-partitions dual-partition-views signoff-dual-top checks-dual handoff-dual handoff-check-dual

signoff-dual-partitions: dual-src
	$(DUAL_MAKE) -k $(addprefix signoff-,$(PARTITIONS))

dual-partition-views: dual-src
	$(DUAL_MAKE) HANDOFF_REVISION=dual $(DUAL_PARTITION_VIEWS)

signoff-dual-top: dual-src
	$(DUAL_MAKE) signoff-vue_top

checks-dual: dual-src
	$(DUAL_MAKE) -k checks

handoff-dual: dual-src
	$(DUAL_MAKE) HANDOFF_REVISION=dual handoff

handoff-check-dual: dual-src
	$(DUAL_MAKE) HANDOFF_REVISION=dual handoff-check

signoff-dual:
	status=0; $(MAKE) dual-layout || status=1; \
	$(MAKE) signoff-dual-partitions || status=1; \
	$(MAKE) dual-partition-views || status=1; \
	$(MAKE) signoff-dual-top || status=1; \
	$(MAKE) checks-dual || status=1; exit $$status

# CI on the derivative, in one make so that no two write its build at once
.PHONY: ci-dual
ci-dual: dual-src
	$(DUAL_MAKE) signoff-design sim sim-xreset signoff-mutants-vue_top signoff-coverage-vue_top place-tile equiv \
		signoff-early floorplan-check

# The derivative's bench on its planted bugs (tests/dual): each patch goes
# into a copy of the sources, and some run of the bench must fail.
DUAL_FAULTS := $(wildcard tests/dual/*.patch)
DUAL_FAULT_DIR := $(DUAL_BUILD)/faults

.PHONY: dual-sim-faults $(addprefix dual-sim-fault-,$(basename $(notdir $(DUAL_FAULTS))))

dual-sim-faults: $(addprefix dual-sim-fault-,$(basename $(notdir $(DUAL_FAULTS))))

define dual_fault_rule
dual-sim-fault-$(basename $(notdir $(1))): dual-sim
	rm -rf $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))
	mkdir -p $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/tree
	cp -r --parents $(DUAL_SRC)/rtl $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/tree
	cd $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/tree && \
		patch -p1 -F0 -N --no-backup-if-mismatch -i $(CURDIR)/$(1) < /dev/null
	sed 's#^$(DUAL_SRC)/rtl/#$(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/tree/$(DUAL_SRC)/rtl/#' $(DUAL_BUILD)/sim/files.f \
		> $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/files.f
	! cmp -s $(DUAL_BUILD)/sim/files.f $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/files.f
	cp $(DUAL_BUILD)/sim/runs.txt $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/
	if $$(call run_bench,$$(BENCH_TOP),$(DUAL_FAULT_DIR)/$(basename $(notdir $(1))),$$(BENCH_PERIOD)) \
		> $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/bench.log 2>&1; then \
		echo "$$@: the derivative's bench passed with $(1) planted" >&2; exit 1; fi
	grep -H '^BENCH FAIL' $(DUAL_FAULT_DIR)/$(basename $(notdir $(1)))/run*.log
endef
$(foreach fault,$(DUAL_FAULTS),$(eval $(call dual_fault_rule,$(fault))))

endif
