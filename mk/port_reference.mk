# Port budgets' reference
# The register that the top's constraints count the port budgets from, and
# its clock arrival at SS and FF in both modes, measured on the top's
# sign-off run as sign-off times it (the partitions as the views that run
# read), against the arrival that the integration notes give the projector
# for the grade. The worst ingress and egress slacks are shown beside it.
CHECK_GRADE ?= $(if $(filter dual,$(VARIANT)),dual-lane grade,revision A)
CHECK_TOP_VIEWS ?= $(if $(filter dual,$(VARIANT)),$(BUILD)/handoff,$(VIEWS))
# The notes give the arrival to 0.1 ps from the same run, so 1 ps passes
# a true figure and fails one taken from other registers.
PORT_REFERENCE_BOUND := 1

port_reference = python3 checks/port_reference.py --bound $(PORT_REFERENCE_BOUND) --notes doc/integration.rst \
	--signoff $(1) --netlist $(1)/layout/final.v --parasitics .=$(1)/parasitics/{corner}.spef \
	$(foreach level,$(PARTITIONS),--view $(2)/$(level)/$(level)_{corner}.lib) \
	$(foreach mode,func shift,--sdc $(mode)=constraints/vue_top.$(mode).sdc)

.PHONY: check-port-reference
checks: check-port-reference

check-port-reference:
	mkdir -p $(CHECKS)/port_reference
	$(call port_reference,$(CHECK_RUN_vue_top),$(CHECK_TOP_VIEWS)) --grade "$(CHECK_GRADE)" \
		--out $(CHECKS)/port_reference | tee $(CHECKS)/port_reference.txt
