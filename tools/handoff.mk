# Hand-off views of the final layout, for inclusion by the top Makefile
# HANDOFF_FLOW names the flow folder whose final layout is handed off, by default the one
# that make builds.

handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_FLOW ?= $(FLOW_WORK)
HANDOFF_RESULTS = $(HANDOFF_FLOW)/results/asap7/$(DESIGN)/base
HANDOFF_FINAL = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_CORNERS := SS FF

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).spef) \
                 $(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc pin_order.txt scan_chains.txt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS)
	@ls -l $(HANDOFF_VIEWS)

# Layout and netlist
$(HANDOFF_DIR)/$(DESIGN).gds: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.v $@

# Abstract and physical netlist
# The netlist with fill, decap, taps and supply connections comes from the same session.
$(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_DIR)/$(DESIGN)_physical.v &: $(HANDOFF_FINAL) flow/handoff_lef.tcl
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_LOGS)
	@HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb HANDOFF_LEF=$(HANDOFF_DIR)/$(DESIGN).lef.new \
	  HANDOFF_PHYSICAL_NETLIST=$(HANDOFF_DIR)/$(DESIGN)_physical.v.new \
	  $(call run_layout_script,flow/handoff_lef.tcl,$(HANDOFF_LOGS)/lef.log)
	mv $(HANDOFF_DIR)/$(DESIGN).lef.new $(HANDOFF_DIR)/$(DESIGN).lef
	mv $(HANDOFF_DIR)/$(DESIGN)_physical.v.new $(HANDOFF_DIR)/$(DESIGN)_physical.v

# Parasitics
# The kit has one extraction model, so both corners get the final layout's SPEF.
$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).spef): $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_RESULTS)/6_final.spef $@

# Timing models
# One session a corner, with only that corner's Liberty loaded, since with both loaded
# the fast model takes the slow clock-to-output. The constraints are the functional ones
# without set_driving_cell, which the model would otherwise count into every arc. The scan
# enable is left free, as in the layout flow, so the scan ports carry arcs too.
HANDOFF_LIBS_SS = $(SYNTH_LIBS)
HANDOFF_LIBS_FF = $(subst _SS_,_FF_,$(SYNTH_LIBS))

$(HANDOFF_LOGS)/func_model.sdc: $(FUNC_SDC)
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib): $(HANDOFF_DIR)/$(DESIGN)_%.lib: \
  $(HANDOFF_DIR)/$(DESIGN)_%.spef $(HANDOFF_LOGS)/func_model.sdc flow/handoff_lib.tcl
	@SDC_SCAN_FREE=1 HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc HANDOFF_SPEF=$< \
	  HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_LIB=$@.new \
	  $(call run_layout_script,flow/handoff_lib.tcl,$(HANDOFF_LOGS)/lib_$*.log)
	mv $@.new $@

# Constraints, pin order and scan chains
$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_FLOW)/scan_chains.txt $@

# The include must not change the Makefile's default goal.
.DEFAULT_GOAL := $(handoff_goal)
