# Tools of the flow: synthesis gatesyn, layout laypnr, equivalence eqcheck

SYNTHESIS := gatesyn
LAYOUT := $(shell command -v laypnr)
EQUIVALENCE := eqcheck

# Synthesis at the slow corner: LVT first, then RVT and SLVT, the memories' views last.
SYNTH_VTS := LVT RVT SLVT
SYNTH_LIB_GROUPS := AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz SEQ_%_SS_nldm_220123.lib
SYNTH_LIBS = $(foreach vt,$(SYNTH_VTS),$(foreach group,$(SYNTH_LIB_GROUPS),$(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group)))) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
SYNTH_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
             $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
             $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
SYNTH_DONT_USE := DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_TOOL_FILES := tools/tools.mk $(SYNTH_SCRIPT)

# The fourth argument of run_synthesis adds settings, such as inferred clock gates.
clock_gating = SYNTH_CLOCK_GATE=$(1) SYNTH_CLOCK_GATE_MIN_BITS=$(2) SYNTH_CLOCK_GATE_MAX_BITS=$(3)

define run_synthesis
$(if $(2),SYNTH_KEEP_UNITS="$(2)") SYNTH_TOP=$(DESIGN) SYNTH_SOURCES="$(3)" SYNTH_LIBS="$(SYNTH_LIBS)" SYNTH_LEFS="$(SYNTH_LEFS)" \
SYNTH_SDC=$(FUNC_SDC) SYNTH_SIGNOFF_SDC=$(SIGNOFF_SDC) SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
SYNTH_OUT=$(1) SYNTH_THREADS=$(CORES) $(4) \
$(SYNTHESIS) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 || { tail -30 $(1)/synth.log; exit 1; }
endef

# The layout flow's stages run on the layout tool, and so do scripts on its databases.
FLOW_TOOL_ARGS = OPENROAD_EXE=$(LAYOUT)

define run_layout_script
$(LAYOUT) -exit $(1) > $(2) 2>&1 || { tail -20 $(2); exit 1; }
endef

# Equivalence: the reference is written from the RTL, and the job compares at the
# memories' pins with every clock listed and scan held off (scan_en 0). For a stitched
# netlist the scan outputs leave both sides (second argument: remove). The third argument
# names the sources.
EQ_TOOL_FILES := tools/tools.mk tools/equivalence_job.py

define run_reference
$(SYNTHESIS) ref --top $(DESIGN) $(foreach lib,$(SYNTH_LIBS),--lib $(lib)) $(if $(2),--remove-port scan_out) \
  -o $(1)/ref.v --findings $(1)/ref.findings $(3) > $(1)/ref.log 2>&1 || { tail -20 $(1)/ref.log; exit 1; }
endef

define run_equivalence
cd $(1) && $(EQUIVALENCE) --config job.yaml > eqcheck.log 2>&1; status=$$?; tail -15 eqcheck.log; exit $$status
endef
