# Revision B: the hub's functional ECO on release 1.2's routed database
#
# The patched RTL (mk/revb_src.mk) is synthesised as release 1.2's hub was;
# flow/eco/hub_patch.py finds the registers whose fan-in cones changed and
# the new ones, and writes the database edits; the ECO stage makes them on
# the released final database, legalises the new cells with every other
# cell locked and routes the touched nets; the finish stage fills, writes
# and extracts as for any partition. The tiles and the top keep their
# layouts: revision B's engine GDS is the top's release 1.2 layout
# assembled with the ECO hub.

REVB := $(BUILD)/revb
REVB_SRC ?= $(REVB)/src
REVB_HUB := $(REVB)/layout/vue_hub
REVB_VIEWS := $(REVB)/views
REVB_TOP := $(REVB)/layout/vue_top
REVB_HUB_DESIGN := designs/revb/vue_hub.json
revb_hub_sources = $(call json_list,$(REVB_HUB_DESIGN),["files"])
REVB_HUB_PATCHED := $(REVB_SRC)/rtl/vue_hub_packer.sv
RELEASED_HUB := $(BUILD)/layout/vue_hub

.PHONY: revb-synth eco-hub revb-layout revb-views revb-picture

# synthesis of the patched hub, with release 1.2's script and Vt list
$(STAMPS)/revb-synth-vue_hub.sha: $(REVB_HUB_PATCHED) FORCE
	$(call stamp,$(revb_hub_sources) $(REVB_HUB_DESIGN) constraints/vue_hub.func.sdc tools/synth.tcl \
		tools/count_cells.sh tools/tools.mk mk/revb_eco.mk,$(call synth_vts,vue_hub))

$(REVB)/synth/vue_hub/netlist.v: $(STAMPS)/revb-synth-vue_hub.sha
	rm -rf $(@D)
	mkdir -p $(@D)
	printf '%s\n' $(revb_hub_sources) > $(@D)/sources.txt
	$(call synthesize,vue_hub,$(@D),constraints/vue_hub.func.sdc,$(@D)/sources.txt,,$(call synth_vts,vue_hub))
	$(call count_cells,vue_hub,$(@D),$(@D)/counts.tsv)
	cat $(@D)/counts.tsv

revb-synth: $(REVB)/synth/vue_hub/netlist.v

# the patch: cones of the changed and new registers, swept gates, scan
# links of the new flops (patch.txt lists every cell added and removed)
REVB_PATCH_INPUTS = $(REVB)/synth/vue_hub/netlist.v $(BUILD)/synth/vue_hub/netlist.v \
	$(addprefix $(RELEASED_HUB)/,final.v final.def scan_chains.txt) \
	flow/eco/hub_patch.py flow/eco/cones.py flow/eco/netlist.py

$(STAMPS)/revb-patch.sha: $(REVB)/synth/vue_hub/netlist.v $(RELEASED_HUB)/final.def FORCE
	$(call stamp,$(REVB_PATCH_INPUTS))

$(REVB_HUB)/patch.tcl: $(STAMPS)/revb-patch.sha
	mkdir -p $(@D)
	python3 flow/eco/hub_patch.py --old $(BUILD)/synth/vue_hub/netlist.v --new $(REVB)/synth/vue_hub/netlist.v \
		--layout $(RELEASED_HUB)/final.v --def $(RELEASED_HUB)/final.def --chains $(RELEASED_HUB)/scan_chains.txt \
		--tcl $@.new --chains-out $(REVB_HUB)/scan_chains.txt --report $(REVB_HUB)/patch.txt
	mv -f $@.new $@

