# Hand-off views for chip integration, from the final databases

HANDOFF := $(BUILD)/handoff
HANDOFF_LOGS := $(BUILD)/handoff-logs
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
# The README states the views' interface revision, A (release 1.2's) unless
# this names another.
HANDOFF_REVISION ?=

.PHONY: handoff handoff-check

# A level's parasitics and netlist come from its whole sign-off run, or from
# the run that HANDOFF_SIGNOFF_<level> names (an --only parasitics run, say,
# while the whole one is still to come).
handoff_run = $(or $(HANDOFF_SIGNOFF_$(1)),$(BUILD)/signoff/$(1))

# The level's layout folder, synthesized netlist and GDS, which
# HANDOFF_LAYOUT_<level>, HANDOFF_NETLIST_<level> and HANDOFF_GDS_<level>
# can name instead (revision B's hub, and its engine GDS).
handoff_layout = $(or $(HANDOFF_LAYOUT_$(1)),$(BUILD)/layout/$(1))
handoff_netlist = $(or $(HANDOFF_NETLIST_$(1)),$(BUILD)/synth/$(1)/netlist.v)
handoff_gds = $(or $(HANDOFF_GDS_$(1)),$(call handoff_layout,$(1))/final.gds)

handoff_spef = $(call handoff_run,$(1))/parasitics/$(2).spef
handoff_source = $(HANDOFF_LOGS)/$(1).source
handoff_partition_libs = $(if $(filter vue_top,$(1)),$(foreach level,$(PARTITIONS),$(HANDOFF)/$(level)/$(level)_$(2).lib))

HANDOFF_FILES := $(HANDOFF)/vue_top/vue_top.gds \
	$(foreach level,$(LEVELS),$(addprefix $(HANDOFF)/$(level)/$(level),.lef .v \
		$(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib _$(corner).spef) \
		$(foreach mode,$(HANDOFF_MODES),.$(mode).sdc)))

handoff: $(HANDOFF)/README.rst

# The level's final layout and its sign-off run
# Their files are read, never made here: the stamp holds a hash of them, so
# that a rebuilt database or a new run redoes the views, and no layout stage
# is started by this fragment.
handoff_inputs = $(addprefix $(call handoff_layout,$(1))/,final.odb final.def) $(call handoff_gds,$(1)) \
	$(addprefix $(call handoff_run,$(1))/,report.json layout/final.v $(foreach corner,$(HANDOFF_CORNERS),parasitics/$(corner).spef))

define handoff_source_rules
$(HANDOFF_LOGS)/stamps/$(1).sha: FORCE
	@for file in $(call handoff_inputs,$(1)); do test -s $$$$file || { echo "handoff: $$$$file is missing" >&2; exit 1; }; done
	$$(call stamp,$(call handoff_inputs,$(1)))

$(call handoff_source,$(1)): $(HANDOFF_LOGS)/stamps/$(1).sha flow/handoff/signoff_source.py
	python3 flow/handoff/signoff_source.py --level $(1) --report $(call handoff_run,$(1))/report.json \
		$(call handoff_layout,$(1))/final.def --if-read $(call handoff_gds,$(1)) > $$@.new
	mv -f $$@.new $$@
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_source_rules,$(level))))

# The engine's port delays, written as read at SS and FF together, count
# from one register for both corners. It is renamed to the top register
# nearest, at each corner, to the one that the top's sign-off run counted
# from there, on that run's netlist and extraction with the partitions'
# hand-off views.
handoff_reference = python3 flow/handoff/reference_register.py --signoff $(call handoff_run,vue_top) \
	$(foreach level,$(PARTITIONS),--view $(HANDOFF)/$(level)/$(level)_{corner}.lib) \
	--sdc constraints/vue_top.func.sdc --out $(2) $(1) | tee $(2).txt

# views written by the layout tool from the final database, one session each
define handoff_view_rules
$(HANDOFF)/$(1)/$(1).lef: $(call handoff_source,$(1)) flow/handoff/views.tcl
	mkdir -p $$(@D) $(HANDOFF_LOGS)
	$$(call run_stage,$(1),flow/handoff/views.tcl,$(call handoff_layout,$(1)),$(call handoff_netlist,$(1)),-,$(HANDOFF_LOGS)/$(1).lef.log,FLOW_VIEW=lef FLOW_HANDOFF=$$(@D) FLOW_ABSTRACTS=$(HANDOFF) FLOW_SUPPLY_PIN_LAYERS="$(if $(filter vue_top,$(1)),M8 M9,none)")
	test -s $$@

