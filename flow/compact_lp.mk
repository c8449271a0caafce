# Sandbank-SRS release 2.1: release 2.0's abstract with its power recovered and spare cells.
# Every setting of release 2.0 holds, except those below.

include $(dir $(DESIGN_CONFIG))compact.mk

# Netlist
# The patched RTL synthesized again with inferred clock gates.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/compact_lp/synth/sandbank_srs.v

# Floorplan
# The reorder pair stands 34 um apart, its read pins facing each other across the channel
# that holds the tap power and the engines.
export REORDER_CHANNEL = 34

# Placement
# The back end's registers are held between the reorder pair and the writer, and the spare
# cells are added once the chains are stitched.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/compact_lp_place_post.tcl
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_compact_lp.txt

# Clock tree
export HOLD_CELLS_AFTER_SETUP = 1
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp_final.txt
export POST_CTS_TCL = $(PROJECT_DIR)/flow/compact_lp_cts_post.tcl