# the ECO stage on the released final database, then the finish stage
$(STAMPS)/revb-eco.sha: $(REVB_HUB)/patch.tcl FORCE
	$(call stamp,$(REVB_HUB)/patch.tcl $(RELEASED_HUB)/final.def $(RELEASED_HUB)/final.spef flow/eco/hub_eco.tcl \
		$(filter-out flow/common/route.tcl flow/common/eco.tcl,$(wildcard flow/common/*.tcl)) \
		flow/vue_hub/setup.tcl flow/vue_hub/clock.tcl constraints/vue_hub.layout.sdc constraints/vue_hub.func.sdc tools/tools.mk)

$(REVB_HUB)/9_eco.def: $(STAMPS)/revb-eco.sha
	$(call run_stage,vue_hub,flow/eco/hub_eco.tcl,$(REVB_HUB),$(REVB)/synth/vue_hub/netlist.v,constraints/vue_hub.layout.sdc,\
		$(REVB_HUB)/9_eco.log,FLOW_ECO_START=$(RELEASED_HUB)/final.odb FLOW_ECO_START_SPEF=$(RELEASED_HUB)/final.spef \
		FLOW_ECO_PATCH=$(REVB_HUB)/patch.tcl)
	test -s $@

$(REVB_HUB)/final.def: $(REVB_HUB)/9_eco.def flow/common/finish.tcl
	$(call run_stage,vue_hub,flow/common/finish.tcl,$(REVB_HUB),$(REVB)/synth/vue_hub/netlist.v,constraints/vue_hub.layout.sdc,\
		$(REVB_HUB)/final.log,FLOW_FINISH_SOURCE=9_eco)
	test -s $@

$(REVB_HUB)/final.gds: $(REVB_HUB)/final.def flow/common/gds_merge.py
	$(call merge_gds,$<,$@,vue_hub,$(KIT_LAYOUT)/KLayout/asap7.lyt,\
		$(KIT_LAYOUT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LAYOUT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(addprefix $(KIT_LAYOUT)/lef/,$(addsuffix .lef,$(notdir $(basename $(macro_models))))),\
		$(foreach vt,R L SL,$(KIT_LAYOUT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds),$(@D)/gds.log)

# the ECO hub's layout views, one session each, as release 1.2's
define revb_view_rule
$(REVB_VIEWS)/vue_hub/vue_hub$(1): $(REVB_HUB)/final.def
	mkdir -p $$(@D)
	$$(call run_stage,vue_hub,flow/common/abstract.tcl,$(REVB_HUB),$(REVB)/synth/vue_hub/netlist.v,constraints/vue_hub.layout.sdc,\
		$(REVB_HUB)/view$(1).log,FLOW_VIEW=$(2) FLOW_VIEWS=$(REVB_VIEWS)/vue_hub FLOW_ABSTRACT_SOURCE=final)
	test -s $$@
endef
$(eval $(call revb_view_rule,.lef,lef))
$(foreach corner,SS TT FF,$(eval $(call revb_view_rule,_$(corner).lib,$(corner))))
REVB_HUB_VIEWS := $(addprefix $(REVB_VIEWS)/vue_hub/vue_hub,.lef _SS.lib _TT.lib _FF.lib)

revb-views: $(REVB_HUB_VIEWS)
eco-hub: $(REVB_HUB)/final.gds $(REVB_HUB_VIEWS)

# revision B's engine: release 1.2's top layout with the ECO hub's GDS. The
# top's DEF is release 1.2's, read with the ECO hub's abstract and written
# again by the layout tool (flow/eco/top_revb.tcl).
$(REVB_TOP)/final.def: $(TOP)/final.def $(REVB_VIEWS)/vue_hub/vue_hub.lef $(VIEWS)/vue_tile/vue_tile.lef flow/eco/top_revb.tcl
	mkdir -p $(@D)
	$(call run_stage,vue_top,flow/eco/top_revb.tcl,$(REVB_TOP),$(BUILD)/synth/vue_top/netlist.v,-,$(REVB_TOP)/final.log,\
		FLOW_TOP_DEF=$(TOP)/final.def FLOW_VIEW_vue_tile=$(VIEWS)/vue_tile/vue_tile.lef FLOW_VIEW_vue_hub=$(REVB_VIEWS)/vue_hub/vue_hub.lef)
	test -s $@

$(REVB_TOP)/final.gds: $(REVB_TOP)/final.def $(REVB_HUB)/final.gds $(BUILD)/layout/vue_tile/final.gds \
		$(REVB_VIEWS)/vue_hub/vue_hub.lef flow/common/assemble_gds.py flow/common/gds_merge.py
	mkdir -p $(@D)
	python3 flow/common/assemble_gds.py $(REVB_TOP)/final.def $@ vue_top $(KIT_LAYOUT)/KLayout/asap7.lyt \
		$(KIT_LAYOUT)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(KIT_LAYOUT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(addprefix $(KIT_LAYOUT)/lef/,$(addsuffix .lef,$(notdir $(basename $(macro_models))))) \
		$(VIEWS)/vue_tile/vue_tile.lef $(REVB_VIEWS)/vue_hub/vue_hub.lef \
		-- $(foreach vt,R L SL,$(KIT_LAYOUT)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
		-- $(BUILD)/layout/vue_tile/final.gds $(REVB_HUB)/final.gds > $(REVB_TOP)/gds.log 2>&1 \
		|| { cat $(REVB_TOP)/gds.log; exit 1; }; tail -1 $(REVB_TOP)/gds.log

revb-layout: eco-hub $(REVB_TOP)/final.gds

# picture of the ECO hub for the run record: cells from the final DEF, the
# ECO's own in red
revb-picture: $(REVB_HUB)/final.def flow/eco/picture.py
	$(PYTHON_EXE) flow/eco/picture.py $(REVB_HUB)/final.def $(REVB_HUB)/9_eco_cells.txt runs/vue_hub_revb_eco.png 1600 \
		$(foreach vt,R L SL,$(KIT_LAYOUT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
		$(addprefix $(KIT_LAYOUT)/lef/,$(addsuffix .lef,$(notdir $(basename $(macro_models)))))
