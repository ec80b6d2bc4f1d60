include tools/synth.mk
include tools/pnr.mk
include tools/route.mk
include tools/views.mk
include tools/cts.mk
include tools/sim.mk

# installed tools, checked before anything runs
.PHONY: tools-check
tools-check:
	@for tool in signoff verilator yosys openroad klayout gatesyn laypnr poppy eqcheck; do \
		command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "missing ASAP7 platform in FLOW_HOME"; exit 1; }
include tools/scan.mk
