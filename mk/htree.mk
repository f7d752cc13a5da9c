# H-tree report of every rebuild: the taps (each partition's first clock
# cell), root to the latest register, flat skew and the hub's port
# registers, at SS and FF, flat over the final netlists of the three levels
# with the flow's own extraction of each. The sign-off figures come from
# make checks, on sign-off's extraction. A miss of a target is reported
# here and judged there; a report that cannot be made fails the rebuild.
HTREE_REPORT := $(TOP)/htree_report.txt
HTREE_LEVELS := vue_top vue_tile vue_hub
HTREE_DESIGN = $(foreach level,$(HTREE_LEVELS),--netlist $(BUILD)/layout/$(level)/final.v) \
	$(foreach pair,$(CHECK_INSTANCES),--parasitics $(word 1,$(subst =, ,$(pair)))=$(BUILD)/layout/$(word 2,$(subst =, ,$(pair)))/final.spef)

.PHONY: htree-report
htree-report: $(HTREE_REPORT)

$(HTREE_REPORT): $(foreach level,$(HTREE_LEVELS),$(BUILD)/layout/$(level)/final.def)
	rm -rf $(TOP)/htree_report
	mkdir -p $(TOP)/htree_report
	python3 checks/clock_arrivals.py $(HTREE_DESIGN) --out $(TOP)/htree_report \
		--sdc constraints/vue_top.func.sdc --hub u_hub $(foreach tile,0 1 2 3,--tap u_tile$(tile)) --tap u_hub \
		> $@.new || grep -q '^tap_spread FF' $@.new
	mv $@.new $@
	grep -E '^(tap|tap_spread|latency_max|flat_skew|port_window) ' $@

gds-top: $(HTREE_REPORT)
