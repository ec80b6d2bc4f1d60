BUILD ?= build
SIM_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SIM_MODELS := $(sort $(wildcard sim/*.sv))
SIM_TIMEOUT ?= 600
SIM_RUN = timeout $(SIM_TIMEOUT) poppy sim --threads 1 --build-threads 1 --timescale 1ps/10fs

.PHONY: rate-switch xprop

# rate switch, twenty switches with traffic
RATE_SWITCH_DIR := $(BUILD)/rate_switch
RATE_SWITCH_SEED ?= 1
RATE_SWITCH_ARGS ?=

rate-switch:
	@mkdir -p $(RATE_SWITCH_DIR)
	@status=0; \
	$(SIM_RUN) --seed $(RATE_SWITCH_SEED) --top rate_switch_tb $(SIM_RTL) $(SIM_MODELS) tests/rate_switch/rate_switch_tb.sv \
		+seed=$(RATE_SWITCH_SEED) $(RATE_SWITCH_ARGS) > $(RATE_SWITCH_DIR)/rate_switch.log 2>&1 || status=$$?; \
	tail -n 40 $(RATE_SWITCH_DIR)/rate_switch.log; \
	python3 scripts/rate_switch_check.py $(RATE_SWITCH_DIR)/rate_switch.log $$status

# four states from an unknown start
XPROP_DIR := $(BUILD)/xprop
XPROP_SEED ?= 1
XPROP_ARGS ?=

xprop:
	@mkdir -p $(XPROP_DIR)
	@status=0; \
	$(SIM_RUN) --seed $(XPROP_SEED) --top xprop_tb $(SIM_RTL) $(SIM_MODELS) tests/xprop/xprop_tb.sv \
		+seed=$(XPROP_SEED) $(XPROP_ARGS) > $(XPROP_DIR)/xprop.log 2>&1 || status=$$?; \
	tail -n 40 $(XPROP_DIR)/xprop.log; \
	if [ $$status -ne 0 ]; then echo "FAIL xprop: exit status $$status"; exit 1; fi; \
	if [ "$$(grep -c '^PASS xprop$$' $(XPROP_DIR)/xprop.log)" -ne 1 ] || grep -q '^FAIL' $(XPROP_DIR)/xprop.log; then \
		echo "FAIL xprop: no single PASS line"; exit 1; \
	fi
