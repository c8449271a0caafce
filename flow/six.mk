# Sandbank-SRS release 2.2: release 2.1 with six window engines, in the same slot and abstract.
# Every setting of release 2.1 holds, except those below.

include $(dir $(DESIGN_CONFIG))compact_lp.mk

# Netlist
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/six/synth/sandbank_srs.v

# Placement
# Six engines would fill release 2.1's tap region to 85% (run six-01), so its box on the
# store's west side grows until the members fill it at the placement density. The engines
# that do not fit between the reorder pair's read pins then stand north of it, along the store.
export TAPS_REGION_FILL = $(PLACE_DENSITY)

# Clock tree
# The tree is built to 30 ps of skew in place of 40, inside the plan's target. With 736 more
# flops the tree at 40 ps came out with 28.6 to 39.1 ps, and hold repair after global
# routing padded 1,150 to 1,400 ends that met hold narrowly, against 700 in release 2.1
# (runs six-01 and six-02).
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 30 -max_slew 60
export POST_CTS_TCL = $(PROJECT_DIR)/flow/six_cts_post.tcl

# Before hold repair the channel read port's output clock gate, as in release 3.0, and the
# window fetch's table gate are hung higher (run six-03). The step's guard holds the table's
# registers within the full 40 ps of the latest register on the placement estimate, without
# the 5 ps kept back for routing in release 3.0's step, because the routed tree did not
# spread here: the table gate a level up left 33.7 ps over every clock pin of the final
# layout, and make signoff checks the 40 ps there.
export CLOCK_LIFT_GATES = u_back.u_chan.u_output_gate.u_icg u_back.u_fetch.u_table_gate.u_icg
export CLOCK_LIFT_SKEW_RESERVE = 0

# Scan hops between clock leaves go first to the leaf whose branch parts fewest tree levels
# up, and only then to the nearest, because hops whose branches part near the root took most
# of six-03's 339 hold cells on scan paths (run six-04).
export SCAN_RESTITCH_TREE = 1

# Reports of the chains and spares
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_six.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_six.txt
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_six_final.txt
