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
# (runs six-01 and six-02). The channel read port's output clock gate is hung higher before
# hold repair, as in release 3.0.
export CTS_ARGS = -root_buf BUFx12f_ASAP7_75t_L -buf_list BUFx12f_ASAP7_75t_L -max_skew 30 -max_slew 60
export POST_CTS_TCL = $(PROJECT_DIR)/flow/six_cts_post.tcl

# Reports of the chains and spares
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_six.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_six.txt
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_six_final.txt
