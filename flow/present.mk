# Sandbank-SRS release 1.1 laid out again: ECO 1's patch and the mends on release 1.0's
# outline and pins, for the SoC's present slot. Every setting of the block holds, except
# those below.

include $(dir $(DESIGN_CONFIG))config.mk

# Netlist
export SYNTH_NETLIST_FILES = $(BUILD_DIR)/present/synth/sandbank_srs.v

# Floorplan
# The die and core are release 1.0's, which its 53% starting utilization gave, so that the
# abstract stays that of the slot. The patched netlist starts at 53.4% of that core.
override export CORE_UTILIZATION =
export DIE_AREA = 0 0 211.154 151.444
export CORE_AREA = 1.08 1.08 210.06 150.12
export DIE_AREA_MAX = 31979
export START_UTILIZATION = 53

# Reports of the chains
export SCAN_CHAIN_REPORT = $(BUILD_DIR)/flow/scan_chains_present.txt
