# OpenROAD-flow-scripts on laypnr from the placed design to the GDS: clock
# tree, global and detailed routing, fill, the final report and the stream

ROUTE_DIR ?= $(abspath $(or $(BUILD),$(PNR_ROOT)/build))/route
ROUTE_PLACED ?= $(PNR_RESULTS)
ROUTE_RESULTS = $(abspath $(ROUTE_DIR))/results/asap7/xch/base
ROUTE_LOGS = $(abspath $(ROUTE_DIR))/logs/asap7/xch/base
ROUTE_REPORTS = $(abspath $(ROUTE_DIR))/reports/asap7/xch/base
ROUTE_STAMPS = $(abspath $(ROUTE_DIR))/stamps
ROUTE_MODES = full compat shift
ROUTE_CORNERS = slow fast

ROUTE_ORFS = env PNR_SEED=$(PNR_SEED) $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(PNR_CONFIG) WORK_HOME=$(abspath $(ROUTE_DIR)) FLOW_HOME=$(FLOW_HOME) \
	OPENROAD_EXE=$(PNR_EXE) \
	XCH_NETLIST=$(PNR_NETLIST) XCH_SDC=$(PNR_SDC)

# Stamps as in pnr.mk: a stage runs again only when the checksums of its
# inputs, or the settings given on the command line, change. Folders given on
# the command line are left out, since the checksums cover what they hold.
ROUTE_OVERRIDES = $(filter-out BUILD=% %_DIR=% ROUTE_PLACED=% PNR_NETLIST=%,$(MAKEOVERRIDES))
define route_stamp
	@mkdir -p $(ROUTE_STAMPS)
	@{ sha256sum $(1) | sed 's| .*/| |'; echo '$(ROUTE_OVERRIDES)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define route_inputs
$(ROUTE_STAMPS)/$(1).sum: $(2) pnr-always
	$$(call route_stamp,$(2))
endef

ROUTE_COMMON = $(PNR_CONFIG) $(PNR_ROOT)/tools/route.mk
ROUTE_CONSTRAINTS = $(PNR_SDC) $(PNR_SDC_SOURCES)

# placed design
$(ROUTE_RESULTS)/3_place.odb: $(ROUTE_PLACED)/3_place.odb $(ROUTE_PLACED)/3_place.sdc
	@mkdir -p $(ROUTE_RESULTS) $(ROUTE_LOGS) $(ROUTE_REPORTS)
	cp $(ROUTE_PLACED)/3_place.odb $(ROUTE_PLACED)/3_place.sdc $(ROUTE_RESULTS)/

$(ROUTE_PLACED)/3_place.sdc: $(ROUTE_PLACED)/3_place.odb ;

# clock tree, then setup and hold repair behind it
$(eval $(call route_inputs,4_cts,$(ROUTE_RESULTS)/3_place.odb $(ROUTE_RESULTS)/3_place.sdc $(ROUTE_CONSTRAINTS) $(PNR_FLOW)/clock_tree.tcl $(PNR_FLOW)/clock_taps.tcl $(PNR_FLOW)/clock_balance.tcl $(PNR_FLOW)/cts_repair.tcl $(ROUTE_COMMON)))
$(ROUTE_RESULTS)/4_cts.odb: $(ROUTE_STAMPS)/4_cts.sum
	$(ROUTE_ORFS) do-4_1_cts do-4_cts

# Global routing runs with the flow's arguments. The congestion table of its
# last full pass is kept as a report either way. Overflow left in it, or in
# the incremental passes after repair, fails the stage unless the flow's
# arguments allow congestion; then it is printed and detailed routing follows.
$(eval $(call route_inputs,5_1_grt,$(ROUTE_RESULTS)/4_cts.odb $(ROUTE_RESULTS)/4_cts.sdc $(ROUTE_COMMON)))
$(ROUTE_RESULTS)/5_1_grt.odb: $(ROUTE_STAMPS)/5_1_grt.sum
	status=0; $(ROUTE_ORFS) do-5_1_grt || status=$$?; \
	awk '/Final congestion report/ { table = ""; keep = 1 } keep { table = table $$0 "\n" } \
		keep && /^Total/ { keep = 0; last = table } END { printf "%s", last }' \
		$(ROUTE_LOGS)/5_1_grt.log > $(ROUTE_REPORTS)/5_1_grt_overflow.rpt; \
	cat $(ROUTE_REPORTS)/5_1_grt_overflow.rpt; \
	test $$status -eq 0 || exit $$status; \
	awk '/^Total/ { found = 1; total = $$NF } END { exit !(found && total == 0) }' $(ROUTE_REPORTS)/5_1_grt_overflow.rpt \
		&& ! grep -q 'GRT-0115' $(ROUTE_LOGS)/5_1_grt.log \
		|| { grep -q '^global_route .*-allow_congestion' $(ROUTE_LOGS)/5_1_grt.log \
			&& echo "global route left overflow, allowed by the flow's arguments"; } \
		|| { mv $@ $(ROUTE_RESULTS)/5_1_grt-failed.odb; echo "global route left overflow"; exit 1; }

# Detailed routing stops on unrouted nets. The router's markers are counted
# either way, and judged at sign-off.
$(eval $(call route_inputs,5_2_route,$(ROUTE_RESULTS)/5_1_grt.odb $(ROUTE_RESULTS)/5_1_grt.sdc $(ROUTE_COMMON)))
$(ROUTE_RESULTS)/5_2_route.odb: $(ROUTE_STAMPS)/5_2_route.sum
	status=0; $(ROUTE_ORFS) do-5_2_route || status=$$?; \
	{ echo "router markers: $$(grep -c '^violation type' $(ROUTE_REPORTS)/5_route_drc.rpt)"; \
		grep '^violation type' $(ROUTE_REPORTS)/5_route_drc.rpt | sort | uniq -c | sort -rn; } \
		| tee $(ROUTE_REPORTS)/5_route_markers.rpt; \
	exit $$status

# fill cells
$(eval $(call route_inputs,5_route,$(ROUTE_RESULTS)/5_2_route.odb $(ROUTE_COMMON)))
$(ROUTE_RESULTS)/5_route.odb: $(ROUTE_STAMPS)/5_route.sum
	$(ROUTE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# final database, DEF, netlist, parasitics and the flow's own report
$(eval $(call route_inputs,6_final,$(ROUTE_RESULTS)/5_route.odb $(ROUTE_RESULTS)/5_route.sdc $(PNR_FLOW)/final_rc.tcl $(ROUTE_COMMON)))
$(ROUTE_RESULTS)/6_final.odb: $(ROUTE_STAMPS)/6_final.sum
	$(ROUTE_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# setup and hold in every mode at both corners, one session each, on a
# variant's final database ($(1): results, $(2): logs, $(3): report, $(4): variant)
define route_timing
$(3): $(1)/6_final.odb $$(ROUTE_CONSTRAINTS) $$(PNR_FLOW)/final_timing.tcl
	$$(foreach mode,$$(ROUTE_MODES),$$(foreach corner,$$(ROUTE_CORNERS), \
		$$(ROUTE_ORFS) FLOW_VARIANT=$(4) run RUN_SCRIPT=$$(PNR_FLOW)/final_timing.tcl RUN_LOG_NAME_STEM=6_timing_$$(mode)_$$(corner) \
		CORNERS=$$(corner) TIMING_MODE=$$(mode) TIMING_SDC=$$(dir $$(PNR_SDC))xch_$$(mode).sdc > /dev/null &&)) true
	for log in $$(foreach mode,$$(ROUTE_MODES),$$(foreach corner,$$(ROUTE_CORNERS),$(2)/6_timing_$$(mode)_$$(corner).log)); do \
		awk '/^mode / { print } /^(worst slack|tns) (max|min) / { print "  " $$$$0 }' $$$$log; \
	done > $$@.new
	test $$$$(grep -c '^  ' $$@.new) -eq $$$$((4 * $$(words $$(ROUTE_MODES)) * $$(words $$(ROUTE_CORNERS))))
	mv $$@.new $$@
	cat $$@
endef
$(eval $(call route_timing,$(ROUTE_RESULTS),$(ROUTE_LOGS),$(ROUTE_REPORTS)/6_timing.rpt,base))

# Timing ECO on the routed database, in every sign-off mode at both corners
# (tools/pnr/eco.tcl), as the fill stage of the variant eco. The flow then
# writes that variant's final database, netlist, parasitics, report and GDS.
ECO_RESULTS = $(abspath $(ROUTE_DIR))/results/asap7/xch/eco
ECO_LOGS = $(abspath $(ROUTE_DIR))/logs/asap7/xch/eco
ECO_REPORTS = $(abspath $(ROUTE_DIR))/reports/asap7/xch/eco
ECO_MODES = full compat shift
# Margins over the ECO's own reading: sign-off read up to about 12 ps less setup
# (port paths) than laypnr did on run r5's final layout. On run r10 sign-off
# read hold -6.0 ps at FF on scan_in[7] into a scan input, where the ECO had
# repaired to its 15 ps margin: a gap of 21 ps on scan input paths, so the hold
# margin is 30 ps, 9 ps above that gap.
ECO_SETUP_MARGIN ?= 15
ECO_HOLD_MARGIN ?= 30
ECO_ROUNDS ?= 3

$(eval $(call route_inputs,6_eco,$(ROUTE_RESULTS)/6_final.odb $(ROUTE_RESULTS)/5_route.sdc $(ROUTE_CONSTRAINTS) $(PNR_ROOT)/tools/pnr/eco.tcl $(PNR_FLOW)/clock_taps.tcl $(PNR_FLOW)/clock_trim.tcl $(ROUTE_COMMON)))
$(ECO_RESULTS)/6_1_fill.odb: $(ROUTE_STAMPS)/6_eco.sum
	@mkdir -p $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS)
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	cp $(ROUTE_RESULTS)/5_route.sdc $(ECO_RESULTS)/6_1_fill.sdc
	$(ROUTE_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(PNR_ROOT)/tools/pnr/eco.tcl RUN_LOG_NAME_STEM=6_0_eco \
		XCH_ECO_START=$(ROUTE_RESULTS)/6_final.odb XCH_ECO_SDC_DIR=$(dir $(PNR_SDC)) XCH_CLOCK_TRIM=$(PNR_FLOW)/clock_trim.tcl XCH_ECO_MODES="$(ECO_MODES)" \
		XCH_ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) XCH_ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) XCH_ECO_ROUNDS=$(ECO_ROUNDS) > /dev/null
	grep '^eco ' $(ECO_LOGS)/6_0_eco.log \
		| tee $(ECO_REPORTS)/6_0_eco.rpt
	test -f $@

$(ECO_RESULTS)/6_1_fill.sdc: $(ECO_RESULTS)/6_1_fill.odb ;

$(eval $(call route_inputs,6_eco_final,$(ECO_RESULTS)/6_1_fill.odb $(PNR_FLOW)/final_rc.tcl $(ROUTE_COMMON)))
$(ECO_RESULTS)/6_final.odb: $(ROUTE_STAMPS)/6_eco_final.sum
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-6_final.sdc do-6_report

$(eval $(call route_timing,$(ECO_RESULTS),$(ECO_LOGS),$(ECO_REPORTS)/6_timing.rpt,eco))

$(eval $(call route_inputs,6_eco_gds,$(ECO_RESULTS)/6_final.odb $(ROUTE_COMMON)))
$(ECO_RESULTS)/6_final.gds: $(ROUTE_STAMPS)/6_eco_gds.sum
	$(ROUTE_ORFS) FLOW_VARIANT=eco do-gds

$(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.spef: $(ECO_RESULTS)/6_final.odb ;

# The flow's final timing of the block as handed off, on its own extraction,
# which prices the lines' and spines' wide rule: every mode and corner read,
# no negative worst or total slack.
.PHONY: timing-final-check
timing-final-check: $(ECO_REPORTS)/6_timing.rpt
	awk -v expected_sessions=$(words $(foreach mode,$(ROUTE_MODES),$(ROUTE_CORNERS))) -f $(PNR_ROOT)/tools/timing_check.awk $<

# the block as handed off: the variant eco
FINAL_VARIANT = eco
FINAL_RESULTS = $(ECO_RESULTS)
FINAL_LOGS = $(ECO_LOGS)
FINAL_REPORTS = $(ECO_REPORTS)

$(ROUTE_RESULTS)/3_place.sdc: $(ROUTE_RESULTS)/3_place.odb ;
$(ROUTE_RESULTS)/4_cts.sdc: $(ROUTE_RESULTS)/4_cts.odb ;
$(ROUTE_RESULTS)/5_1_grt.sdc: $(ROUTE_RESULTS)/5_1_grt.odb ;
$(ROUTE_RESULTS)/5_route.sdc: $(ROUTE_RESULTS)/5_route.odb ;
$(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.v $(ROUTE_RESULTS)/6_final.spef: $(ROUTE_RESULTS)/6_final.odb ;

.PHONY: cts route eco gds
cts: $(ROUTE_RESULTS)/4_cts.odb

route: $(ROUTE_RESULTS)/6_final.def $(ROUTE_RESULTS)/6_final.v $(ROUTE_REPORTS)/6_timing.rpt

eco: route $(ECO_RESULTS)/6_final.def $(ECO_RESULTS)/6_final.v $(ECO_REPORTS)/6_timing.rpt

gds: eco $(ECO_RESULTS)/6_final.gds
