# Sandbank-SRS release 3.0: release 2.1 at 1.2 GHz, in the same slot and abstract.
# Every setting of release 2.1 holds, except those below.

include $(dir $(DESIGN_CONFIG))compact_lp.mk

# Netlist and constraints
# The grade's netlist is synthesized at 833 ps, and every stage reads the grade's constraints.
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/fast/synth/sandbank_srs.v
export SDC_FILE = $(PROJECT_DIR)/constraints/fast/func.sdc
export FLOW_SDC = $(SDC_FILE)
export PROJECT_SDC = $(SDC_FILE)

# Clock tree
# The channel read port's output clock gate is hung higher in the tree before hold repair, so
# that the east output flops are not clocked after the bank flops that launch their data
# (run fast-02: 357 to 241 hold cells on flop data inputs).
export POST_CTS_TCL = $(PROJECT_DIR)/flow/fast_cts_post.tcl

# Scan hops go first to the leaf whose branch parts fewest tree levels up, as in release 2.2.
# The layout with the mends left 320 hold cells on scan hops and 1,307 in all, over the
# grade's bound of 1,278 (run fast-03).
export SCAN_RESTITCH_TREE = 1

# Reports of the chains and spares
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_fast.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_fast.txt
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_fast_final.txt
