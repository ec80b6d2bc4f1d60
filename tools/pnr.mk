# OpenROAD-flow-scripts on laypnr, with the layout's scripts as hooks

PNR_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
PNR_DIR ?= $(abspath $(or $(BUILD),$(PNR_ROOT)/build))/pnr
PNR_CONFIG ?= $(PNR_ROOT)/flow/config.mk
PNR_NETLIST ?= $(abspath $(or $(BUILD),$(PNR_ROOT)/build))/synth/xch.v
PNR_SDC ?= $(PNR_ROOT)/constraints/xch_flow.sdc
PNR_SEED ?= 7
FLOW_HOME ?= /opt/orfs/flow

PNR_EXE := $(shell command -v laypnr)
PNR_RESULTS = $(abspath $(PNR_DIR))/results/asap7/xch/base
PNR_LOGS = $(abspath $(PNR_DIR))/logs/asap7/xch/base
PNR_STAMPS = $(abspath $(PNR_DIR))/stamps
PNR_FLOW = $(PNR_ROOT)/flow

# laypnr reads PNR_SEED for its placer; the flow's own seed is in the config.
PNR_ORFS = env PNR_SEED=$(PNR_SEED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(abspath $(PNR_DIR)) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	XCH_NETLIST=$(PNR_NETLIST) XCH_SDC=$(PNR_SDC)
PNR_VIEWS = $(PNR_EXE) -exit -no_init -threads 1 $(PNR_ROOT)/tools/pnr/write_views.tcl

# A stage runs again only when the content of its inputs changes: each stamp
# holds the checksums of the inputs, and the settings given on the command
# line, and is rewritten only when they differ.
define pnr_stamp
	@mkdir -p $(PNR_STAMPS)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(MAKEOVERRIDES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define pnr_inputs
$(PNR_STAMPS)/$(1).sum: $(2) pnr-always
	$$(call pnr_stamp,$(2))
endef

PNR_COMMON = $(PNR_CONFIG) $(PNR_ROOT)/tools/pnr.mk

# The flow's constraints source their siblings.
PNR_SDC_SOURCES = $(filter-out $(PNR_SDC),$(wildcard $(dir $(PNR_SDC))*.sdc))
pnr_def = PNR_DB=$(PNR_RESULTS)/$(1).odb PNR_DEF=$(PNR_RESULTS)/$(1).def $(PNR_VIEWS) > $(PNR_LOGS)/$(1)_views.log

# synthesis result
$(eval $(call pnr_inputs,1_synth,$(PNR_NETLIST) $(PNR_SDC) $(PNR_SDC_SOURCES) $(PNR_COMMON)))
$(PNR_RESULTS)/1_synth.odb: $(PNR_STAMPS)/1_synth.sum
	@mkdir -p $(PNR_RESULTS) $(PNR_LOGS)
	cp $(PNR_NETLIST) $(PNR_RESULTS)/1_2_yosys.v
	cp $(PNR_SDC) $(PNR_RESULTS)/1_2_yosys.sdc
	$(PNR_ORFS) do-1_synth

# outline, pins and scan flops
$(eval $(call pnr_inputs,2_1_floorplan,$(PNR_RESULTS)/1_synth.odb $(PNR_RESULTS)/1_synth.sdc $(PNR_FLOW)/floorplan.tcl $(PNR_FLOW)/pins.tcl $(PNR_FLOW)/scan_swap.tcl $(PNR_COMMON)))
$(PNR_RESULTS)/2_1_floorplan.odb: $(PNR_STAMPS)/2_1_floorplan.sum
	$(PNR_ORFS) do-2_1_floorplan
	$(call pnr_def,2_1_floorplan)

# macros, keep-outs and taps
$(eval $(call pnr_inputs,2_3_floorplan_tapcell,$(PNR_RESULTS)/2_1_floorplan.odb $(PNR_RESULTS)/2_1_floorplan.sdc $(PNR_FLOW)/macros.tcl $(PNR_COMMON)))
$(PNR_RESULTS)/2_3_floorplan_tapcell.odb: $(PNR_STAMPS)/2_3_floorplan_tapcell.sum
	$(PNR_ORFS) do-2_2_floorplan_macro do-2_3_floorplan_tapcell
	$(call pnr_def,2_3_floorplan_tapcell)

# power grid
$(eval $(call pnr_inputs,2_floorplan,$(PNR_RESULTS)/2_3_floorplan_tapcell.odb $(PNR_RESULTS)/2_1_floorplan.sdc $(PNR_FLOW)/pdn.tcl $(PNR_COMMON)))
$(PNR_RESULTS)/2_floorplan.odb: $(PNR_STAMPS)/2_floorplan.sum
	$(PNR_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	$(call pnr_def,2_floorplan)

# global placement and scan chains
# Pins are fixed in the floorplan, so the pin placement step is a copy.
$(eval $(call pnr_inputs,3_3_place_gp,$(PNR_RESULTS)/2_floorplan.odb $(PNR_RESULTS)/2_floorplan.sdc $(PNR_FLOW)/scan_stitch.tcl $(PNR_COMMON)))
$(PNR_RESULTS)/3_3_place_gp.odb: $(PNR_STAMPS)/3_3_place_gp.sum
	$(PNR_ORFS) do-3_1_place_gp_skip_io
	cp $(PNR_RESULTS)/3_1_place_gp_skip_io.odb $(PNR_RESULTS)/3_2_place_iop.odb
	$(PNR_ORFS) do-3_3_place_gp
	$(call pnr_def,3_3_place_gp)

# repair and legal placement
$(eval $(call pnr_inputs,3_place,$(PNR_RESULTS)/3_3_place_gp.odb $(PNR_RESULTS)/2_floorplan.sdc $(PNR_COMMON)))
$(PNR_RESULTS)/3_place.odb: $(PNR_STAMPS)/3_place.sum
	$(PNR_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc
	$(call pnr_def,3_place)

# constraints written beside each database
$(PNR_RESULTS)/1_synth.sdc: $(PNR_RESULTS)/1_synth.odb ;
$(PNR_RESULTS)/2_1_floorplan.sdc: $(PNR_RESULTS)/2_1_floorplan.odb ;
$(PNR_RESULTS)/2_floorplan.sdc: $(PNR_RESULTS)/2_floorplan.odb ;

.PHONY: floorplan place pnr-always
pnr-always:

floorplan: $(PNR_RESULTS)/2_floorplan.odb
	cp $(PNR_RESULTS)/2_floorplan.def $(PNR_DIR)/xch_floorplan.def

place: floorplan $(PNR_RESULTS)/3_place.odb
	cp $(PNR_RESULTS)/3_place.def $(PNR_DIR)/xch_placed.def
	PNR_DB=$(PNR_RESULTS)/3_place.odb PNR_VERILOG=$(PNR_DIR)/xch_placed.v $(PNR_VIEWS) > $(PNR_LOGS)/3_place_netlist.log
	cp $(PNR_RESULTS)/scan_chains.txt $(PNR_DIR)/xch_scan_chains.txt
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_ROOT)/tools/pnr/check_place.tcl RUN_LOG_NAME_STEM=3_check_place

# trial analyses on the placed design
.PHONY: ir-trial
ir-trial: $(PNR_RESULTS)/3_place.odb
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW)/trial_ir.tcl RUN_LOG_NAME_STEM=trial_ir TRIAL_DB=3_place.odb TRIAL_SDC=3_place.sdc

.PHONY: clock-trial
clock-trial: $(PNR_RESULTS)/3_place.odb
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW)/trial_clock.tcl RUN_LOG_NAME_STEM=trial_clock_full TRIAL_DB=3_place.odb \
		TRIAL_SDC=$(dir $(PNR_SDC))xch_full.sdc
	$(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW)/trial_clock.tcl RUN_LOG_NAME_STEM=trial_clock_compat TRIAL_DB=3_place.odb \
		TRIAL_SDC=$(dir $(PNR_SDC))xch_compat.sdc

.PHONY: place-timing
place-timing: $(PNR_RESULTS)/3_place.odb
	$(foreach mode,full compat shift,$(PNR_ORFS) run RUN_SCRIPT=$(PNR_FLOW)/trial_timing.tcl RUN_LOG_NAME_STEM=timing_$(mode) \
		TRIAL_DB=3_place.odb TRIAL_SDC=$(dir $(PNR_SDC))xch_$(mode).sdc TRIAL_MODE=$(mode) &&) true