$(foreach corner,$(HANDOFF_CORNERS),
$(HANDOFF)/$(1)/$(1)_$(corner).lib: $(call handoff_source,$(1)) $(call handoff_partition_libs,$(1),$(corner)) constraints/$(1).layout.sdc flow/handoff/views.tcl
	mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/handoff/views.tcl,$(call handoff_layout,$(1)),$(call handoff_netlist,$(1)),constraints/$(1).layout.sdc,$(HANDOFF_LOGS)/$(1)_$(corner).lib.log,FLOW_VIEW=$(corner) FLOW_HANDOFF=$$(@D) FLOW_ABSTRACTS=$(HANDOFF) FLOW_SPEF=$(call handoff_spef,$(1),$(corner)))
	test -s $$@

$(HANDOFF)/$(1)/$(1)_$(corner).spef: $(call handoff_source,$(1))
	mkdir -p $$(@D)
	cp $(call handoff_spef,$(1),$(corner)) $$@
)

$(foreach mode,$(HANDOFF_MODES),
$(HANDOFF)/$(1)/$(1).$(mode).sdc: $(call handoff_source,$(1)) $(call handoff_partition_libs,$(1),SS) $(call handoff_partition_libs,$(1),FF) constraints/$(1).$(mode).sdc flow/handoff/views.tcl \
		$(if $(filter vue_top,$(1)),flow/handoff/reference_register.py flow/handoff/reference_register.tcl)
	mkdir -p $$(@D)
	$$(call run_stage,$(1),flow/handoff/views.tcl,$(call handoff_layout,$(1)),$(call handoff_netlist,$(1)),constraints/$(1).$(mode).sdc,$(HANDOFF_LOGS)/$(1).$(mode).sdc.log,FLOW_VIEW=$(mode) FLOW_HANDOFF=$$(@D) FLOW_ABSTRACTS=$(HANDOFF) FLOW_SPEF=$(call handoff_spef,$(1),SS))
	test -s $$@
	$(if $(filter vue_top,$(1)),$$(call handoff_reference,$$@,$(HANDOFF_LOGS)/$(1).$(mode).reference))
)
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_view_rules,$(level))))

# netlists as sign-off wrote them from the final DEF, which the parasitics
# name; the engine's file holds every level
$(foreach level,$(PARTITIONS),$(eval $(HANDOFF)/$(level)/$(level).v: $(call handoff_source,$(level)) ; \
	mkdir -p $$(@D) && cp $(call handoff_run,$(level))/layout/final.v $$@))

$(HANDOFF)/vue_top/vue_top.v: $(foreach level,$(LEVELS),$(call handoff_source,$(level)))
	mkdir -p $(@D)
	cat $(foreach level,vue_top $(PARTITIONS),$(call handoff_run,$(level))/layout/final.v) > $@

$(HANDOFF)/vue_top/vue_top.gds: $(call handoff_source,vue_top)
	mkdir -p $(@D)
	cp $(call handoff_gds,vue_top) $@

$(HANDOFF)/README.rst: $(HANDOFF_FILES) flow/handoff/readme.py
	python3 flow/handoff/readme.py --handoff $(HANDOFF) $(foreach level,$(LEVELS),--source $(call handoff_source,$(level)))$(if $(HANDOFF_REVISION), --revision $(HANDOFF_REVISION)) > $@.new
	mv -f $@.new $@
	@echo "handoff: $$(ls $(HANDOFF)/*/* | wc -l) views in $(HANDOFF)"

# The top timed on the partitions' timing views against the same engine
# timed flat, on the worst paths of each, and every tile copy on its own
# port paths. VIEW_CHECK_VIEWS picks the views: the hand-off's by default,
# or the top's own (VIEW_CHECK_VIEWS=$(VIEWS)). The top's own come from the
# layout's extraction, which put 16% more capacitance on some gated clock
# nets of the tile than sign-off's, so two boundary paths of release 1.1
# differed from flat timing by 2.07 and 2.30 ps on them and by 0.19 and
# 0.45 ps on the hand-off views.
VIEW_CHECK_VIEWS ?= $(HANDOFF)
VIEW_CHECK_OUT ?= $(BUILD)/handoff-check
# Views written on sign-off's parasitics came within 1.4 ps of flat timing,
# and views from an extraction without via resistance 3 ps off, so 2 ps
# passes the first and catches the second.
VIEW_CHECK_TOLERANCE ?= 2
# The projector's clock arrival is the grade's. One register serves both
# corners in the hand-off SDC, and the nearest lay 0.5 ps (revisions A
# and B) and 1.4 ps (dual-lane grade) from the sign-off run's at a corner,
# so it is held to 2 ps where the sign-off run's own is held to 1.
HANDOFF_GRADE = $(if $(filter dual,$(HANDOFF_REVISION)),dual-lane grade,revision $(or $(HANDOFF_REVISION),A))
HANDOFF_REFERENCE_BOUND := 2

