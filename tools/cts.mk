# clock tree on the placed design, its insertion and skew, and its picture

CTS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CTS_DIR ?= $(abspath $(or $(BUILD),$(CTS_ROOT)/build))/cts
CTS_PLACED ?= $(abspath $(or $(BUILD),$(CTS_ROOT)/build))/pnr/results/asap7/xch/base
CTS_THREADS ?= 4
CTS_TREE ?= $(CTS_ROOT)/flow/clock_tree.tcl
CTS_INSERTION_LIMIT ?= 350
CTS_SKEW_LIMIT ?= 80
FLOW_HOME ?= /opt/orfs/flow

CTS_EXE := $(shell command -v laypnr)
CTS_RESULTS = $(CTS_DIR)/results/asap7/xch/base
CTS_REPORTS = $(CTS_DIR)/reports/asap7/xch/base
CTS_DB ?= $(CTS_RESULTS)/4_clock.odb
CTS_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CTS_ROOT)/flow/config.mk \
	WORK_HOME=$(CTS_DIR) FLOW_HOME=$(FLOW_HOME) NUM_CORES=$(CTS_THREADS) CTS_TREE=$(CTS_TREE)
cts_print = $$($(CTS_ORFS) print-$(1) | sed 's/^[^:]*: //')

# placed design, copied so that the placement results stay untouched
$(CTS_RESULTS)/3_place.odb: $(CTS_PLACED)/3_place.odb $(CTS_PLACED)/3_place.sdc
	@mkdir -p $(CTS_RESULTS)
	cp $(CTS_PLACED)/3_place.odb $(CTS_PLACED)/3_place.sdc $(CTS_RESULTS)/

$(CTS_RESULTS)/4_clock.odb: $(CTS_RESULTS)/3_place.odb $(CTS_TREE) $(CTS_ROOT)/flow/cts_trial.tcl
	$(CTS_ORFS) run OPENROAD_EXE=$(CTS_EXE) RUN_SCRIPT=$(CTS_ROOT)/flow/cts_trial.tcl RUN_LOG_NAME_STEM=4_clock

.PHONY: clock-tree clock-insertion clock-cut clock-image
clock-tree: $(CTS_RESULTS)/4_clock.odb

# Each corner and rate mode is read in a session of its own. The SRAM
# views are typical only, so the typical corner takes them as they are.
clock-insertion: $(CTS_DB)
	@mkdir -p $(CTS_REPORTS)
	PLATFORM_DIR=$(call cts_print,PLATFORM_DIR) python3 $(CTS_ROOT)/scripts/clock_insertion.py --tool $(CTS_EXE) --db $< --threads $(CTS_THREADS) \
		--sdc full=$(CTS_ROOT)/constraints/xch_full.sdc --sdc compat=$(CTS_ROOT)/constraints/xch_compat.sdc \
		--libs "slow=$(call cts_print,SLOW_LIB_FILES)" \
		--libs "typ=$(call cts_print,TC_NLDM_LIB_FILES) $(call cts_print,ADDITIONAL_LIBS)" \
		--libs "fast=$(call cts_print,FAST_LIB_FILES)" \
		--rc $(or $(CTS_RC),$(call cts_print,PLATFORM_DIR)/setRC.tcl) \
		--insertion-limit $(CTS_INSERTION_LIMIT) --skew-limit $(CTS_SKEW_LIMIT) \
		> $(CTS_REPORTS)/clock_insertion.txt; status=$$?; cat $(CTS_REPORTS)/clock_insertion.txt; exit $$status

# a tree with one leaf cut off, on which the insertion check must fail
clock-cut: $(CTS_RESULTS)/4_clock_cut.odb

$(CTS_RESULTS)/4_clock_cut.odb: $(CTS_RESULTS)/4_clock.odb $(CTS_ROOT)/tests/cases/clock_tree_cut.tcl
	$(CTS_ORFS) run OPENROAD_EXE=$(CTS_EXE) RUN_SCRIPT=$(CTS_ROOT)/tests/cases/clock_tree_cut.tcl RUN_LOG_NAME_STEM=4_clock_cut

clock-image: $(CTS_RESULTS)/4_clock.odb
	QT_QPA_PLATFORM=offscreen $(CTS_ORFS) run OPENROAD_EXE=$(shell command -v openroad) OR_ARGS=-gui \
		RUN_SCRIPT=$(CTS_ROOT)/flow/cts_image.tcl RUN_LOG_NAME_STEM=4_clock_image \
		CTS_IMAGE=$(CTS_ROOT)/runs/cts_trial.png

# the same measurement on the final routed block, with its extraction for
# every corner
.PHONY: clock-insertion-final
clock-insertion-final: $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef
	@mkdir -p $(FINAL_REPORTS)
	python3 $(CTS_ROOT)/scripts/clock_insertion.py --tool $(CTS_EXE) --db $(FINAL_RESULTS)/6_final.odb --threads $(CTS_THREADS) \
		--sdc full=$(CTS_ROOT)/constraints/xch_full.sdc --sdc compat=$(CTS_ROOT)/constraints/xch_compat.sdc \
		--libs "slow=$(call cts_print,SLOW_LIB_FILES)" \
		--libs "typ=$(call cts_print,TC_NLDM_LIB_FILES) $(call cts_print,ADDITIONAL_LIBS)" \
		--libs "fast=$(call cts_print,FAST_LIB_FILES)" \
		$(foreach corner,slow typ fast,--spef $(corner)=$(FINAL_RESULTS)/6_final.spef) \
		--rc $(call cts_print,PLATFORM_DIR)/setRC.tcl \
		--insertion-limit $(CTS_INSERTION_LIMIT) --skew-limit $(CTS_SKEW_LIMIT) \
		> $(FINAL_REPORTS)/clock_insertion.txt; status=$$?; cat $(FINAL_REPORTS)/clock_insertion.txt; exit $$status
