# Hand-off views of the final layout, for inclusion by the top Makefile
# HANDOFF_FLOW names the flow folder whose final layout is handed off, by default the one
# that make builds. The views are read back, and their timing is compared with the
# sign-off run of the same layout (SIGNOFF_OUT).

handoff_goal := $(.DEFAULT_GOAL)

HANDOFF_FLOW ?= $(FLOW_WORK)
HANDOFF_RESULTS = $(HANDOFF_FLOW)/results/asap7/$(DESIGN)/base
HANDOFF_FINAL = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v .spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
                 $(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc pin_order.txt scan_chains.txt)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_LOGS)/readback.txt $(HANDOFF_LOGS)/slack.txt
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
# The kit has one extraction model, so one SPEF serves both corners. OpenROAD extracts it
# from the final DEF with the platform's via resistances, as sign-off does: the layout
# tool's own extraction of route-05 read 7 ps less setup slack at SS than sign-off's.
HANDOFF_LEFS = $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef

$(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_FINAL) flow/handoff_spef.tcl
	@mkdir -p $(@D) $(HANDOFF_LOGS)
	@HANDOFF_LEFS="$(HANDOFF_LEFS)" HANDOFF_DEF=$(HANDOFF_RESULTS)/6_final.def PLATFORM_DIR=$(PLATFORM_DIR) \
	  HANDOFF_SPEF=$@.new openroad -no_splash -exit flow/handoff_spef.tcl > $(HANDOFF_LOGS)/spef.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/spef.log; exit 1; }
	mv $@.new $@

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
  $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_LOGS)/func_model.sdc flow/handoff_lib.tcl
	@SDC_SCAN_FREE=1 HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc HANDOFF_SPEF=$< \
	  HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_LIB=$@.new \
	  $(call run_layout_script,flow/handoff_lib.tcl,$(HANDOFF_LOGS)/lib_$*.log)
	mv $@.new $@

# Stand-alone constraints
# The port budgets' reference pins are picked on the hand-off netlist and SPEF by the
# sign-off helper, with both corners loaded, and written into each mode's constraints.
$(HANDOFF_LOGS)/reference_%.txt: constraints/%.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef scripts/reference_pins.tcl
	@mkdir -p $(@D)
	@REFERENCE_LIBS_SS="$(HANDOFF_LIBS_SS)" REFERENCE_LIBS_FF="$(HANDOFF_LIBS_FF)" \
	  REFERENCE_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v REFERENCE_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef \
	  REFERENCE_SDC=$< REFERENCE_OUT=$@.new \
	  sta -no_splash -exit scripts/reference_pins.tcl > $(HANDOFF_LOGS)/reference_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/reference_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: constraints/%.sdc $(HANDOFF_LOGS)/reference_%.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $< $(HANDOFF_LOGS)/reference_$*.txt --layout $(DESIGN).gds -o $@

# Pin order and scan chains
$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_FLOW)/scan_chains.txt $@

# Read-back of the views
# Every port of the final layout must stand in the LEF and in both timing models, and the
# LEF's outline must be the die.
$(HANDOFF_LOGS)/readback.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) scripts/check_handoff.py
	python3 scripts/check_handoff.py --def $(HANDOFF_RESULTS)/6_final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) > $@.new
	mv $@.new $@
	cat $@

# Timing of the views alone
# A plain STA session a mode and corner reads the kit's Liberty, the hand-off netlist,
# SPEF and constraints, and its worst slacks must equal sign-off's within 2 ps.
HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/slack_$(mode)_$(corner).txt))

$(HANDOFF_SLACKS): $(HANDOFF_LOGS)/slack_%.txt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef \
  $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc scripts/handoff_sta.tcl
	@CHECK_LIBS="$(HANDOFF_LIBS_$(lastword $(subst _, ,$*)))" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef CHECK_SDC=$(HANDOFF_DIR)/$(firstword $(subst _, ,$*)).sdc CHECK_OUT=$@.new \
	  sta -no_splash -exit scripts/handoff_sta.tcl > $(HANDOFF_LOGS)/slack_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/slack_$*.log; exit 1; }
	mv $@.new $@

$(SIGNOFF_OUT)/report.json:
	@echo "handoff: no sign-off report of this layout in $(SIGNOFF_OUT); run make signoff first"; exit 1

$(HANDOFF_LOGS)/slack.txt: $(HANDOFF_SLACKS) $(SIGNOFF_OUT)/report.json scripts/compare_slack.py
	python3 scripts/compare_slack.py --report $(SIGNOFF_OUT)/report.json --tolerance 2 $(HANDOFF_SLACKS) > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# The include must not change the Makefile's default goal.
.DEFAULT_GOAL := $(handoff_goal)
