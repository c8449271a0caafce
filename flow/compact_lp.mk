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
# The tap power and the engines are first held in the reorder pair's channel, then a free
# incremental placement at a higher density relaxes the wire, and the spare cells are added
# once the chains are stitched (run compact-lp-12).
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/placement_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/compact_lp_place_post.tcl
export PLACE_RELAX_DENSITY = 0.85
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_compact_lp.txt

# Clock tree
# The leaves may take BUFx8, which holds the slew aim for a median leaf of 32 flops
# at less power than BUFx12f (run power-01).
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list {BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} -max_skew 40 -max_slew 60
export HOLD_CELLS_AFTER_SETUP = 1
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_compact_lp_final.txt
export POST_CTS_TCL = $(PROJECT_DIR)/flow/compact_lp_cts_post.tcl

# Global routing
# After repair, cells on half of the paths with slack to spare are sized down or moved to a
# higher threshold, which lowers their switching and internal power.
export RECOVER_POWER = 50
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/compact_lp_grt_pre.tcl
