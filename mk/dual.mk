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

endif
