# Sandbank-SRS release 2.1: release 2.0's abstract with its power recovered and spare cells.
# Every setting of release 2.0 holds, except those below.

include $(dir $(DESIGN_CONFIG))compact.mk

# Netlist
# The patched RTL synthesized again with inferred clock gates.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/compact_lp/synth/sandbank_srs.v

# Floorplan
# Every clock gate's test enable is scan_en, the inferred ones' too.
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/compact_lp_floorplan_post.tcl

# The reorder pair stands 42 um apart, its read pins facing each other across the channel
# that holds the tap power and the engines.
export REORDER_CHANNEL = 42

# Placement
# The tap power and the engines are first held in the reorder pair's channel, and the
# channel read port's output flops at its pins, then a free incremental placement at a
# higher density relaxes the wire, and the spare cells are added once the chains are
# stitched (runs compact-lp-12 and -14).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/compact_lp_place_post.tcl
export PLACE_RELAX_DENSITY = 0.85
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_compact_lp.txt

# Clock tree
# The tree is built of BUFx12f alone, as the block's. With BUFx8 at the leaves (run
# power-01) the tree step left 30 to 38 ps of skew, against 20 to 30 ps, and the hops
# between gated leaves took 290 to 903 hold cells on flop data inputs in five layouts,
# against 305 to 325 in four (run compact-lp-14).
export HOLD_CELLS_AFTER_SETUP = 1

# The chains are stitched again leaf by leaf, in the order of the nearest flop. Hops between
# leaves go first to the leaf whose branch parts fewest tree levels up, as in releases 3.0 and
# 2.2: the layout with the mends left 295 hold cells on scan hops and 1,332 in all, over the
# bound of 1,278 (run compact-lp-15).
export SCAN_RESTITCH_NEAREST = 1
export SCAN_RESTITCH_TREE = 1
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp_final.txt
export POST_CTS_TCL = $(PROJECT_DIR)/flow/compact_lp_cts_post.tcl

# Global routing
# After repair, cells on half of the paths with slack to spare are sized down or moved to a
# higher threshold, which lowers their switching and internal power. Then each run of hold
# cells in series becomes the fewest larger delay cells (flow/merge_delay_cells.tcl).
export RECOVER_POWER = 50
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/compact_lp_grt_pre.tcl
