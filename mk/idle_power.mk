# idle ratio on the final netlists
# The bench runs on the routed netlists of every level, flat, and the timer
# reads each window's activity with each level's extracted parasitics. The
# inputs are copied first, since the sign-off runs rewrite their folders.
IDLE_FINAL ?= $(CHECKS)/idle_final/run
IDLE_FINAL_REPORT ?= $(CHECKS)/idle_power_final.txt
IDLE_FINAL_CORNER ?= TT
IDLE_FINAL_NETLIST_vue_top ?= $(BUILD)/signoff/vue_top/layout/final.v
IDLE_FINAL_NETLIST_vue_tile ?= $(BUILD)/signoff/vue_tile/layout/final.v
IDLE_FINAL_NETLIST_vue_hub ?= $(BUILD)/signoff/vue_hub/layout/final.v
IDLE_FINAL_SPEF_vue_top ?= $(BUILD)/signoff/vue_top/parasitics/$(IDLE_FINAL_CORNER).spef
IDLE_FINAL_SPEF_vue_tile ?= $(BUILD)/signoff/vue_tile/parasitics/$(IDLE_FINAL_CORNER).spef
IDLE_FINAL_SPEF_vue_hub ?= $(BUILD)/signoff/vue_hub/parasitics/$(IDLE_FINAL_CORNER).spef
# clock gates of the top whose enables are tied high in the copies, for a run
# on a bad input
IDLE_FINAL_HOLD_ON ?=

IDLE_FINAL_SOURCES = $(macro_models) $(CHECK_RTL)/vue_pkg.sv $(BENCH_FILES) checks/harness/vue_power_probe.sv
IDLE_FINAL_PROBE := vue_power_probe
IDLE_FINAL_SCOPE := vue_power_probe.bench.dut

.PHONY: check-idle-power-final

check-idle-power-final:
	rm -rf $(IDLE_FINAL)
	mkdir -p $(IDLE_FINAL) $(dir $(IDLE_FINAL_REPORT))
	python3 checks/idle_power_inputs.py \
		$(foreach level,vue_top vue_tile vue_hub,--level $(level)=$(IDLE_FINAL_NETLIST_$(level))) \
		$(foreach level,vue_top vue_tile vue_hub,--spef $(level)=$(IDLE_FINAL_SPEF_$(level))) \
		$(addprefix --source ,$(IDLE_FINAL_SOURCES)) --cells $(CELL_MODELS) \
		$(foreach gate,$(IDLE_FINAL_HOLD_ON),--hold-on '$(gate)') --out $(IDLE_FINAL)

# both windows at once, each its own run of the workload
	for window in busy idle; do \
		( $(call gate_probe,$(IDLE_FINAL)/sim,$(IDLE_FINAL_PROBE),$(IDLE_FINAL_SCOPE),+test=workload \
			+period_ns=$(BENCH_PERIOD) +window=$$window +dump=$(abspath $(IDLE_FINAL))/$$window.vcd,$(IDLE_FINAL)/$$window.log) ) & \
	done; wait
	tail -n 3 $(IDLE_FINAL)/busy.log $(IDLE_FINAL)/idle.log

	python3 checks/idle_power.py --netlist-activity --record $(IDLE_FINAL)/inputs/record.txt \
		$(foreach level,vue_top vue_tile vue_hub,--netlist $(IDLE_FINAL)/inputs/$(level).v) \
		$(foreach pair,$(CHECK_INSTANCES),--parasitics $(word 1,$(subst =, ,$(pair)))=$(IDLE_FINAL)/inputs/$(word 2,$(subst =, ,$(pair))).spef) \
		--vcd-scope $(subst .,/,$(IDLE_FINAL_SCOPE)) \
		--corner $(IDLE_FINAL_CORNER) --sdc constraints/vue_top.func.sdc --out $(IDLE_FINAL)/power \
		--busy $(IDLE_FINAL)/busy.vcd $(IDLE_FINAL)/busy.log --idle $(IDLE_FINAL)/idle.vcd $(IDLE_FINAL)/idle.log \
		| tee $(IDLE_FINAL_REPORT)

# The measured ratio joins the project's own checks.
checks: check-idle-power-final
