# Scan shift run of the placed netlist in Poppy, for inclusion by the top Makefile
# The netlist is written by laypnr from 3_place.odb with the scan outputs kept. The run
# must pass, and the same netlist with one chain cut must fail.

scan_shift_goal := $(.DEFAULT_GOAL)

SCAN_SHIFT_DIR := $(BUILD_DIR)/scan_shift
SCAN_SHIFT_REPORT := $(FLOW_WORK)/scan_chains.txt

$(SCAN_SHIFT_DIR)/place.v: $(RESULTS)/3_place.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$@ \
	  $(call run_layout_script,tests/scan/write_netlist.tcl,$(SCAN_SHIFT_DIR)/write_netlist.log)

.PHONY: scan-shift
scan-shift: $(SCAN_SHIFT_DIR)/place.v
	SCAN_SHIFT_WORK=$(SCAN_SHIFT_DIR)/run tools/scan_shift.sh $< $(SCAN_SHIFT_REPORT)
	SCAN_SHIFT_NETLIST=$< SCAN_SHIFT_REPORT=$(SCAN_SHIFT_REPORT) python3 -m pytest -q -rs tests/test_scan_shift.py

# The include must not change the Makefile's default goal.
.DEFAULT_GOAL := $(scan_shift_goal)
