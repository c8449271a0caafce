# Sandbank-SRS release 2.2: release 2.1 with six window engines, in the same slot and abstract.
# Every setting of release 2.1 holds, except those below.

include $(dir $(DESIGN_CONFIG))compact_lp.mk

# Netlist
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/six/synth/sandbank_srs.v

# Placement
# Baseline: release 2.1's tap region, which six engines fill past the region script's cap,
# so the cap is lifted to see how the full region places (run six-01).
export REGION_FILL_MAX = 0.90

# Reports of the chains and spares
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_six.txt
export SPARE_REPORT = $(BUILD_DIR)/flow/spares_six.txt
export SCAN_RESTITCH_REPORT = $(BUILD_DIR)/flow/scan_chains_six_final.txt
