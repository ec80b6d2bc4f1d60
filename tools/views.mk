# hand-off views of the routed block: GDS, abstract, netlist, timing models,
# parasitics and constraints

VIEWS_DIR ?= $(abspath $(or $(BUILD),$(PNR_ROOT)/build))/views
VIEW_MODES = full compat
VIEW_CORNERS = slow:SS typ:TT fast:FF
VIEW_SDC = $(dir $(PNR_SDC))xch_view.sdc
VIEW_SOURCES = $(FINAL_RESULTS)/6_final.odb $(FINAL_RESULTS)/6_final.spef $(PNR_FLOW)/views.tcl
view_run = $(ROUTE_ORFS) FLOW_VARIANT=$(FINAL_VARIANT) run RUN_SCRIPT=$(PNR_FLOW)/views.tcl

# abstract
$(VIEWS_DIR)/xch.lef: $(VIEW_SOURCES)
	@mkdir -p $(VIEWS_DIR)
	$(view_run) RUN_LOG_NAME_STEM=view_lef CORNERS=typ VIEW_LEF=$@ > /dev/null

# One timing model for each mode and corner, each in a session with only that
# corner's libraries loaded, so that no corner's clock-to-output leaks into
# another's model.
define view_liberty
$(VIEWS_DIR)/xch_$(1)_$(3).lib: $(VIEW_SOURCES) $(ROUTE_CONSTRAINTS)
	@mkdir -p $(VIEWS_DIR)
	$(view_run) RUN_LOG_NAME_STEM=view_$(1)_$(3) CORNERS=$(2) VIEW_MODE=$(1) VIEW_NAME=xch_$(1)_$(3) \
		VIEW_SDC=$(VIEW_SDC) VIEW_LIB=$$@ > /dev/null
	grep '^view $(1) corner $(2) ' $(FINAL_LOGS)/view_$(1)_$(3).log
endef
$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS), \
	$(eval $(call view_liberty,$(mode),$(word 1,$(subst :, ,$(corner))),$(word 2,$(subst :, ,$(corner)))))))
VIEW_LIBERTY = $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xch_$(mode)_$(word 2,$(subst :, ,$(corner))).lib))

# The kit has one set of extraction rules, so every corner's parasitics are
# the one extraction of the final report.
VIEW_SPEF = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/xch_$(word 2,$(subst :, ,$(corner))).spef)
$(VIEW_SPEF): $(FINAL_RESULTS)/6_final.spef
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/xch.gds: $(FINAL_RESULTS)/6_final.gds
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_DIR)/xch.v: $(FINAL_RESULTS)/6_final.v
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

VIEW_MODE_SDC = $(foreach mode,full compat shift,$(VIEWS_DIR)/xch_$(mode).sdc)
$(VIEW_MODE_SDC): $(VIEWS_DIR)/%: $(dir $(PNR_SDC))%
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

.PHONY: views
views: $(VIEWS_DIR)/xch.gds $(VIEWS_DIR)/xch.lef $(VIEWS_DIR)/xch.v $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_MODE_SDC)
	ls -l $(VIEWS_DIR)
