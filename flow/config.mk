export DESIGN_NAME = xch
export DESIGN_NICKNAME = xch
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# synthesis hand-off
export XCH_NETLIST ?= $(PROJECT_DIR)/build/synth/xch.v
export XCH_SDC ?= $(PROJECT_DIR)/constraints/xch_flow.sdc
export SYNTH_NETLIST_FILES = $(XCH_NETLIST)
export SDC_FILE = $(XCH_SDC)

# threads and seed
export NUM_CORES = 8
export OR_SEED = 7

# libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
SRAM_MASTERS = fakeram7_256x256 fakeram_256x128 fakeram7_64x256
SRAM_LIBS = $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lib/NLDM/$(master).lib)
export ADDITIONAL_LEFS += $(foreach master,$(SRAM_MASTERS),$(PLATFORM_DIR)/lef/$(master).lef)
export ADDITIONAL_LIBS += $(SRAM_LIBS)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS)
export TYP_LIB_FILES = $(TC_NLDM_LIB_FILES) $(SRAM_LIBS)

# floorplan
# The outline was sized from the frozen RTL's synthesis at 48% utilization and
# 2:1, and is now fixed, so that a later netlist cannot move it.
export DIE_AREA = 0 0 214.272 423.360
export CORE_AREA = 2.16 2.16 212.112 421.200
export XCH_UTILIZATION = 48
export XCH_ASPECT_RATIO = 2
export XCH_CORE_MARGIN = 2.16
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export FOOTPRINT_TCL = $(FLOW_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# macros, keep-outs and taps
export XCH_MACRO_CHANNEL = 10
export XCH_MACRO_HALO = 2.16
export XCH_TAP_DISTANCE = 25
export XCH_TAP_REACH = 30
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl

# The macro script places the taps once its keep-outs are known, so the
# flow's own tap step does nothing.
export TAPCELL_TCL = $(SCRIPTS_DIR)/noop.tcl

# power grid
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# placement
# The bank and link buses crowd the channels beside the macros; at a target
# density of 0.50 the placer spreads the logic bands evenly, which halves the
# global router's overflow against 0.60 (runs/route_trial_2.rst).
export PLACE_DENSITY = 0.50
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export XCH_SCAN_CHAINS = 16

# clock tree and repair
# Port budgets count from the mean clock arrival at the port registers, which
# is known only once the tree stands. Repair therefore waits for the hook,
# which reads the constraints again behind the tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/cts_repair.tcl

# The designed tree (trunk lines, band spines, taps and leaf groups) is built by
# the pre-clock hook; the tree builder then keeps it and adds no wire rule.
export PRE_CTS_TCL = $(FLOW_DIR)/clock_tree.tcl
export CTS_ARGS = -keep_tree -apply_ndr none

# Hold is repaired at both corners with this much in hand (ps), since the
# flow's parasitics differ a little from the sign-off extraction.
export HOLD_SLACK_MARGIN = 15

# routing layers
# Signals stay on M7 and below, as M8 and M9 carry only power. M1 holds the
# cells' pins and is reached from M2, so routing starts there.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# The first full pass routes in detail whatever global routing leaves, so that
# the sign-off sees a whole layout; the overflow left is reported by the
# routing stage and judged with the router's markers.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# Detailed routing is called again, up to three times, while the router's
# markers remain: a call ends once its count stops falling, and a further one
# goes on from its wires (run r11's first call ended with 97 markers).
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/../tools/pnr/route_again.tcl
export XCH_ROUTE_CALLS = 3

# finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_rc.tcl
