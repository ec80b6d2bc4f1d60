# scan shift through every chain of a placed or routed netlist

SCAN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SCAN_BUILD := $(abspath $(or $(BUILD),$(SCAN_ROOT)/build))
SCAN_NETLIST ?= $(SCAN_BUILD)/pnr/xch_placed.v
SCAN_CHAINS ?= $(SCAN_BUILD)/pnr/xch_scan_chains.txt
SCAN_DIR ?= $(SCAN_BUILD)/scan_shift
SCAN_SEED ?= 1
SCAN_THREADS ?= 4
SCAN_TIMEOUT ?= 1800
FLOW_HOME ?= /opt/orfs/flow

# The netlist carries no delays, so the models' paths and checks are off, and
# the generated cell copy gives each flop and latch a small output delay.
SCAN_SIM = timeout $(SCAN_TIMEOUT) poppy sim --threads $(SCAN_THREADS) --build-threads $(SCAN_THREADS) \
	-nospecify --timescale 1ps/10fs --seed $(SCAN_SEED)

.PHONY: scan-shift scan-shift-bad

scan-shift:
	@mkdir -p $(SCAN_DIR)
	@status=0; \
	python3 $(SCAN_ROOT)/scripts/scan_shift.py prepare $(SCAN_NETLIST) $(SCAN_CHAINS) --dir $(SCAN_DIR) \
		--models $(FLOW_HOME)/platforms/asap7/verilog/stdcell --sram-models $(SCAN_ROOT)/sim \
		> $(SCAN_DIR)/prepare.log 2>&1 || status=$$?; \
	grep -v '^MISS' $(SCAN_DIR)/prepare.log; \
	if [ $$status -ne 0 ]; then echo "FAIL scan_shift: the simulation inputs were not made"; exit 1; fi
	@status=0; start=$$(date +%s); \
	$(SCAN_SIM) --top scan_shift_tb -I $(SCAN_DIR) -f $(SCAN_DIR)/files.f $(SCAN_ROOT)/tests/scan_shift/scan_shift_tb.sv \
		+seed=$(SCAN_SEED) > $(SCAN_DIR)/sim.log 2>&1 || status=$$?; \
	echo "simulation: $$(( $$(date +%s) - start )) s, exit status $$status"; \
	grep -v '^trace ' $(SCAN_DIR)/sim.log | tail -n 40 | cut -c1-200; \
	python3 $(SCAN_ROOT)/scripts/scan_shift.py judge --dir $(SCAN_DIR) --log $(SCAN_DIR)/sim.log --status $$status

# one chain broken in a copy of the netlist
scan-shift-bad:
	$(SCAN_ROOT)/tests/scan_shift/broken_chain.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(SCAN_BUILD)/scan_shift_bad
