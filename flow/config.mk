# Sandbank-SRS layout settings, read by the flow's make files

export PROJECT_DIR ?= $(abspath $(dir $(DESIGN_CONFIG))..)
export BUILD_DIR ?= $(PROJECT_DIR)/build

# Design and kit
export DESIGN_NAME = sandbank_srs
export DESIGN_NICKNAME = sandbank_srs
export PLATFORM = asap7
export PLATFORM_DIR = $(BUILD_DIR)/platform/asap7

# Netlist and constraints
# The flow's own constraints leave scan_en free, so shift paths are timed and hold-repaired.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/synth/sandbank_srs.v
export SDC_FILE = $(PROJECT_DIR)/constraints/func.sdc
export FLOW_SDC = $(SDC_FILE)
export SDC_SCAN_FREE = 1

# Libraries and corners
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export MACRO_NAMES = fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# Floorplan
# The core takes the synthesized cells and the memories at 53%, 1.4 wide to 1 high.
export CORE_UTILIZATION = 53
export CORE_ASPECT_RATIO = 0.7143
export CORE_MARGIN = 1.08
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/floorplan.tcl
export PIN_ORDER_FILE = $(PROJECT_DIR)/flow/pin_order.txt
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/floorplan_post.tcl
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pdn_check.tcl

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/place_check.tcl
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains.txt
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L

# Clock tree
# Both clocks get trees of BUFx12 in LVT. The skew bound keeps the builder from spending skew
# on timing, and the slew aim at the slow corner keeps the clock pins under the sign-off
# limit at the typical one.
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/cts_pre.tcl
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 40 -max_slew 60
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_DIR)/flow/cts_post.tcl
export PROJECT_SDC = $(SDC_FILE)

# Repair after the tree and at global route
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# Routing
# Signals stay on M2 to M7, since M8 and M9 carry the supply mesh.
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/grt_post.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/route_post.tcl

# Final layout
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_pre.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/final_post.tcl

export SKIP_REPORT_METRICS = 1

# Cells kept out of repair
# The kit's list, without the scan flops, which the swap uses, and with DFFHQx4, which has
# no scan twin. The platform assigns its list after this file, hence override. The HB delay
# cells, which the list bars with every cell named xp, are let through for hold repair
# after the clock tree (flow/cts_post.tcl, flow/grt_pre.tcl), and not before, since port
# buffering takes the smallest buffer.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
export HOLD_DONT_USE_CELLS = *x1p*_ASAP7* A*xp*_ASAP7* O*xp*_ASAP7* INVxp*_ASAP7* HAxp*_ASAP7* \
                             MAJIxp*_ASAP7* N*xp*_ASAP7* X*xp*_ASAP7* ICG* DFFHQx4*
