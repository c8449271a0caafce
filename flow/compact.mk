# Sandbank-SRS compact derivative (release 2.0): release 1.1's function on a smaller outline.
# Every setting of the block holds, except those below.

include $(dir $(DESIGN_CONFIG))config.mk

# Netlist
# The function is release 1.1's, so the layout starts from the synthesized patched RTL.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/eco1/synth/sandbank_srs.v

# Floorplan
# The slot in the SoC floorplan sets the outline: a die of 197.964 x 141.21 um (27,954 um2,
# 1.4:1) with the core 1.08 um inside it, 3,626 sites wide and 515 rows high. The starting
# utilization follows from it.
override export CORE_UTILIZATION =
export DIE_AREA = 0 0 197.964 141.21
export CORE_AREA = 1.08 1.08 196.884 140.13
export DIE_AREA_MAX = 28000
export START_UTILIZATION = 60.7
export REORDER_EDGE = south
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/compact_floorplan.tcl

# Placement
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_compact.txt

# Clock tree
# The chains are stitched again once the tree has leaves, before hold repair, and reported
# apart from the placement's chains.
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_final.txt
export POST_CTS_TCL = $(PROJECT_DIR)/flow/compact_cts_post.tcl
