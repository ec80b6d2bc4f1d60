SHELL := /bin/bash
BUILD ?= build
SIGNOFF_CONFIG := signoff/xch.toml
PNR_SDC := $(abspath constraints/xch_flow.sdc)

.PHONY: all ci signoff-ci early check-floorplan signoff cases unit-picture

all: place

# tool recipes: synthesis, place and route, simulation, equivalence
include tools/tools.mk

# protocol models, outside CI
include model/murphi/model.mk

PLACED_DEF := $(BUILD)/pnr/xch_placed.def

ci: signoff-ci place equiv-place early check-floorplan

signoff-ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff-ci -j 8

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DEF) --out $(BUILD)/signoff-early

check-floorplan: place
	python3 scripts/check_floorplan.py $(PLACED_DEF) flow/config.mk $(BUILD)/pnr/xch_scan_chains.txt

cases:
	python3 model/gen_cases.py --check

# units, macros and the upper clock tree of a routed layout
DEF ?= $(FINAL_RESULTS)/6_final.def
PICTURE ?= $(BUILD)/units.png

unit-picture:
	@mkdir -p $(dir $(PICTURE)) && rm -f $(PICTURE)
	DEF=$(abspath $(DEF)) PICTURE=$(abspath $(PICTURE)) FLOW_HOME=$(FLOW_HOME) QT_QPA_PLATFORM=offscreen \
		openroad -threads 4 -gui -exit scripts/unit_picture.tcl
	@test -s $(PICTURE) || { echo "no picture written"; exit 1; }

# The whole sign-off: the block from synthesis to GDS through the timing ECO,
# the project's own checks of the targets that the sign-off command does not
# measure, then every check of the sign-off command. The flow's own timing is
# among the own checks, since the sign-off extraction prices the clock lines'
# wide rule at the least width. Each own check runs
# whatever the others give; the target fails if any of them or the sign-off
# run fails. Reports are in $(BUILD)/own-checks and $(BUILD)/signoff/xch.
OWN_CHECKS = own-floorplan own-slvt own-clock own-timing own-scan

.PHONY: signoff own-checks $(OWN_CHECKS)

own-floorplan: gds
	@mkdir -p $(BUILD)/own-checks
	python3 scripts/check_floorplan.py $(FINAL_RESULTS)/6_final.def flow/config.mk $(PNR_RESULTS)/scan_chains.txt \
		--floorplan $(PNR_RESULTS)/2_floorplan.def 2>&1 | tee $(BUILD)/own-checks/floorplan.txt; exit $${PIPESTATUS[0]}

own-slvt: gds
	@mkdir -p $(BUILD)/own-checks
	python3 scripts/slvt_share.py $(FINAL_RESULTS)/6_final.def 2>&1 | tee $(BUILD)/own-checks/slvt_share.txt; exit $${PIPESTATUS[0]}

own-clock: gds
	@mkdir -p $(BUILD)/own-checks
	$(MAKE) --no-print-directory clock-insertion-final 2>&1 | tee $(BUILD)/own-checks/clock_insertion.txt; exit $${PIPESTATUS[0]}

own-timing: gds
	@mkdir -p $(BUILD)/own-checks
	$(MAKE) --no-print-directory timing-final-check 2>&1 | tee $(BUILD)/own-checks/flow_timing.txt; exit $${PIPESTATUS[0]}

own-scan: gds
	@mkdir -p $(BUILD)/own-checks
	$(MAKE) --no-print-directory scan-shift SCAN_NETLIST=$(FINAL_RESULTS)/6_final.v SCAN_CHAINS=$(PNR_RESULTS)/scan_chains.txt SCAN_DIR=$(abspath $(BUILD))/scan_shift_final \
		2>&1 | tee $(BUILD)/own-checks/scan_shift.txt; exit $${PIPESTATUS[0]}

own-checks: gds
	@failed=""; for check in $(OWN_CHECKS); do \
		$(MAKE) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; echo "own checks passed"

signoff: gds $(VIEWS_DIR)/xch.lef $(VIEW_LIBERTY_GZ)
	@status=0; $(MAKE) --no-print-directory own-checks || status=1; \
	signoff run $(SIGNOFF_CONFIG) -j 6 --record || status=1; \
	exit $$status