handoff-check: $(foreach level,$(PARTITIONS),$(foreach corner,SS FF,$(VIEW_CHECK_VIEWS)/$(level)/$(level)_$(corner).lib))
	mkdir -p $(VIEW_CHECK_OUT)
	python3 flow/handoff/view_check.py --out $(VIEW_CHECK_OUT) --tolerance $(VIEW_CHECK_TOLERANCE) \
		$(foreach level,vue_top $(PARTITIONS),--netlist $(call handoff_run,$(level))/layout/final.v) \
		$(foreach pair,$(CHECK_INSTANCES),--parasitics $(word 1,$(subst =, ,$(pair)))=$(call handoff_spef,$(word 2,$(subst =, ,$(pair))),{corner})) \
		$(foreach level,$(PARTITIONS),--view $(VIEW_CHECK_VIEWS)/$(level)/$(level)_{corner}.lib) \
		$(foreach pair,$(filter-out .=%,$(CHECK_INSTANCES)),--partition $(word 1,$(subst =, ,$(pair)))) \
		$(foreach tile,0 1 2 3,--tile u_tile$(tile)) \
		$(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=constraints/vue_top.$(mode).sdc) --corner SS --corner FF \
		| tee $(VIEW_CHECK_OUT)/view_check.txt
	$(call port_reference,$(call handoff_run,vue_top),$(VIEW_CHECK_VIEWS)) --grade "$(HANDOFF_GRADE)" \
		$(foreach mode,$(HANDOFF_MODES),--named $(HANDOFF)/vue_top/vue_top.$(mode).sdc) --named-bound $(HANDOFF_REFERENCE_BOUND) \
		--out $(VIEW_CHECK_OUT)/port_reference | tee $(VIEW_CHECK_OUT)/port_reference.txt

# Revision B
# The tile keeps release 1.2's layout and run, and the top its layout with
# the ECO hub's GDS assembled in. The hub is the ECO's, and both it and the
# top have revision B's own runs. Each target is a make of the rules above
# with these settings, into folders of its own under build/revb.
REVB_HANDOFF := $(BUILD)/revb/handoff
REVB_HANDOFF_SETTINGS := HANDOFF=$(REVB_HANDOFF) HANDOFF_LOGS=$(BUILD)/revb/handoff-logs HANDOFF_REVISION=B \
	VIEW_CHECK_OUT=$(BUILD)/revb/handoff-check \
	HANDOFF_LAYOUT_vue_hub=$(BUILD)/revb/layout/vue_hub HANDOFF_NETLIST_vue_hub=$(BUILD)/revb/synth/vue_hub/netlist.v \
	HANDOFF_SIGNOFF_vue_hub=$(BUILD)/signoff/vue_hub_revb \
	HANDOFF_GDS_vue_top=$(BUILD)/revb/layout/vue_top/final.gds HANDOFF_SIGNOFF_vue_top=$(BUILD)/signoff/vue_top_revb

# The partitions' LEF and timing views are what revision B's top is timed
# on, so they are made from the partitions' runs alone, ahead of the top's.
REVB_PARTITION_VIEWS := $(foreach level,$(PARTITIONS),\
	$(addprefix $(REVB_HANDOFF)/$(level)/$(level),.lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib)))

.PHONY: handoff-revb revb-partition-views handoff-check-revb

handoff-revb:
	$(MAKE) handoff $(REVB_HANDOFF_SETTINGS)

revb-partition-views:
	$(MAKE) $(REVB_PARTITION_VIEWS) $(REVB_HANDOFF_SETTINGS)

handoff-check-revb:
	$(MAKE) handoff-check $(REVB_HANDOFF_SETTINGS)

# Revision B and the dual-lane grade are what integration takes: make
# handoff and make handoff-check build and check their views too, beside
# release 1.2's.
ifeq ($(HANDOFF_REVISION)$(VARIANT),)
handoff: handoff-revb handoff-dual
handoff-check: handoff-check-revb handoff-check-dual
endif
