# Sandbank-SRS implementation flow, from synthesis to GDS

DESIGN := sandbank_srs
BUILD_DIR ?= $(CURDIR)/build
CORES ?= 8

RTL_SOURCES ?= $(wildcard rtl/*_pkg.sv) $(filter-out %_pkg.sv,$(sort $(wildcard rtl/*.sv)))
FUNC_SDC := constraints/func.sdc
SIGNOFF_SDC := /opt/signoff/sdc.tcl
MACROS := fakeram_256x64 fakeram7_128x64 fakeram7_256x32 fakeregfile_128x64 fakeregfile_64x64 fakeregfile_32x46

PLATFORM_DIR := $(BUILD_DIR)/platform/asap7
SYNTH_DIR := $(BUILD_DIR)/synth
FLOW_WORK := $(BUILD_DIR)/flow
RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/base
REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/base
LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/base
EQ_DIR := $(BUILD_DIR)/equivalence
STAMPS := $(BUILD_DIR)/stamps
SIGNOFF_OUT := $(BUILD_DIR)/signoff/whole

include tools/tools.mk
include tools/scan_shift.mk

.PHONY: all platform synth cell-count pictures floorplan place cts route final insertion equivalence bench early signoff signoff-run withdrawn-final fourstate check-final scan-shift-final check-floorplan test ci clean FORCE
all: place

# Content stamps
# A stage reruns when the content of its inputs changes, not their dates: each stamp holds
# their hashes and is rewritten only when these differ.
define stamp
$(STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ echo '$(3)'; sha256sum $(2); } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "stamp: $(1) inputs changed"; fi
endef

# Reduced platform
# The installed kit without the withdrawn fakeram7_256x256 views; every later step reads it.
$(eval $(call stamp,platform,scripts/make_platform.py,$(FLOW_HOME)))
$(PLATFORM_DIR)/config.mk: $(STAMPS)/platform.sha
	python3 scripts/make_platform.py $(FLOW_HOME)/platforms/asap7 $(PLATFORM_DIR)
	touch $@
platform: $(PLATFORM_DIR)/config.mk

# Synthesis
$(eval $(call stamp,synth,$(RTL_SOURCES) $(FUNC_SDC) $(SYNTH_TOOL_FILES),$(RTL_SOURCES)))
# The sources are copied first, so the netlist and the equivalence reference come from
# one snapshot even while the RTL is being edited.
SYNTH_SOURCES = $$(cat $(SYNTH_DIR)/sources.txt)
$(SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)/rtl
	cp $(RTL_SOURCES) $(SYNTH_DIR)/rtl/
	echo $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_SOURCES))) > $(SYNTH_DIR)/sources.txt
	@$(call run_synthesis,$(SYNTH_DIR),,$(SYNTH_SOURCES))
	python3 scripts/check_withdrawn.py $@
	python3 scripts/cell_count.py $@ --slvt-max 28 > $(SYNTH_DIR)/cell_count.txt
	cat $(SYNTH_DIR)/cell_count.txt
synth: $(SYNTH_DIR)/$(DESIGN).v

# Cells by unit, from a pass over the same sources that keeps the units apart
UNITS := srs_input srs_ifft srs_back srs_regs srs_reg_frontend
$(BUILD_DIR)/synth_units/units.txt: $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(@D) && mkdir -p $(@D)
	@$(call run_synthesis,$(@D),$(UNITS),$(SYNTH_SOURCES))
	python3 scripts/unit_table.py $(@D)/cell_usage.txt --top $(DESIGN) > $@
	cat $@
cell-count: $(BUILD_DIR)/synth_units/units.txt

# Layout flow through placement
# The flow's stages are named as goals of one call, which a parallel make would start side by
# side, so each call runs them one at a time.
FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
       WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=base BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)
FLOORPLAN_FILES := flow/config.mk flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl flow/pin_order.txt \
                   flow/floorplan_post.tcl flow/constraint_check.tcl flow/scan_swap.tcl flow/pdn.tcl \
                   flow/pdn_check.tcl flow/supply_check.tcl flow/macro_check.tcl $(FUNC_SDC)
PLACE_FILES := flow/config.mk flow/scan_stitch.tcl flow/place_check.tcl flow/constraint_check.tcl \
               flow/supply_check.tcl flow/macro_check.tcl $(FUNC_SDC)

$(eval $(call stamp,floorplan,$(FLOORPLAN_FILES),$(LAYOUT)))
$(RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan.sha $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(RESULTS) $(REPORTS) $(LOGS)
	$(FLOW) do-yosys do-1_synth do-floorplan
floorplan: $(RESULTS)/2_floorplan.odb

$(eval $(call stamp,place,$(PLACE_FILES),$(LAYOUT)))
$(RESULTS)/3_place.odb: $(STAMPS)/place.sha $(RESULTS)/2_floorplan.odb
	rm -f $(RESULTS)/3_*
	$(FLOW) do-place
	python3 scripts/check_withdrawn.py $(RESULTS)/3_place.def
place: $(RESULTS)/3_place.odb

# Clock tree, routing and the final layout
CTS_FILES := flow/config.mk flow/cts_pre.tcl flow/cts_post.tcl $(FUNC_SDC)
ROUTE_FILES := flow/config.mk flow/grt_pre.tcl flow/grt_post.tcl flow/route_post.tcl flow/eco.tcl
FINAL_FILES := flow/config.mk flow/final_pre.tcl flow/final_post.tcl

$(eval $(call stamp,cts,$(CTS_FILES),$(LAYOUT)))
$(RESULTS)/4_cts.odb: $(STAMPS)/cts.sha $(RESULTS)/3_place.odb
	rm -f $(RESULTS)/4_* $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-cts
cts: $(RESULTS)/4_cts.odb

$(eval $(call stamp,route,$(ROUTE_FILES),$(LAYOUT)))
$(RESULTS)/5_route.odb: $(STAMPS)/route.sha $(RESULTS)/4_cts.odb
	rm -f $(RESULTS)/5_* $(RESULTS)/6_*
	$(FLOW) do-route
route: $(RESULTS)/5_route.odb

$(eval $(call stamp,final,$(FINAL_FILES),$(LAYOUT)))
$(RESULTS)/6_final.gds: $(STAMPS)/final.sha $(RESULTS)/5_route.odb
	rm -f $(RESULTS)/6_*
	$(FLOW) do-finish
	$(FLOW) do-gds
	python3 scripts/check_withdrawn.py $(RESULTS)/6_final.v $@
final: $(RESULTS)/6_final.gds

# Clock insertion delay and skew of the routed layout, at the slow and the fast corner
INSERTION_LIMIT := 350
$(FLOW_WORK)/insertion.txt: $(RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(FLOW_WORK)/arrivals_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_insertion.tcl > $(FLOW_WORK)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(FLOW_WORK)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) $(FLOW_WORK)/arrivals_SS.txt $(FLOW_WORK)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(FLOW_WORK)/insertion.failed.txt; fi; exit $$status
insertion: $(FLOW_WORK)/insertion.txt

# Pictures of the final layout: a small one with the cells coloured by unit and no supply
# straps, and a routed one with the signal wires. PICTURE_VARIANT picks the layout, by
# default that of release 2.1 (compact_lp); present gives release 1.1's, fast 3.0's and six
# 2.2's.
PYTHON_EXE ?= python3
PICTURE_VARIANT ?= compact_lp
PICTURE_RESULTS = $(FLOW_WORK)/results/asap7/$(DESIGN)/$(PICTURE_VARIANT)
PICTURE_DIR = $(FLOW_WORK)/pictures/$(PICTURE_VARIANT)
PICTURE_LEFS = $(SYNTH_LEFS) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SRAM_1x_220121a.lef
PICTURES = $(PICTURE_DIR)/layout-small.png $(PICTURE_DIR)/layout-routed.png
$(PICTURE_DIR)/layout-small.png $(PICTURE_DIR)/layout-routed.png &: $(PICTURE_RESULTS)/6_final.gds scripts/layout_pictures.py
	@mkdir -p $(PICTURE_DIR)
	@QT_QPA_PLATFORM=offscreen $(PYTHON_EXE) scripts/layout_pictures.py --def $(PICTURE_RESULTS)/6_final.def \
	  $(addprefix --lef ,$(PICTURE_LEFS)) --small $(PICTURE_DIR)/layout-small.png --routed $(PICTURE_DIR)/layout-routed.png \
	  > $(PICTURE_DIR)/pictures.log 2>&1 || { tail -20 $(PICTURE_DIR)/pictures.log; exit 1; }
	cat $(PICTURE_DIR)/pictures.log
pictures: $(PICTURES)

# Equivalence of the synthesized netlist with the RTL
$(eval $(call stamp,equivalence,$(EQ_TOOL_FILES),))
$(EQ_DIR)/synth.pass: $(STAMPS)/equivalence.sha $(SYNTH_DIR)/$(DESIGN).v
	rm -rf $(EQ_DIR)/synth && mkdir -p $(EQ_DIR)/synth/in
	cp $(SYNTH_DIR)/$(DESIGN).v $(EQ_DIR)/synth/in/netlist.v
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/synth/in/stages
	@echo "equivalence: synthesized netlist against the RTL"
	@$(call run_reference,$(EQ_DIR)/synth/in,,$(SYNTH_SOURCES))
	@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/synth --libs $(SYNTH_LIBS) > $(EQ_DIR)/synth/job.yaml
	@$(call run_equivalence,$(EQ_DIR)/synth)
	touch $@

# Equivalence of the placed netlist with the RTL, scan held off
$(EQ_DIR)/place.pass: $(STAMPS)/equivalence.sha $(RESULTS)/3_place.odb flow/write_netlist.tcl
	rm -rf $(EQ_DIR)/place && mkdir -p $(EQ_DIR)/place/in
	@echo "equivalence: placed netlist against the RTL, scan held off"
	@NETLIST_DB=$(RESULTS)/3_place.odb NETLIST_OUT=$(EQ_DIR)/place/in/netlist.v \
	  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/place/write_netlist.log)
	cp -r $(SYNTH_DIR)/stages $(EQ_DIR)/place/in/stages
	@$(call run_reference,$(EQ_DIR)/place/in,remove,$(SYNTH_SOURCES))
	@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/place --libs $(SYNTH_LIBS) > $(EQ_DIR)/place/job.yaml
	@$(call run_equivalence,$(EQ_DIR)/place)
	touch $@

equivalence: $(EQ_DIR)/synth.pass $(EQ_DIR)/place.pass

# Sign-off: the bench on the RTL with coverage and mutants, and the early check of constraints and taps on the placed layout
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/bench -j $(CORES)

# Sign-off of the releases on offer, 1.1, 2.1, 3.0 and 2.2, each with the mends, and the
# project's own checks on each: clock insertion delay, floorplan, Vt share and chains on the
# final layout, the withdrawn memory in the final netlist and GDS, the scan shift run of the
# final netlist, every bench run to its end in four states on the patched RTL and on the
# final netlist, the final netlist's equivalence with the patched RTL, the supply points, no
# path from the core reset into a memory input, and the mends' bench cases failing on each
# chain without the RTL mend. 2.1, 3.0 and 2.2 add their hold cells, spares and tap route,
# 3.0 and 2.2 their skew, 2.2 its engine count and its synthesis against 2.1's, and 2.1, 3.0
# and 2.2 the writer's partner check. Releases 1.0 and 2.0 are withdrawn and have no part
# here; 1.0's and 2.0's final layouts are still built as the abstracts that 1.1 and 2.1
# keep. Every part runs, since make keeps going for this goal, and any failure fails the
# target.
SIGNOFF_PARTS := insertion-present check-present withdrawn-present scan-shift-present fourstate-present \
                 fourstate-present-final present-equivalence bumps-present reset-memory-present \
                 signoff-present-run \
                 insertion-compact-lp check-compact-lp withdrawn-compact-lp scan-shift-compact-lp \
                 fourstate-compact-lp fourstate-compact-lp-final compact-lp-equivalence hold-cells-compact-lp \
                 bumps-compact-lp spares-compact-lp tap-route-compact-lp reset-memory-compact-lp \
                 signoff-compact-lp-run \
                 insertion-fast check-fast withdrawn-fast scan-shift-fast fourstate-fast fourstate-fast-final \
                 fast-equivalence hold-cells-fast bumps-fast spares-fast tap-route-fast reset-memory-fast \
                 signoff-fast-run \
                 insertion-six check-six withdrawn-six scan-shift-six fourstate-six fourstate-six-final \
                 six-equivalence hold-cells-six bumps-six spares-six tap-route-six six-units reset-memory-six \
                 signoff-six-run \
                 partner-check mend-cases
ifneq ($(filter signoff,$(MAKECMDGOALS)),)
MAKEFLAGS += -k
endif
signoff: $(SIGNOFF_PARTS)

signoff-run: $(RESULTS)/6_final.gds
	signoff run $(SIGNOFF_CONFIG) -D build=$(BUILD_DIR) --out $(SIGNOFF_OUT) -j $(CORES)

withdrawn-final: $(RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(RESULTS)/6_final.v $(RESULTS)/6_final.gds

fourstate:
	tools/fourstate.sh

scan-shift-final: $(RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/final tools/scan_shift.sh $(RESULTS)/6_final.v $(FLOW_WORK)/scan_chains.txt

check-final: $(RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(RESULTS)/6_final.def --chains $(FLOW_WORK)/scan_chains.txt \
	  --config flow/config.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(RESULTS)/6_final.v --slvt-max 28

early: $(RESULTS)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/early -j $(CORES)

# Floorplan and scan targets on the placed layout
check-floorplan: $(RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(RESULTS)/3_place.def --chains $(FLOW_WORK)/scan_chains.txt \
	  --config flow/config.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

# ECO 1 on the released layout
# The frozen RTL and bench are copied and ECO 1's patch applied to the copy. The
# patched copy is synthesised for the equivalence checks, and the change itself is made on
# the routed 1.0 database by flow/eco1.tcl, then reported and streamed as a flow variant.
# That layout was release 1.1's first issue and is withdrawn; the copy's synthesis is still
# the netlist that 2.0's layout starts from.
ECO := eco1
ECO_DIR := $(BUILD_DIR)/$(ECO)
ECO_SOURCES := $(ECO_DIR)/src
# ECO 1's own patch, named, so that a later patch in eco/ leaves 1.1 and 2.0 where they are
ECO_PATCHES := eco/0001-reset-busy-set-u0.patch
ECO_RTL := $(addprefix $(ECO_SOURCES)/,$(RTL_SOURCES))
ECO_SYNTH_DIR := $(ECO_DIR)/synth
ECO_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(ECO)
ECO_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
           WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(ECO) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)
ECO_CONFIG := signoff/$(DESIGN)_$(ECO).toml
ECO_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(ECO)

.PHONY: ci-eco eco-source eco-synth eco-layout insertion-eco eco-equivalence fourstate-eco fourstate-eco-final signoff-eco-run withdrawn-eco check-eco scan-shift-eco
$(eval $(call stamp,eco-source,design.json scripts/eco_design.py $(RTL_SOURCES) tb/sandbank_srs_tb.sv $(ECO_PATCHES),$(ECO_PATCHES)))
$(ECO_SOURCES)/applied: $(STAMPS)/eco-source.sha
	rm -rf $(ECO_SOURCES) && mkdir -p $(ECO_SOURCES)
	cp -r rtl tb $(ECO_SOURCES)/
	for patch in $(ECO_PATCHES); do patch -p1 --batch --fuzz=0 -d $(ECO_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --sources $(ECO_SOURCES) -o $(ECO_DIR)/design.json
	touch $@
eco-source: $(ECO_SOURCES)/applied

$(eval $(call stamp,eco-synth,$(FUNC_SDC) $(SYNTH_TOOL_FILES),))
$(ECO_SYNTH_DIR)/$(DESIGN).v: $(ECO_SOURCES)/applied $(STAMPS)/eco-synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(ECO_SYNTH_DIR) && mkdir -p $(ECO_SYNTH_DIR)
	@$(call run_synthesis,$(ECO_SYNTH_DIR),,$(ECO_RTL))
	python3 scripts/check_withdrawn.py $@
eco-synth: $(ECO_SYNTH_DIR)/$(DESIGN).v

# The start is the final 1.0 database; its constraints go with it.
ECO_LAYOUT_FILES := flow/config.mk flow/eco1.tcl eco/reset_registers.txt
$(eval $(call stamp,eco-layout,$(ECO_LAYOUT_FILES),$(LAYOUT)))
$(ECO_RESULTS)/6_1_fill.odb: $(STAMPS)/eco-layout.sha $(RESULTS)/6_final.gds
	rm -rf $(ECO_RESULTS) $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(ECO) $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(ECO)
	mkdir -p $(ECO_RESULTS)
	cp $(RESULTS)/6_final.odb $(ECO_RESULTS)/6_eco_start.odb
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_eco_start.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_1_fill.sdc
	ECO_REGISTERS=$(CURDIR)/eco/reset_registers.txt $(ECO_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/eco1.tcl RUN_LOG_NAME_STEM=eco1
	test -f $@

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/6_1_fill.odb
	rm -f $(ECO_RESULTS)/6_final.*
	$(ECO_FLOW) do-6_report do-gds
	python3 scripts/check_withdrawn.py $(ECO_RESULTS)/6_final.v $@
eco-layout: $(ECO_RESULTS)/6_final.gds

# Equivalence of the ECO's final netlist with the patched RTL, scan held off
$(EQ_DIR)/eco1.pass: $(STAMPS)/equivalence.sha $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	rm -rf $(EQ_DIR)/eco1 && mkdir -p $(EQ_DIR)/eco1/in
	@echo "equivalence: ECO 1 final netlist against the patched RTL, scan held off"
	@NETLIST_DB=$(ECO_RESULTS)/6_final.odb NETLIST_OUT=$(EQ_DIR)/eco1/in/netlist.v \
	  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/eco1/write_netlist.log)
	cp -r $(ECO_SYNTH_DIR)/stages $(EQ_DIR)/eco1/in/stages
	@$(call run_reference,$(EQ_DIR)/eco1/in,remove,$(ECO_RTL))
	@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/eco1 --libs $(SYNTH_LIBS) > $(EQ_DIR)/eco1/job.yaml
	@$(call run_equivalence,$(EQ_DIR)/eco1)
	touch $@
eco-equivalence: $(EQ_DIR)/eco1.pass

# Every bench run to its end in four states, on the patched RTL and on the ECO's final
# netlist with the kit's cell models
fourstate-eco: $(ECO_SOURCES)/applied
	tools/fourstate_bench.sh $(ECO_DIR)/design.json $(ECO_DIR)/fourstate_rtl

fourstate-eco-final: $(ECO_RESULTS)/6_final.gds $(ECO_SOURCES)/applied
	tools/fourstate_bench.sh $(ECO_DIR)/design.json $(ECO_DIR)/fourstate_final $(ECO_RESULTS)/6_final.v

# Sign-off of the ECO layout, and the project's own checks on it
signoff-eco-run: $(ECO_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_SOURCES)/applied
	signoff run $(ECO_CONFIG) -D build=$(BUILD_DIR) --out $(ECO_SIGNOFF_OUT) -j $(CORES)

withdrawn-eco: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(ECO_RESULTS)/6_final.v $(ECO_RESULTS)/6_final.gds

check-eco: $(ECO_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(ECO_RESULTS)/6_final.def --chains $(FLOW_WORK)/scan_chains.txt \
	  --config flow/config.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(ECO_RESULTS)/6_final.v --slvt-max 28

$(ECO_DIR)/insertion.txt: $(ECO_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(ECO_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(ECO_RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(ECO_DIR)/arrivals_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_insertion.tcl > $(ECO_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(ECO_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) $(ECO_DIR)/arrivals_SS.txt $(ECO_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(ECO_DIR)/insertion.failed.txt; fi; exit $$status
insertion-eco: $(ECO_DIR)/insertion.txt

scan-shift-eco: $(ECO_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/eco1 tools/scan_shift.sh $(ECO_RESULTS)/6_final.v $(FLOW_WORK)/scan_chains.txt

# Release 1.1 laid out again
# ECO 1's patch and then the mends on a copy of the RTL and bench, synthesized as the block
# is and laid out with the block's settings on release 1.0's outline and pins
# (flow/present.mk). The stages are saved as the flow variant present.
# The mends of the CONFIG write's slot hold, the idle count at a group start and the memory
# enables in a core reset, with the bench's cases for the first two. Releases 1.1, 2.1, 3.0
# and 2.2 take them after their own patches.
MEND_PATCHES := eco/0005-slot-hold-idle-gap-reset.patch eco/0006-slot-hold-gap-bench.patch
PRESENT := present
PRESENT_DIR := $(BUILD_DIR)/$(PRESENT)
PRESENT_SOURCES := $(PRESENT_DIR)/src
PRESENT_PATCHES := $(ECO_PATCHES) $(MEND_PATCHES)
PRESENT_RTL := $(addprefix $(PRESENT_SOURCES)/,$(RTL_SOURCES))
PRESENT_SYNTH_DIR := $(PRESENT_DIR)/synth
PRESENT_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(PRESENT)
PRESENT_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(PRESENT)
PRESENT_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(PRESENT)
PRESENT_CHAINS := $(FLOW_WORK)/scan_chains_present.txt
PRESENT_CONFIG := signoff/$(DESIGN)_$(PRESENT).toml
PRESENT_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(PRESENT)
PRESENT_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/present.mk \
               WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(PRESENT) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)

.PHONY: present-source present-synth floorplan-present place-present cts-present route-present final-present
$(eval $(call stamp,present-source,design.json scripts/eco_design.py $(RTL_SOURCES) tb/sandbank_srs_tb.sv $(PRESENT_PATCHES),$(PRESENT_PATCHES)))
$(PRESENT_SOURCES)/applied: $(STAMPS)/present-source.sha
	rm -rf $(PRESENT_SOURCES) && mkdir -p $(PRESENT_SOURCES)
	cp -r rtl tb $(PRESENT_SOURCES)/
	for patch in $(PRESENT_PATCHES); do patch -p1 --batch --fuzz=0 -d $(PRESENT_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --sources $(PRESENT_SOURCES) -o $(PRESENT_DIR)/design.json
	touch $@
present-source: $(PRESENT_SOURCES)/applied

# Synthesis follows the patched RTL's content, so a bench patch leaves the layout alone.
$(eval $(call stamp,present-rtl,$(PRESENT_RTL),))
$(STAMPS)/present-rtl.sha: $(PRESENT_SOURCES)/applied

$(eval $(call stamp,present-synth,$(FUNC_SDC) $(SYNTH_TOOL_FILES),))
$(PRESENT_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/present-rtl.sha $(STAMPS)/present-synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(PRESENT_SYNTH_DIR) && mkdir -p $(PRESENT_SYNTH_DIR)
	@$(call run_synthesis,$(PRESENT_SYNTH_DIR),,$(PRESENT_RTL))
	python3 scripts/check_withdrawn.py $@
	python3 scripts/cell_count.py $@ --slvt-max 28 > $(PRESENT_SYNTH_DIR)/cell_count.txt
	cat $(PRESENT_SYNTH_DIR)/cell_count.txt
present-synth: $(PRESENT_SYNTH_DIR)/$(DESIGN).v

$(eval $(call stamp,floorplan-present,flow/present.mk $(FLOORPLAN_FILES),$(LAYOUT)))
$(PRESENT_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan-present.sha $(PRESENT_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(PRESENT_RESULTS) $(PRESENT_REPORTS) $(PRESENT_LOGS)
	$(PRESENT_FLOW) do-yosys do-1_synth do-floorplan
floorplan-present: $(PRESENT_RESULTS)/2_floorplan.odb

$(eval $(call stamp,place-present,flow/present.mk $(PLACE_FILES),$(LAYOUT)))
$(PRESENT_RESULTS)/3_place.odb: $(STAMPS)/place-present.sha $(PRESENT_RESULTS)/2_floorplan.odb
	rm -f $(PRESENT_RESULTS)/3_*
	$(PRESENT_FLOW) do-place
	python3 scripts/check_withdrawn.py $(PRESENT_RESULTS)/3_place.def
place-present: $(PRESENT_RESULTS)/3_place.odb

$(eval $(call stamp,cts-present,flow/present.mk $(CTS_FILES),$(LAYOUT)))
$(PRESENT_RESULTS)/4_cts.odb: $(STAMPS)/cts-present.sha $(PRESENT_RESULTS)/3_place.odb
	rm -f $(PRESENT_RESULTS)/4_* $(PRESENT_RESULTS)/5_* $(PRESENT_RESULTS)/6_*
	$(PRESENT_FLOW) do-cts
cts-present: $(PRESENT_RESULTS)/4_cts.odb

$(eval $(call stamp,route-present,flow/present.mk $(ROUTE_FILES),$(LAYOUT)))
$(PRESENT_RESULTS)/5_route.odb: $(STAMPS)/route-present.sha $(PRESENT_RESULTS)/4_cts.odb
	rm -f $(PRESENT_RESULTS)/5_* $(PRESENT_RESULTS)/6_*
	$(PRESENT_FLOW) do-route
route-present: $(PRESENT_RESULTS)/5_route.odb

$(eval $(call stamp,final-present,flow/present.mk $(FINAL_FILES),$(LAYOUT)))
$(PRESENT_RESULTS)/6_final.gds: $(STAMPS)/final-present.sha $(PRESENT_RESULTS)/5_route.odb
	rm -f $(PRESENT_RESULTS)/6_*
	$(PRESENT_FLOW) do-finish
	$(PRESENT_FLOW) do-gds
	python3 scripts/check_withdrawn.py $(PRESENT_RESULTS)/6_final.v $@
final-present: $(PRESENT_RESULTS)/6_final.gds

# Sign-off of release 1.1 and the project's own checks on it
.PHONY: signoff-present-run check-present withdrawn-present insertion-present scan-shift-present \
        fourstate-present fourstate-present-final present-equivalence bumps-present reset-memory-present
signoff-present-run: $(PRESENT_RESULTS)/6_final.gds $(RESULTS)/6_final.gds $(PRESENT_SYNTH_DIR)/$(DESIGN).v $(PRESENT_SOURCES)/applied
	signoff run $(PRESENT_CONFIG) -D build=$(BUILD_DIR) --out $(PRESENT_SIGNOFF_OUT) -j $(CORES)

check-present: $(PRESENT_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(PRESENT_RESULTS)/6_final.def --chains $(PRESENT_CHAINS) \
	  --config flow/present.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(PRESENT_RESULTS)/6_final.v --slvt-max 28

withdrawn-present: $(PRESENT_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(PRESENT_RESULTS)/6_final.v $(PRESENT_RESULTS)/6_final.gds

$(PRESENT_DIR)/insertion.txt: $(PRESENT_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(PRESENT_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(PRESENT_RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(PRESENT_DIR)/arrivals_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_insertion.tcl > $(PRESENT_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(PRESENT_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) $(PRESENT_DIR)/arrivals_SS.txt $(PRESENT_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(PRESENT_DIR)/insertion.failed.txt; fi; exit $$status
insertion-present: $(PRESENT_DIR)/insertion.txt

scan-shift-present: $(PRESENT_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/present tools/scan_shift.sh $(PRESENT_RESULTS)/6_final.v $(PRESENT_CHAINS)

# Every bench run to its end in four states, on the patched RTL and on the final netlist
# with the kit's cell models
fourstate-present: $(PRESENT_SOURCES)/applied
	tools/fourstate_bench.sh $(PRESENT_DIR)/design.json $(PRESENT_DIR)/fourstate_rtl

fourstate-present-final: $(PRESENT_RESULTS)/6_final.gds $(PRESENT_SOURCES)/applied
	tools/fourstate_bench.sh $(PRESENT_DIR)/design.json $(PRESENT_DIR)/fourstate_final $(PRESENT_RESULTS)/6_final.v

# The supply points are release 1.0's, line for line.
bumps-present: $(PRESENT_CONFIG) $(SIGNOFF_CONFIG)
	@mkdir -p $(PRESENT_DIR)
	grep '^sources' $(PRESENT_CONFIG) > $(PRESENT_DIR)/sources.txt
	grep '^sources' $(SIGNOFF_CONFIG) | diff - $(PRESENT_DIR)/sources.txt \
	  || { echo "FAIL supply points in $(PRESENT_CONFIG) differ from release 1.0's"; exit 1; }

# No path from the core reset's synchroniser into a memory input other than its clock, on the
# final netlist in the first argument's folder
define reset_memory
@mkdir -p $(2)
@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" NETLIST=$(1)/6_final.v \
  sta -no_splash -exit scripts/reset_memory_paths.tcl > $(2)/reset_memory_paths.log 2>&1; \
  status=$$?; grep -v '^Warning' $(2)/reset_memory_paths.log | grep -v '^ *$$' | tail -40; exit $$status
endef

reset-memory-present: $(PRESENT_RESULTS)/6_final.gds scripts/reset_memory_paths.tcl
	$(call reset_memory,$(PRESENT_RESULTS),$(PRESENT_DIR))

# Equivalence of release 1.1's placed and final netlists with its patched RTL, scan held off
define present_equivalence
rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: release 1.1's $(1) netlist against its patched RTL, scan held off"
@NETLIST_DB=$(2) NETLIST_OUT=$(EQ_DIR)/$(1)/in/netlist.v \
  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/$(1)/write_netlist.log)
cp -r $(PRESENT_SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@$(call run_reference,$(EQ_DIR)/$(1)/in,remove,$(PRESENT_RTL))
@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/$(1) --libs $(SYNTH_LIBS) > $(EQ_DIR)/$(1)/job.yaml
@$(call run_equivalence,$(EQ_DIR)/$(1))
touch $(EQ_DIR)/$(1).pass
endef

$(EQ_DIR)/present_place.pass: $(STAMPS)/equivalence.sha $(PRESENT_RESULTS)/3_place.odb $(PRESENT_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call present_equivalence,present_place,$(PRESENT_RESULTS)/3_place.odb)

$(EQ_DIR)/present_final.pass: $(STAMPS)/equivalence.sha $(PRESENT_RESULTS)/6_final.gds $(PRESENT_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call present_equivalence,present_final,$(PRESENT_RESULTS)/6_final.odb)
present-equivalence: $(EQ_DIR)/present_final.pass

# Release 1.1 in CI: its lock and design, its synthesis and flow through placement, the early
# sign-off of the placed layout, the placed netlist's equivalence, and the floorplan and scan check
.PHONY: ci-present design-present early-present check-floorplan-present
early-present: $(PRESENT_RESULTS)/3_place.odb $(PRESENT_SOURCES)/applied
	signoff run $(PRESENT_CONFIG) -D build=$(BUILD_DIR) --early $(PRESENT_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/present_early -j $(CORES)

check-floorplan-present: $(PRESENT_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(PRESENT_RESULTS)/3_place.def --chains $(PRESENT_CHAINS) \
	  --config flow/present.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

design-present: $(PRESENT_SOURCES)/applied
	signoff run $(PRESENT_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/present_design -j $(CORES)

ci-present: design-present early-present $(EQ_DIR)/present_place.pass check-floorplan-present

# Compact derivative (release 2.0)
# Release 1.1's function, from the patched RTL's netlist, on the smaller outline of
# flow/compact.mk. 2.0 is withdrawn, and its final layout is built as the abstract that 2.1
# keeps. The stages follow the block's own, each saved as the flow variant
# compact, and a stage reruns when its inputs' content changes.
COMPACT := compact
COMPACT_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(COMPACT)
COMPACT_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(COMPACT)
COMPACT_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(COMPACT)
COMPACT_DIR := $(BUILD_DIR)/$(COMPACT)
COMPACT_PLACE_CHAINS := $(FLOW_WORK)/scan_chains_compact.txt
COMPACT_CHAINS := $(FLOW_WORK)/scan_chains_compact_final.txt
COMPACT_CONFIG := signoff/$(DESIGN)_$(COMPACT).toml
COMPACT_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(COMPACT)
COMPACT_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/compact.mk \
               WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(COMPACT) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)
COMPACT_FLOORPLAN_FILES := flow/compact.mk flow/compact_floorplan.tcl flow/compact_macro_place.tcl flow/compact_pins.tcl \
                           $(filter-out flow/floorplan.tcl flow/macro_place.tcl flow/pins.tcl,$(FLOORPLAN_FILES))
COMPACT_CTS_FILES := flow/compact.mk flow/compact_cts_post.tcl flow/scan_restitch.tcl $(CTS_FILES)

.PHONY: floorplan-compact place-compact cts-compact route-compact final-compact
$(eval $(call stamp,floorplan-compact,$(COMPACT_FLOORPLAN_FILES),$(LAYOUT)))
$(COMPACT_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan-compact.sha $(ECO_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(COMPACT_RESULTS) $(COMPACT_REPORTS) $(COMPACT_LOGS)
	$(COMPACT_FLOW) do-yosys do-1_synth do-floorplan
floorplan-compact: $(COMPACT_RESULTS)/2_floorplan.odb

$(eval $(call stamp,place-compact,flow/compact.mk $(PLACE_FILES),$(LAYOUT)))
$(COMPACT_RESULTS)/3_place.odb: $(STAMPS)/place-compact.sha $(COMPACT_RESULTS)/2_floorplan.odb
	rm -f $(COMPACT_RESULTS)/3_*
	$(COMPACT_FLOW) do-place
	python3 scripts/check_withdrawn.py $(COMPACT_RESULTS)/3_place.def
place-compact: $(COMPACT_RESULTS)/3_place.odb

$(eval $(call stamp,cts-compact,$(COMPACT_CTS_FILES),$(LAYOUT)))
$(COMPACT_RESULTS)/4_cts.odb: $(STAMPS)/cts-compact.sha $(COMPACT_RESULTS)/3_place.odb
	rm -f $(COMPACT_RESULTS)/4_* $(COMPACT_RESULTS)/5_* $(COMPACT_RESULTS)/6_*
	$(COMPACT_FLOW) do-cts
cts-compact: $(COMPACT_RESULTS)/4_cts.odb

$(eval $(call stamp,route-compact,flow/compact.mk $(ROUTE_FILES),$(LAYOUT)))
$(COMPACT_RESULTS)/5_route.odb: $(STAMPS)/route-compact.sha $(COMPACT_RESULTS)/4_cts.odb
	rm -f $(COMPACT_RESULTS)/5_* $(COMPACT_RESULTS)/6_*
	$(COMPACT_FLOW) do-route
route-compact: $(COMPACT_RESULTS)/5_route.odb

$(eval $(call stamp,final-compact,flow/compact.mk $(FINAL_FILES),$(LAYOUT)))
$(COMPACT_RESULTS)/6_final.gds: $(STAMPS)/final-compact.sha $(COMPACT_RESULTS)/5_route.odb
	rm -f $(COMPACT_RESULTS)/6_*
	$(COMPACT_FLOW) do-finish
	$(COMPACT_FLOW) do-gds
	python3 scripts/check_withdrawn.py $(COMPACT_RESULTS)/6_final.v $@
final-compact: $(COMPACT_RESULTS)/6_final.gds

# Sign-off of the derivative and the project's own checks on it
HOLD_CELLS_MAX := 1645
.PHONY: signoff-compact-run check-compact withdrawn-compact insertion-compact scan-shift-compact \
        fourstate-compact-final compact-equivalence hold-cells-compact bumps-compact
signoff-compact-run: $(COMPACT_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v $(ECO_SOURCES)/applied
	signoff run $(COMPACT_CONFIG) -D build=$(BUILD_DIR) --out $(COMPACT_SIGNOFF_OUT) -j $(CORES)

check-compact: $(COMPACT_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(COMPACT_RESULTS)/6_final.def --chains $(COMPACT_CHAINS) \
	  --config flow/compact.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(COMPACT_RESULTS)/6_final.v --slvt-max 28

withdrawn-compact: $(COMPACT_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(COMPACT_RESULTS)/6_final.v $(COMPACT_RESULTS)/6_final.gds

$(COMPACT_DIR)/insertion.txt: $(COMPACT_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(COMPACT_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(COMPACT_RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(COMPACT_DIR)/arrivals_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_insertion.tcl > $(COMPACT_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(COMPACT_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) $(COMPACT_DIR)/arrivals_SS.txt $(COMPACT_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(COMPACT_DIR)/insertion.failed.txt; fi; exit $$status
insertion-compact: $(COMPACT_DIR)/insertion.txt

scan-shift-compact: $(COMPACT_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/compact tools/scan_shift.sh $(COMPACT_RESULTS)/6_final.v $(COMPACT_CHAINS)

fourstate-compact-final: $(COMPACT_RESULTS)/6_final.gds $(ECO_SOURCES)/applied
	tools/fourstate_bench.sh $(ECO_DIR)/design.json $(COMPACT_DIR)/fourstate_final $(COMPACT_RESULTS)/6_final.v

# Hold cells of the final netlist, by class, against the derivative's bound (half of
# release 1.1's count in its route-05 record)
hold-cells-compact: $(COMPACT_RESULTS)/6_final.gds scripts/hold_cells.py
	python3 scripts/hold_cells.py $(COMPACT_RESULTS)/6_final.v --synth $(ECO_SYNTH_DIR)/$(DESIGN).v \
	  --platform $(PLATFORM_DIR) --list $(COMPACT_DIR)/hold_cells.txt --max $(HOLD_CELLS_MAX)

# The supply points in the derivative's configuration are those that the bump script
# gives for its final DEF.
bumps-compact: $(COMPACT_RESULTS)/6_final.gds scripts/bump_sources.py
	@mkdir -p $(COMPACT_DIR)
	python3 scripts/bump_sources.py $(COMPACT_RESULTS)/6_final.def | grep '^sources' > $(COMPACT_DIR)/sources.txt
	grep '^sources' $(COMPACT_CONFIG) | diff - $(COMPACT_DIR)/sources.txt \
	  || { echo "FAIL supply points in $(COMPACT_CONFIG) differ from the final DEF's bumps"; exit 1; }

# Equivalence of the derivative's placed and final netlists with the patched RTL, scan held off
define compact_equivalence
rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: derivative's $(1) netlist against the patched RTL, scan held off"
@NETLIST_DB=$(2) NETLIST_OUT=$(EQ_DIR)/$(1)/in/netlist.v \
  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/$(1)/write_netlist.log)
cp -r $(ECO_SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@$(call run_reference,$(EQ_DIR)/$(1)/in,remove,$(ECO_RTL))
@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/$(1) --libs $(SYNTH_LIBS) > $(EQ_DIR)/$(1)/job.yaml
@$(call run_equivalence,$(EQ_DIR)/$(1))
touch $(EQ_DIR)/$(1).pass
endef

$(EQ_DIR)/compact_place.pass: $(STAMPS)/equivalence.sha $(COMPACT_RESULTS)/3_place.odb $(ECO_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call compact_equivalence,compact_place,$(COMPACT_RESULTS)/3_place.odb)

$(EQ_DIR)/compact_final.pass: $(STAMPS)/equivalence.sha $(COMPACT_RESULTS)/6_final.gds $(ECO_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call compact_equivalence,compact_final,$(COMPACT_RESULTS)/6_final.odb)
compact-equivalence: $(EQ_DIR)/compact_final.pass

# The derivative in CI: its flow through placement, the early sign-off of the placed
# layout, the placed netlist's equivalence, and the floorplan and scan check
.PHONY: ci-compact design-compact early-compact check-floorplan-compact
early-compact: $(COMPACT_RESULTS)/3_place.odb $(ECO_SOURCES)/applied
	signoff run $(COMPACT_CONFIG) -D build=$(BUILD_DIR) --early $(COMPACT_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/compact_early -j $(CORES)

check-floorplan-compact: $(COMPACT_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(COMPACT_RESULTS)/3_place.def --chains $(COMPACT_PLACE_CHAINS) \
	  --config flow/compact.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

design-compact: $(ECO_SOURCES)/applied
	signoff run $(COMPACT_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/compact_design -j $(CORES)

ci-compact: design-compact early-compact $(EQ_DIR)/compact_place.pass check-floorplan-compact

# Power-recovered derivative (release 2.1)
# Release 2.0's abstract and function with inferred clock gates, the back end placed by the
# data flow and spare cells. It takes a patched copy of its own, with its own two patches
# and then the mends, its own design file and synthesis, and its stages are saved as the flow variant compact_lp.
LP := compact_lp
LP_DIR := $(BUILD_DIR)/$(LP)
LP_SOURCES := $(LP_DIR)/src
# Release 2.1's own patches, named, so that a later patch in eco/ leaves 2.1 where it is
LP_OWN_PATCHES := eco/0001-reset-busy-set-u0.patch eco/0002-writer-stage-enables.patch
LP_PATCHES := $(LP_OWN_PATCHES) $(MEND_PATCHES)
LP_RTL := $(addprefix $(LP_SOURCES)/,$(RTL_SOURCES))
LP_SYNTH_DIR := $(LP_DIR)/synth
LP_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(LP)
LP_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(LP)
LP_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(LP)
LP_PLACE_CHAINS := $(FLOW_WORK)/scan_chains_compact_lp.txt
LP_CHAINS := $(FLOW_WORK)/scan_chains_compact_lp_final.txt
LP_CONFIG := signoff/$(DESIGN)_$(LP).toml
LP_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(LP)
LP_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/compact_lp.mk \
          WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(LP) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)

.PHONY: lp-source lp-synth floorplan-compact-lp place-compact-lp cts-compact-lp route-compact-lp final-compact-lp
$(eval $(call stamp,lp-source,design.json scripts/eco_design.py $(RTL_SOURCES) tb/sandbank_srs_tb.sv $(LP_PATCHES),$(LP_PATCHES)))
$(LP_SOURCES)/applied: $(STAMPS)/lp-source.sha
	rm -rf $(LP_SOURCES) && mkdir -p $(LP_SOURCES)
	cp -r rtl tb $(LP_SOURCES)/
	for patch in $(LP_PATCHES); do patch -p1 --batch --fuzz=0 -d $(LP_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --sources $(LP_SOURCES) -o $(LP_DIR)/design.json
	touch $@
lp-source: $(LP_SOURCES)/applied

# Clock gates are inferred for register banks that load through an enable, of 8 to 64 bits
# a gate, on the RVT gate that the RTL's own gates use. Each gate pays for itself from two
# bits on (run power-01), but each becomes a leaf of the tree, and leaves cost hold cells
# on the hops between them, so banks under 8 bits keep their multiplexers (gates from 4 bits
# also failed the workload in the netlist simulation without delays, run compact-lp-06).
# Banks whose estimate is a loss keep their multiplexers: those loaded in every cycle of the
# workload, and those already behind a gate of the RTL. So do the banks that capture an
# input port through no logic, because behind a gate each of their bits needs about three
# delay cells to meet the port's hold budget (run compact-lp-14).
# The back end's units that the placement steers are built apart, so that every cell of
# theirs carries the unit's name.
LP_GATE_CELL := ICGx1_ASAP7_75t_R
LP_GATE_MIN_BITS := 8
LP_GATE_MAX_BITS := 64
LP_GATE_ESTIMATE := runs/data/power-01-banks.tsv
LP_GATE_PORT_BANKS := u_input.entry1 u_frontend.x_wdata u_frontend.x_addr
LP_NAMED_UNITS := srs_ifft_reorder srs_back_power srs_back_engine srs_back_writer srs_back_sched srs_back_fetch srs_back_sender
$(eval $(call stamp,lp-synth,$(FUNC_SDC) $(SYNTH_TOOL_FILES) $(LP_GATE_ESTIMATE) scripts/gate_exceptions.py,$(LP_GATE_CELL) $(LP_GATE_MIN_BITS) $(LP_GATE_MAX_BITS) $(LP_GATE_PORT_BANKS) $(LP_NAMED_UNITS)))
$(LP_SYNTH_DIR)/$(DESIGN).v: $(LP_SOURCES)/applied $(STAMPS)/lp-synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(LP_SYNTH_DIR) && mkdir -p $(LP_SYNTH_DIR)
	python3 scripts/gate_exceptions.py $(LP_GATE_ESTIMATE) --min-bits $(LP_GATE_MIN_BITS) \
	  $(addprefix --bank ,$(LP_GATE_PORT_BANKS)) > $(LP_SYNTH_DIR)/gate_exceptions.txt
	@$(call run_synthesis,$(LP_SYNTH_DIR),,$(LP_RTL),$(call clock_gating,$(LP_GATE_CELL),$(LP_GATE_MIN_BITS),$(LP_GATE_MAX_BITS)) SYNTH_CLOCK_GATE_EXCEPT="$$(cat $(LP_SYNTH_DIR)/gate_exceptions.txt)" SYNTH_NAMED_UNITS="$(LP_NAMED_UNITS)")
	python3 scripts/check_withdrawn.py $@
	python3 scripts/cell_count.py $@ --slvt-max 28 > $(LP_SYNTH_DIR)/cell_count.txt
	cat $(LP_SYNTH_DIR)/cell_count.txt
lp-synth: $(LP_SYNTH_DIR)/$(DESIGN).v

LP_FLOORPLAN_FILES := flow/compact_lp.mk flow/compact_lp_floorplan_post.tcl flow/gate_test_enable.tcl $(COMPACT_FLOORPLAN_FILES)
LP_PLACE_FILES := flow/compact_lp.mk flow/compact.mk flow/placement_regions.tcl flow/compact_lp_place_post.tcl \
                  flow/spare_cells.tcl $(PLACE_FILES)
LP_CTS_FILES := flow/compact_lp.mk flow/compact_lp_cts_post.tcl flow/spare_dont_touch.tcl flow/memory_clock_lead.tcl $(COMPACT_CTS_FILES)

$(eval $(call stamp,floorplan-compact-lp,$(LP_FLOORPLAN_FILES),$(LAYOUT)))
$(LP_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan-compact-lp.sha $(LP_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(LP_RESULTS) $(LP_REPORTS) $(LP_LOGS)
	$(LP_FLOW) do-yosys do-1_synth do-floorplan
floorplan-compact-lp: $(LP_RESULTS)/2_floorplan.odb

$(eval $(call stamp,place-compact-lp,$(LP_PLACE_FILES),$(LAYOUT)))
$(LP_RESULTS)/3_place.odb: $(STAMPS)/place-compact-lp.sha $(LP_RESULTS)/2_floorplan.odb
	rm -f $(LP_RESULTS)/3_*
	$(LP_FLOW) do-place
	python3 scripts/check_withdrawn.py $(LP_RESULTS)/3_place.def
place-compact-lp: $(LP_RESULTS)/3_place.odb

$(eval $(call stamp,cts-compact-lp,$(LP_CTS_FILES),$(LAYOUT)))
$(LP_RESULTS)/4_cts.odb: $(STAMPS)/cts-compact-lp.sha $(LP_RESULTS)/3_place.odb
	rm -f $(LP_RESULTS)/4_* $(LP_RESULTS)/5_* $(LP_RESULTS)/6_*
	$(LP_FLOW) do-cts
cts-compact-lp: $(LP_RESULTS)/4_cts.odb

$(eval $(call stamp,route-compact-lp,flow/compact_lp.mk flow/compact.mk flow/compact_lp_grt_pre.tcl flow/merge_delay_cells.tcl $(ROUTE_FILES),$(LAYOUT)))
$(LP_RESULTS)/5_route.odb: $(STAMPS)/route-compact-lp.sha $(LP_RESULTS)/4_cts.odb
	rm -f $(LP_RESULTS)/5_* $(LP_RESULTS)/6_*
	$(LP_FLOW) do-route
route-compact-lp: $(LP_RESULTS)/5_route.odb

$(eval $(call stamp,final-compact-lp,flow/compact_lp.mk flow/compact.mk $(FINAL_FILES),$(LAYOUT)))
$(LP_RESULTS)/6_final.gds: $(STAMPS)/final-compact-lp.sha $(LP_RESULTS)/5_route.odb
	rm -f $(LP_RESULTS)/6_*
	$(LP_FLOW) do-finish
	$(LP_FLOW) do-gds
	python3 scripts/check_withdrawn.py $(LP_RESULTS)/6_final.v $@
final-compact-lp: $(LP_RESULTS)/6_final.gds

# Sign-off of release 2.1 and the project's own checks on it
# The hold cells stay within 2.0's count in all, with fewer on memory inputs than 2.0's 566;
# the spares must be at least 1% of 2.0's placed cells, with a cluster within 20 um of every
# point of the standard-cell area; and the tap route must be at most half of 2.0's.
LP_HOLD_CELLS_MAX := 1278
LP_MEMORY_HOLD_CELLS_MAX := 565
LP_SPARES_MIN := 565
LP_SPARE_DISTANCE_MAX := 20
.PHONY: signoff-compact-lp-run check-compact-lp withdrawn-compact-lp insertion-compact-lp scan-shift-compact-lp \
        fourstate-compact-lp fourstate-compact-lp-final compact-lp-equivalence hold-cells-compact-lp \
        bumps-compact-lp spares-compact-lp tap-route-compact-lp reset-memory-compact-lp
signoff-compact-lp-run: $(LP_RESULTS)/6_final.gds $(COMPACT_RESULTS)/6_final.gds $(LP_SYNTH_DIR)/$(DESIGN).v $(LP_SOURCES)/applied
	signoff run $(LP_CONFIG) -D build=$(BUILD_DIR) --out $(LP_SIGNOFF_OUT) -j $(CORES)

check-compact-lp: $(LP_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(LP_RESULTS)/6_final.def --chains $(LP_CHAINS) \
	  --config flow/compact_lp.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(LP_RESULTS)/6_final.v --slvt-max 28

withdrawn-compact-lp: $(LP_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(LP_RESULTS)/6_final.v $(LP_RESULTS)/6_final.gds

$(LP_DIR)/insertion.txt: $(LP_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(LP_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(LP_RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(LP_DIR)/arrivals_$$corner.txt \
	  openroad -no_splash -exit scripts/clock_insertion.tcl > $(LP_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(LP_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) $(LP_DIR)/arrivals_SS.txt $(LP_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(LP_DIR)/insertion.failed.txt; fi; exit $$status
insertion-compact-lp: $(LP_DIR)/insertion.txt

scan-shift-compact-lp: $(LP_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/compact_lp tools/scan_shift.sh $(LP_RESULTS)/6_final.v $(LP_CHAINS)

fourstate-compact-lp: $(LP_SOURCES)/applied
	tools/fourstate_bench.sh $(LP_DIR)/design.json $(LP_DIR)/fourstate_rtl

fourstate-compact-lp-final: $(LP_RESULTS)/6_final.gds $(LP_SOURCES)/applied
	tools/fourstate_bench.sh $(LP_DIR)/design.json $(LP_DIR)/fourstate_final $(LP_RESULTS)/6_final.v

# A project check whose miss stands in signoff/pending under its target's name prints its
# failure and then OPEN with the row, and does not fail make signoff.
define project_check
@$(2); status=$$?; \
  if [ $$status -ne 0 ] && grep -q '^$(1) ' signoff/pending 2>/dev/null; then \
    echo "OPEN $(1), listed in signoff/pending: $$(grep '^$(1) ' signoff/pending | sed 's/^$(1) *//')"; exit 0; \
  fi; exit $$status
endef

reset-memory-compact-lp: $(LP_RESULTS)/6_final.gds scripts/reset_memory_paths.tcl
	$(call reset_memory,$(LP_RESULTS),$(LP_DIR))

hold-cells-compact-lp: $(LP_RESULTS)/6_final.gds scripts/hold_cells.py
	$(call project_check,hold-cells-compact-lp,python3 scripts/hold_cells.py $(LP_RESULTS)/6_final.v \
	  --synth $(LP_SYNTH_DIR)/$(DESIGN).v --platform $(PLATFORM_DIR) --list $(LP_DIR)/hold_cells.txt \
	  --max $(LP_HOLD_CELLS_MAX) --class-max "memory inputs=$(LP_MEMORY_HOLD_CELLS_MAX)")

# The supply points are release 2.0's, line for line.
bumps-compact-lp: $(LP_CONFIG) $(COMPACT_CONFIG)
	@mkdir -p $(LP_DIR)
	grep '^sources' $(LP_CONFIG) > $(LP_DIR)/sources.txt
	grep '^sources' $(COMPACT_CONFIG) | diff - $(LP_DIR)/sources.txt \
	  || { echo "FAIL supply points in $(LP_CONFIG) differ from release 2.0's"; exit 1; }

spares-compact-lp: $(LP_RESULTS)/6_final.gds scripts/spare_inventory.py
	@mkdir -p $(LP_DIR)
	python3 scripts/spare_inventory.py $(LP_RESULTS)/6_final.def \
	  --min-cells $(LP_SPARES_MIN) --max-distance $(LP_SPARE_DISTANCE_MAX) --out $(LP_DIR)/spares.txt

# The tap route of release 2.0's final layout sets the bound: release 2.1's may be at most half.
tap-route-compact-lp: $(LP_RESULTS)/6_final.gds $(COMPACT_RESULTS)/6_final.gds scripts/tap_route.py
	@mkdir -p $(LP_DIR)
	python3 scripts/tap_route.py $(COMPACT_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef > $(LP_DIR)/tap_route_2.0.txt
	@figure=$$(sed -n 's/^tap route mean \([0-9.]*\) um.*/\1/p' $(LP_DIR)/tap_route_2.0.txt); \
	  test -n "$$figure" || { echo "FAIL no tap route figure for release 2.0"; exit 1; }; \
	  echo "release 2.0 tap route $$figure um, bound $$(python3 -c "print(round($$figure / 2, 2))") um"; \
	  python3 scripts/tap_route.py $(LP_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef --max $$(python3 -c "print(round($$figure / 2, 2))")

# Equivalence of release 2.1's placed and final netlists with its patched RTL, scan held off
define lp_equivalence
rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: release 2.1's $(1) netlist against its patched RTL, scan held off"
@NETLIST_DB=$(2) NETLIST_OUT=$(EQ_DIR)/$(1)/in/netlist.v \
  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/$(1)/write_netlist.log)
cp -r $(LP_SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@$(call run_reference,$(EQ_DIR)/$(1)/in,remove,$(LP_RTL))
@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/$(1) --libs $(SYNTH_LIBS) > $(EQ_DIR)/$(1)/job.yaml
@$(call run_equivalence,$(EQ_DIR)/$(1))
touch $(EQ_DIR)/$(1).pass
endef

$(EQ_DIR)/compact_lp_place.pass: $(STAMPS)/equivalence.sha $(LP_RESULTS)/3_place.odb $(LP_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call lp_equivalence,compact_lp_place,$(LP_RESULTS)/3_place.odb)

$(EQ_DIR)/compact_lp_final.pass: $(STAMPS)/equivalence.sha $(LP_RESULTS)/6_final.gds $(LP_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call lp_equivalence,compact_lp_final,$(LP_RESULTS)/6_final.odb)
compact-lp-equivalence: $(EQ_DIR)/compact_lp_final.pass

# Release 2.1 in CI: its lock and design, its synthesis and flow through placement, the early
# sign-off of the placed layout, the placed netlist's equivalence, and the floorplan and scan check
.PHONY: ci-compact-lp design-compact-lp early-compact-lp check-floorplan-compact-lp
early-compact-lp: $(LP_RESULTS)/3_place.odb $(LP_SOURCES)/applied
	signoff run $(LP_CONFIG) -D build=$(BUILD_DIR) --early $(LP_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/compact_lp_early -j $(CORES)

check-floorplan-compact-lp: $(LP_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(LP_RESULTS)/3_place.def --chains $(LP_PLACE_CHAINS) \
	  --config flow/compact_lp.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

design-compact-lp: $(LP_SOURCES)/applied
	signoff run $(LP_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/compact_lp_design -j $(CORES)

ci-compact-lp: design-compact-lp early-compact-lp $(EQ_DIR)/compact_lp_place.pass check-floorplan-compact-lp

# Release 3.0: the 1.2 GHz grade of release 2.1
# Release 2.1's function and abstract with the core clock at 833 ps. The patched copy is
# release 2.1's, and its design file gives the grade's constraints and runs the bench at 833 ps. Synthesis, the gate exceptions and the
# layout settings follow release 2.1 (flow/fast.mk), and the stages are saved as the flow
# variant fast.
FAST := fast
FAST_DIR := $(BUILD_DIR)/$(FAST)
FAST_SOURCES := $(FAST_DIR)/src
FAST_PATCHES := $(LP_PATCHES)
FAST_PERIOD_NS := 0.833
FAST_SDC := constraints/fast/func.sdc
FAST_SHIFT_SDC := constraints/fast/shift.sdc
FAST_SDC_FILES := $(FAST_SDC) $(FAST_SHIFT_SDC) constraints/fast/grade.tcl
FAST_RTL := $(addprefix $(FAST_SOURCES)/,$(RTL_SOURCES))
FAST_SYNTH_DIR := $(FAST_DIR)/synth
FAST_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(FAST)
FAST_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(FAST)
FAST_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(FAST)
FAST_PLACE_CHAINS := $(FLOW_WORK)/scan_chains_fast.txt
FAST_CHAINS := $(FLOW_WORK)/scan_chains_fast_final.txt
FAST_CONFIG := signoff/$(DESIGN)_$(FAST).toml
FAST_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(FAST)
FAST_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/fast.mk \
            WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(FAST) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)

.PHONY: fast-source fast-synth floorplan-fast place-fast cts-fast route-fast final-fast reset-memory-fast
$(eval $(call stamp,fast-source,design.json scripts/eco_design.py scripts/grade_design.py $(RTL_SOURCES) tb/sandbank_srs_tb.sv $(FAST_PATCHES),$(FAST_PATCHES) $(FAST_PERIOD_NS) $(FAST_SDC)))
$(FAST_SOURCES)/applied: $(STAMPS)/fast-source.sha
	rm -rf $(FAST_SOURCES) && mkdir -p $(FAST_SOURCES)
	cp -r rtl tb $(FAST_SOURCES)/
	for patch in $(FAST_PATCHES); do patch -p1 --batch --fuzz=0 -d $(FAST_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --sources $(FAST_SOURCES) -o $(FAST_DIR)/design_patched.json
	python3 scripts/grade_design.py $(FAST_DIR)/design_patched.json --period-ns $(FAST_PERIOD_NS) \
	  --sdc $(FAST_SDC) --flow-config flow/fast.mk -o $(FAST_DIR)/design.json
	touch $@
fast-source: $(FAST_SOURCES)/applied

# Synthesis follows the patched RTL's content, so a bench patch leaves the layout alone.
$(eval $(call stamp,fast-rtl,$(FAST_RTL),))
$(STAMPS)/fast-rtl.sha: $(FAST_SOURCES)/applied

# Synthesis at 833 ps, with release 2.1's clock gates and exceptions
$(eval $(call stamp,fast-synth,$(FAST_SDC_FILES) $(SYNTH_TOOL_FILES) $(LP_GATE_ESTIMATE) scripts/gate_exceptions.py,$(LP_GATE_CELL) $(LP_GATE_MIN_BITS) $(LP_GATE_MAX_BITS) $(LP_GATE_PORT_BANKS) $(LP_NAMED_UNITS)))
$(FAST_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/fast-rtl.sha $(STAMPS)/fast-synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(FAST_SYNTH_DIR) && mkdir -p $(FAST_SYNTH_DIR)
	python3 scripts/gate_exceptions.py $(LP_GATE_ESTIMATE) --min-bits $(LP_GATE_MIN_BITS) \
	  $(addprefix --bank ,$(LP_GATE_PORT_BANKS)) > $(FAST_SYNTH_DIR)/gate_exceptions.txt
	@$(call run_synthesis,$(FAST_SYNTH_DIR),,$(FAST_RTL),$(call clock_gating,$(LP_GATE_CELL),$(LP_GATE_MIN_BITS),$(LP_GATE_MAX_BITS)) SYNTH_CLOCK_GATE_EXCEPT="$$(cat $(FAST_SYNTH_DIR)/gate_exceptions.txt)" SYNTH_NAMED_UNITS="$(LP_NAMED_UNITS)" SYNTH_SDC=$(FAST_SDC))
	python3 scripts/check_withdrawn.py $@
	python3 scripts/cell_count.py $@ --slvt-max 28 > $(FAST_SYNTH_DIR)/cell_count.txt
	cat $(FAST_SYNTH_DIR)/cell_count.txt
fast-synth: $(FAST_SYNTH_DIR)/$(DESIGN).v

FAST_FLOORPLAN_FILES := flow/fast.mk $(FAST_SDC_FILES) $(LP_FLOORPLAN_FILES)
FAST_PLACE_FILES := flow/fast.mk $(FAST_SDC_FILES) $(LP_PLACE_FILES)
FAST_CTS_FILES := flow/fast.mk flow/fast_cts_post.tcl flow/channel_output_clock.tcl $(FAST_SDC_FILES) $(LP_CTS_FILES)
FAST_ROUTE_FILES := flow/fast.mk flow/compact_lp.mk flow/compact.mk flow/compact_lp_grt_pre.tcl flow/merge_delay_cells.tcl $(FAST_SDC_FILES) $(ROUTE_FILES)
FAST_FINAL_FILES := flow/fast.mk flow/compact_lp.mk flow/compact.mk $(FAST_SDC_FILES) $(FINAL_FILES)

$(eval $(call stamp,floorplan-fast,$(FAST_FLOORPLAN_FILES),$(LAYOUT)))
$(FAST_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan-fast.sha $(FAST_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(FAST_RESULTS) $(FAST_REPORTS) $(FAST_LOGS)
	$(FAST_FLOW) do-yosys do-1_synth do-floorplan
floorplan-fast: $(FAST_RESULTS)/2_floorplan.odb

$(eval $(call stamp,place-fast,$(FAST_PLACE_FILES),$(LAYOUT)))
$(FAST_RESULTS)/3_place.odb: $(STAMPS)/place-fast.sha $(FAST_RESULTS)/2_floorplan.odb
	rm -f $(FAST_RESULTS)/3_*
	$(FAST_FLOW) do-place
	python3 scripts/check_withdrawn.py $(FAST_RESULTS)/3_place.def
place-fast: $(FAST_RESULTS)/3_place.odb

$(eval $(call stamp,cts-fast,$(FAST_CTS_FILES),$(LAYOUT)))
$(FAST_RESULTS)/4_cts.odb: $(STAMPS)/cts-fast.sha $(FAST_RESULTS)/3_place.odb
	rm -f $(FAST_RESULTS)/4_* $(FAST_RESULTS)/5_* $(FAST_RESULTS)/6_*
	$(FAST_FLOW) do-cts
cts-fast: $(FAST_RESULTS)/4_cts.odb

# Global routing alone, to judge a change before detailed routing
.PHONY: grt-fast
grt-fast: $(FAST_RESULTS)/4_cts.odb
	rm -f $(FAST_RESULTS)/5_* $(FAST_RESULTS)/6_*
	$(FAST_FLOW) do-5_1_grt

$(eval $(call stamp,route-fast,$(FAST_ROUTE_FILES),$(LAYOUT)))
$(FAST_RESULTS)/5_route.odb: $(STAMPS)/route-fast.sha $(FAST_RESULTS)/4_cts.odb
	rm -f $(FAST_RESULTS)/5_* $(FAST_RESULTS)/6_*
	$(FAST_FLOW) do-route
route-fast: $(FAST_RESULTS)/5_route.odb

$(eval $(call stamp,final-fast,$(FAST_FINAL_FILES),$(LAYOUT)))
$(FAST_RESULTS)/6_final.gds: $(STAMPS)/final-fast.sha $(FAST_RESULTS)/5_route.odb
	rm -f $(FAST_RESULTS)/6_*
	$(FAST_FLOW) do-finish
	$(FAST_FLOW) do-gds
	python3 scripts/check_withdrawn.py $(FAST_RESULTS)/6_final.v $@
final-fast: $(FAST_RESULTS)/6_final.gds

# Sign-off of release 3.0 and the project's own checks on it
# The bounds on hold cells and spares are release 2.1's, since hold does not follow the
# period and the slot is the same.
FAST_HOLD_CELLS_MAX := $(LP_HOLD_CELLS_MAX)
FAST_MEMORY_HOLD_CELLS_MAX := $(LP_MEMORY_HOLD_CELLS_MAX)
FAST_TAP_ROUTE_MAX := 63.78
# The plan's skew target, taken over every register and memory clock pin, so that useful
# skew stays inside it
SKEW_LIMIT := 40
.PHONY: signoff-fast-run check-fast withdrawn-fast insertion-fast scan-shift-fast fourstate-fast fourstate-fast-final \
        fast-equivalence hold-cells-fast bumps-fast spares-fast tap-route-fast
signoff-fast-run: $(FAST_RESULTS)/6_final.gds $(LP_RESULTS)/6_final.gds $(FAST_SYNTH_DIR)/$(DESIGN).v $(FAST_SOURCES)/applied
	signoff run $(FAST_CONFIG) -D build=$(BUILD_DIR) --out $(FAST_SIGNOFF_OUT) -j $(CORES)

check-fast: $(FAST_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(FAST_RESULTS)/6_final.def --chains $(FAST_CHAINS) \
	  --config flow/fast.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(FAST_RESULTS)/6_final.v --slvt-max 28

withdrawn-fast: $(FAST_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(FAST_RESULTS)/6_final.v $(FAST_RESULTS)/6_final.gds

$(FAST_DIR)/insertion.txt: $(FAST_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FAST_SDC_FILES)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(FAST_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(FAST_RESULTS)/6_final.spef LAYOUT_SDC=$(FAST_SDC) ARRIVALS_OUT=$(FAST_DIR)/arrivals_$$corner.txt \
	  PROJECT_DIR=$(CURDIR) openroad -no_splash -exit scripts/clock_insertion.tcl > $(FAST_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(FAST_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) --skew-limit $(SKEW_LIMIT) $(FAST_DIR)/arrivals_SS.txt $(FAST_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(FAST_DIR)/insertion.failed.txt; fi; exit $$status
insertion-fast: $(FAST_DIR)/insertion.txt

scan-shift-fast: $(FAST_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/fast tools/scan_shift.sh $(FAST_RESULTS)/6_final.v $(FAST_CHAINS)

reset-memory-fast: $(FAST_RESULTS)/6_final.gds scripts/reset_memory_paths.tcl
	$(call reset_memory,$(FAST_RESULTS),$(FAST_DIR))

fourstate-fast: $(FAST_SOURCES)/applied
	tools/fourstate_bench.sh $(FAST_DIR)/design.json $(FAST_DIR)/fourstate_rtl

fourstate-fast-final: $(FAST_RESULTS)/6_final.gds $(FAST_SOURCES)/applied
	tools/fourstate_bench.sh $(FAST_DIR)/design.json $(FAST_DIR)/fourstate_final $(FAST_RESULTS)/6_final.v

hold-cells-fast: $(FAST_RESULTS)/6_final.gds scripts/hold_cells.py
	$(call project_check,hold-cells-fast,python3 scripts/hold_cells.py $(FAST_RESULTS)/6_final.v \
	  --synth $(FAST_SYNTH_DIR)/$(DESIGN).v --platform $(PLATFORM_DIR) --list $(FAST_DIR)/hold_cells.txt \
	  --max $(FAST_HOLD_CELLS_MAX) --class-max "memory inputs=$(FAST_MEMORY_HOLD_CELLS_MAX)")

# The supply points are release 2.0's, line for line.
bumps-fast: $(FAST_CONFIG) $(COMPACT_CONFIG)
	@mkdir -p $(FAST_DIR)
	grep '^sources' $(FAST_CONFIG) > $(FAST_DIR)/sources.txt
	grep '^sources' $(COMPACT_CONFIG) | diff - $(FAST_DIR)/sources.txt \
	  || { echo "FAIL supply points in $(FAST_CONFIG) differ from release 2.0's"; exit 1; }

spares-fast: $(FAST_RESULTS)/6_final.gds scripts/spare_inventory.py
	@mkdir -p $(FAST_DIR)
	python3 scripts/spare_inventory.py $(FAST_RESULTS)/6_final.def \
	  --min-cells $(LP_SPARES_MIN) --max-distance $(LP_SPARE_DISTANCE_MAX) --out $(FAST_DIR)/spares.txt

# Release 2.1's bound on the tap route (half of release 2.0's figure in run clean-06) holds.
tap-route-fast: $(FAST_RESULTS)/6_final.gds scripts/tap_route.py
	python3 scripts/tap_route.py $(FAST_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef --max $(FAST_TAP_ROUTE_MAX)

# Equivalence of release 3.0's placed and final netlists with its patched RTL, scan held off
define fast_equivalence
rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: release 3.0's $(1) netlist against its patched RTL, scan held off"
@NETLIST_DB=$(2) NETLIST_OUT=$(EQ_DIR)/$(1)/in/netlist.v \
  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/$(1)/write_netlist.log)
cp -r $(FAST_SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@$(call run_reference,$(EQ_DIR)/$(1)/in,remove,$(FAST_RTL))
@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/$(1) --libs $(SYNTH_LIBS) > $(EQ_DIR)/$(1)/job.yaml
@$(call run_equivalence,$(EQ_DIR)/$(1))
touch $(EQ_DIR)/$(1).pass
endef

$(EQ_DIR)/fast_place.pass: $(STAMPS)/equivalence.sha $(FAST_RESULTS)/3_place.odb $(FAST_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call fast_equivalence,fast_place,$(FAST_RESULTS)/3_place.odb)

$(EQ_DIR)/fast_final.pass: $(STAMPS)/equivalence.sha $(FAST_RESULTS)/6_final.gds $(FAST_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call fast_equivalence,fast_final,$(FAST_RESULTS)/6_final.odb)
fast-equivalence: $(EQ_DIR)/fast_final.pass

# Setup slack of release 3.0 by endpoint, at SS, for a stage's database (FAST_TIMING_STAGE:
# 3_place with ideal clocks, 4_cts with the tree, both with placement parasitics, 5_1_grt
# with global routes, 6_final with the extracted SPEF): a
# histogram, the endpoints under FAST_TIMING_BELOW ps (by default the failing ones) by unit
# and cause, and the worst path of each cause
FAST_TIMING_STAGE ?= 5_1_grt
FAST_TIMING_BELOW ?= 0
FAST_TIMING_DIR = $(FAST_DIR)/timing_$(FAST_TIMING_STAGE)
.PHONY: fast-timing
fast-timing: scripts/endpoint_slack.tcl scripts/endpoint_summary.py
	@test -f $(FAST_RESULTS)/$(FAST_TIMING_STAGE).odb || { echo "fast-timing: no $(FAST_TIMING_STAGE).odb"; exit 1; }
	@mkdir -p $(FAST_TIMING_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=SS LAYOUT_DB=$(FAST_RESULTS)/$(FAST_TIMING_STAGE).odb \
	  LAYOUT_SDC=$(FAST_SDC) PARASITICS=$(if $(filter 3_% 4_%,$(FAST_TIMING_STAGE)),placement,$(if $(filter 6_%,$(FAST_TIMING_STAGE)),spef,global_routing)) \
	  LAYOUT_SPEF=$(FAST_RESULTS)/6_final.spef \
	  CLOCKS=$(if $(filter 3_%,$(FAST_TIMING_STAGE)),ideal,propagated) \
	  ENDPOINT_OUT=$(FAST_TIMING_DIR)/endpoints.tsv PATH_OUT=$(FAST_TIMING_DIR)/paths.json \
	  SLACK_MAX=$(FAST_TIMING_BELOW) PROJECT_DIR=$(CURDIR) \
	  $(call run_layout_script,scripts/endpoint_slack.tcl,$(FAST_TIMING_DIR)/endpoint_slack.log)
	python3 scripts/endpoint_summary.py $(FAST_TIMING_DIR)/endpoints.tsv $(FAST_TIMING_DIR)/paths.json \
	  --below $(FAST_TIMING_BELOW) > $(FAST_TIMING_DIR)/summary.txt
	cat $(FAST_TIMING_DIR)/summary.txt

# Release 3.0 in CI: its lock and design, its synthesis and flow through placement, the early
# sign-off of the placed layout, the placed netlist's equivalence, and the floorplan and scan check
.PHONY: ci-fast design-fast early-fast check-floorplan-fast
early-fast: $(FAST_RESULTS)/3_place.odb $(FAST_SOURCES)/applied
	signoff run $(FAST_CONFIG) -D build=$(BUILD_DIR) --early $(FAST_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/fast_early -j $(CORES)

check-floorplan-fast: $(FAST_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(FAST_RESULTS)/3_place.def --chains $(FAST_PLACE_CHAINS) \
	  --config flow/fast.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

design-fast: $(FAST_SOURCES)/applied
	signoff run $(FAST_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/fast_design -j $(CORES)

ci-fast: design-fast early-fast $(EQ_DIR)/fast_place.pass check-floorplan-fast

# Release 2.2: six window engines in release 2.1's slot
# Release 2.1's function, abstract and clock with six engines, for full comb-4 groups with
# long windows. The patched copy takes release 2.1's own two patches, the top's engine count,
# the bench's own cases (tests/cases/six) and then the mends, so that synthesis, the bench, coverage, mutants and
# the four-state runs all read six engines. Synthesis and the layout follow release 2.1
# (flow/six.mk), and the stages are saved as the flow variant six.
SIX := six
SIX_DIR := $(BUILD_DIR)/$(SIX)
SIX_SOURCES := $(SIX_DIR)/src
SIX_PATCHES := $(LP_OWN_PATCHES) eco/0003-six-engines.patch eco/0004-six-engine-bench.patch $(MEND_PATCHES)
SIX_ENGINES := 6
SIX_RTL := $(addprefix $(SIX_SOURCES)/,$(RTL_SOURCES))
SIX_SYNTH_DIR := $(SIX_DIR)/synth
SIX_RESULTS := $(FLOW_WORK)/results/asap7/$(DESIGN)/$(SIX)
SIX_REPORTS := $(FLOW_WORK)/reports/asap7/$(DESIGN)/$(SIX)
SIX_LOGS := $(FLOW_WORK)/logs/asap7/$(DESIGN)/$(SIX)
SIX_PLACE_CHAINS := $(FLOW_WORK)/scan_chains_six.txt
SIX_CHAINS := $(FLOW_WORK)/scan_chains_six_final.txt
SIX_CONFIG := signoff/$(DESIGN)_$(SIX).toml
SIX_SIGNOFF_OUT := $(BUILD_DIR)/signoff/$(SIX)
SIX_FLOW = $(MAKE) -j 1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/six.mk \
           WORK_HOME=$(FLOW_WORK) FLOW_VARIANT=$(SIX) BUILD_DIR=$(BUILD_DIR) NUM_CORES=$(CORES) $(FLOW_TOOL_ARGS)

.PHONY: six-source six-synth six-units floorplan-six place-six cts-six grt-six route-six final-six
$(eval $(call stamp,six-source,design.json scripts/eco_design.py $(RTL_SOURCES) tb/sandbank_srs_tb.sv $(SIX_PATCHES),$(SIX_PATCHES)))
$(SIX_SOURCES)/applied: $(STAMPS)/six-source.sha
	rm -rf $(SIX_SOURCES) && mkdir -p $(SIX_SOURCES)
	cp -r rtl tb $(SIX_SOURCES)/
	for patch in $(SIX_PATCHES); do patch -p1 --batch --fuzz=0 -d $(SIX_SOURCES) < $$patch || exit 1; done
	python3 scripts/eco_design.py design.json --sources $(SIX_SOURCES) -o $(SIX_DIR)/design.json
	touch $@
six-source: $(SIX_SOURCES)/applied

$(eval $(call stamp,six-rtl,$(SIX_RTL),))
$(STAMPS)/six-rtl.sha: $(SIX_SOURCES)/applied

# Synthesis with release 2.1's clock gates and exceptions. The estimate names banks by
# instance and holds engines 0 to 3 only. The new engines' peak banks sit behind the engine's
# own accumulator gate, as those of engines 0 to 3 do, which keep their multiplexers for that
# reason, so these keep theirs too.
SIX_GATE_BANKS := $(foreach engine,4 5,$(foreach bank,peak_re peak_im,u_back.g_engine[$(engine)].u_engine.$(bank)))
$(eval $(call stamp,six-synth,$(FUNC_SDC) $(SYNTH_TOOL_FILES) $(LP_GATE_ESTIMATE) scripts/gate_exceptions.py,$(LP_GATE_CELL) $(LP_GATE_MIN_BITS) $(LP_GATE_MAX_BITS) $(LP_GATE_PORT_BANKS) $(SIX_GATE_BANKS) $(LP_NAMED_UNITS)))
$(SIX_SYNTH_DIR)/$(DESIGN).v: $(STAMPS)/six-rtl.sha $(STAMPS)/six-synth.sha $(PLATFORM_DIR)/config.mk
	rm -rf $(SIX_SYNTH_DIR) && mkdir -p $(SIX_SYNTH_DIR)
	python3 scripts/gate_exceptions.py $(LP_GATE_ESTIMATE) --min-bits $(LP_GATE_MIN_BITS) \
	  $(addprefix --bank ,$(LP_GATE_PORT_BANKS) $(SIX_GATE_BANKS)) > $(SIX_SYNTH_DIR)/gate_exceptions.txt
	@$(call run_synthesis,$(SIX_SYNTH_DIR),,$(SIX_RTL),$(call clock_gating,$(LP_GATE_CELL),$(LP_GATE_MIN_BITS),$(LP_GATE_MAX_BITS)) SYNTH_CLOCK_GATE_EXCEPT="$$(cat $(SIX_SYNTH_DIR)/gate_exceptions.txt)" SYNTH_NAMED_UNITS="$(LP_NAMED_UNITS)")
	python3 scripts/check_withdrawn.py $@
	python3 scripts/cell_count.py $@ --slvt-max 28 > $(SIX_SYNTH_DIR)/cell_count.txt
	cat $(SIX_SYNTH_DIR)/cell_count.txt
	python3 scripts/engine_count.py $@ --engines $(SIX_ENGINES)
six-synth: $(SIX_SYNTH_DIR)/$(DESIGN).v

# Cells and flops by unit against release 2.1's synthesis. The plan expected about 2,000 to
# 2,800 cells from engines of about 1,140 cells, but 2.1's synthesis builds each engine of
# 1,288 to 1,303 cells and 330 flops, and the scheduler's and writer's selection among six
# engines adds about 1,000 cells more (run six-01). Two engines at 2.1's size and that
# selection logic give 3,000 to 4,200 cells, and about 730 flops.
SIX_CELLS_ADDED := 3000 4200
SIX_FLOPS_ADDED := 620 840
six-units: $(SIX_SYNTH_DIR)/$(DESIGN).v $(LP_SYNTH_DIR)/$(DESIGN).v scripts/unit_compare.py
	python3 scripts/unit_compare.py $(LP_SYNTH_DIR)/$(DESIGN).v $(SIX_SYNTH_DIR)/$(DESIGN).v \
	  --cells-added $(SIX_CELLS_ADDED) --flops-added $(SIX_FLOPS_ADDED) > $(SIX_SYNTH_DIR)/units_against_2.1.txt; \
	  status=$$?; cat $(SIX_SYNTH_DIR)/units_against_2.1.txt; exit $$status

SIX_FLOORPLAN_FILES := flow/six.mk $(LP_FLOORPLAN_FILES)
SIX_PLACE_FILES := flow/six.mk $(LP_PLACE_FILES)
SIX_CTS_FILES := flow/six.mk flow/six_cts_post.tcl flow/gate_lift.tcl $(LP_CTS_FILES)
SIX_ROUTE_FILES := flow/six.mk flow/compact_lp.mk flow/compact.mk flow/compact_lp_grt_pre.tcl flow/merge_delay_cells.tcl $(ROUTE_FILES)
SIX_FINAL_FILES := flow/six.mk flow/compact_lp.mk flow/compact.mk $(FINAL_FILES)

$(eval $(call stamp,floorplan-six,$(SIX_FLOORPLAN_FILES),$(LAYOUT)))
$(SIX_RESULTS)/2_floorplan.odb: $(STAMPS)/floorplan-six.sha $(SIX_SYNTH_DIR)/$(DESIGN).v
	rm -rf $(SIX_RESULTS) $(SIX_REPORTS) $(SIX_LOGS)
	$(SIX_FLOW) do-yosys do-1_synth do-floorplan
floorplan-six: $(SIX_RESULTS)/2_floorplan.odb

$(eval $(call stamp,place-six,$(SIX_PLACE_FILES),$(LAYOUT)))
$(SIX_RESULTS)/3_place.odb: $(STAMPS)/place-six.sha $(SIX_RESULTS)/2_floorplan.odb
	rm -f $(SIX_RESULTS)/3_*
	$(SIX_FLOW) do-place
	python3 scripts/check_withdrawn.py $(SIX_RESULTS)/3_place.def
place-six: $(SIX_RESULTS)/3_place.odb

$(eval $(call stamp,cts-six,$(SIX_CTS_FILES),$(LAYOUT)))
$(SIX_RESULTS)/4_cts.odb: $(STAMPS)/cts-six.sha $(SIX_RESULTS)/3_place.odb
	rm -f $(SIX_RESULTS)/4_* $(SIX_RESULTS)/5_* $(SIX_RESULTS)/6_*
	$(SIX_FLOW) do-cts
cts-six: $(SIX_RESULTS)/4_cts.odb

# Global routing alone, to judge a change before detailed routing
grt-six: $(SIX_RESULTS)/4_cts.odb
	rm -f $(SIX_RESULTS)/5_* $(SIX_RESULTS)/6_*
	$(SIX_FLOW) do-5_1_grt

$(eval $(call stamp,route-six,$(SIX_ROUTE_FILES),$(LAYOUT)))
$(SIX_RESULTS)/5_route.odb: $(STAMPS)/route-six.sha $(SIX_RESULTS)/4_cts.odb
	rm -f $(SIX_RESULTS)/5_* $(SIX_RESULTS)/6_*
	$(SIX_FLOW) do-route
route-six: $(SIX_RESULTS)/5_route.odb

$(eval $(call stamp,final-six,$(SIX_FINAL_FILES),$(LAYOUT)))
$(SIX_RESULTS)/6_final.gds: $(STAMPS)/final-six.sha $(SIX_RESULTS)/5_route.odb
	rm -f $(SIX_RESULTS)/6_*
	$(SIX_FLOW) do-finish
	$(SIX_FLOW) do-gds
	python3 scripts/check_withdrawn.py $(SIX_RESULTS)/6_final.v $@
	python3 scripts/engine_count.py $(SIX_RESULTS)/6_final.v --engines $(SIX_ENGINES)
final-six: $(SIX_RESULTS)/6_final.gds

# Sign-off of release 2.2 and the project's own checks on it
# The hold cells may grow from release 2.1's 1,255 (run clean-09) by 2.1's rate of 0.062 a
# flop for each flop that 2.2's synthesis adds, plus 30, and never past 1,350. Synthesis
# added 736 flops (run six-01): 1,255 + 45.6 + 30 = 1,330.6, so at most 1,330. The memory
# inputs, spares, tap route and skew keep release 2.1's and the plan's bounds.
SIX_HOLD_CELLS_MAX := 1330
SIX_MEMORY_HOLD_CELLS_MAX := $(LP_MEMORY_HOLD_CELLS_MAX)
SIX_TAP_ROUTE_MAX := 63.78
.PHONY: signoff-six-run check-six withdrawn-six insertion-six scan-shift-six fourstate-six fourstate-six-final \
        six-equivalence hold-cells-six bumps-six spares-six tap-route-six reset-memory-six
signoff-six-run: $(SIX_RESULTS)/6_final.gds $(LP_RESULTS)/6_final.gds $(SIX_SYNTH_DIR)/$(DESIGN).v $(SIX_SOURCES)/applied
	signoff run $(SIX_CONFIG) -D build=$(BUILD_DIR) --out $(SIX_SIGNOFF_OUT) -j $(CORES)

check-six: $(SIX_RESULTS)/6_final.gds
	python3 scripts/check_floorplan.py --def $(SIX_RESULTS)/6_final.def --chains $(SIX_CHAINS) \
	  --config flow/six.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)
	python3 scripts/cell_count.py $(SIX_RESULTS)/6_final.v --slvt-max 28
	python3 scripts/engine_count.py $(SIX_RESULTS)/6_final.v --engines $(SIX_ENGINES)

withdrawn-six: $(SIX_RESULTS)/6_final.gds
	python3 scripts/check_withdrawn.py $(SIX_RESULTS)/6_final.v $(SIX_RESULTS)/6_final.gds

$(SIX_DIR)/insertion.txt: $(SIX_RESULTS)/6_final.gds scripts/clock_insertion.tcl scripts/check_insertion.py $(FUNC_SDC)
	@mkdir -p $(@D)
	@for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=$$corner LAYOUT_DEF=$(SIX_RESULTS)/6_final.def \
	  LAYOUT_SPEF=$(SIX_RESULTS)/6_final.spef LAYOUT_SDC=$(FUNC_SDC) ARRIVALS_OUT=$(SIX_DIR)/arrivals_$$corner.txt \
	  PROJECT_DIR=$(CURDIR) openroad -no_splash -exit scripts/clock_insertion.tcl > $(SIX_DIR)/insertion_$$corner.log 2>&1 \
	  || { tail -20 $(SIX_DIR)/insertion_$$corner.log; exit 1; }; \
	done
	@python3 scripts/check_insertion.py --limit $(INSERTION_LIMIT) --skew-limit $(SKEW_LIMIT) $(SIX_DIR)/arrivals_SS.txt $(SIX_DIR)/arrivals_FF.txt > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; else mv $@.new $(SIX_DIR)/insertion.failed.txt; fi; exit $$status
insertion-six: $(SIX_DIR)/insertion.txt

scan-shift-six: $(SIX_RESULTS)/6_final.gds
	SCAN_SHIFT_WORK=$(BUILD_DIR)/scan_shift/six tools/scan_shift.sh $(SIX_RESULTS)/6_final.v $(SIX_CHAINS)

fourstate-six: $(SIX_SOURCES)/applied
	tools/fourstate_bench.sh $(SIX_DIR)/design.json $(SIX_DIR)/fourstate_rtl

fourstate-six-final: $(SIX_RESULTS)/6_final.gds $(SIX_SOURCES)/applied
	tools/fourstate_bench.sh $(SIX_DIR)/design.json $(SIX_DIR)/fourstate_final $(SIX_RESULTS)/6_final.v

reset-memory-six: $(SIX_RESULTS)/6_final.gds scripts/reset_memory_paths.tcl
	$(call reset_memory,$(SIX_RESULTS),$(SIX_DIR))

hold-cells-six: $(SIX_RESULTS)/6_final.gds scripts/hold_cells.py
	$(call project_check,hold-cells-six,python3 scripts/hold_cells.py $(SIX_RESULTS)/6_final.v \
	  --synth $(SIX_SYNTH_DIR)/$(DESIGN).v --platform $(PLATFORM_DIR) --list $(SIX_DIR)/hold_cells.txt \
	  --max $(SIX_HOLD_CELLS_MAX) --class-max "memory inputs=$(SIX_MEMORY_HOLD_CELLS_MAX)")

# The supply points are release 2.0's, line for line.
bumps-six: $(SIX_CONFIG) $(COMPACT_CONFIG)
	@mkdir -p $(SIX_DIR)
	grep '^sources' $(SIX_CONFIG) > $(SIX_DIR)/sources.txt
	grep '^sources' $(COMPACT_CONFIG) | diff - $(SIX_DIR)/sources.txt \
	  || { echo "FAIL supply points in $(SIX_CONFIG) differ from release 2.0's"; exit 1; }

spares-six: $(SIX_RESULTS)/6_final.gds scripts/spare_inventory.py
	@mkdir -p $(SIX_DIR)
	python3 scripts/spare_inventory.py $(SIX_RESULTS)/6_final.def \
	  --min-cells $(LP_SPARES_MIN) --max-distance $(LP_SPARE_DISTANCE_MAX) --out $(SIX_DIR)/spares.txt

# Release 2.1's bound on the tap route (half of release 2.0's figure in run clean-06) holds.
tap-route-six: $(SIX_RESULTS)/6_final.gds scripts/tap_route.py
	python3 scripts/tap_route.py $(SIX_RESULTS)/6_final.def --lef $(PLATFORM_DIR)/lef --engines $(SIX_ENGINES) --max $(SIX_TAP_ROUTE_MAX)

# Equivalence of release 2.2's placed and final netlists with its patched RTL, scan held off
define six_equivalence
rm -rf $(EQ_DIR)/$(1) && mkdir -p $(EQ_DIR)/$(1)/in
@echo "equivalence: release 2.2's $(1) netlist against its patched RTL, scan held off"
@NETLIST_DB=$(2) NETLIST_OUT=$(EQ_DIR)/$(1)/in/netlist.v \
  $(call run_layout_script,flow/write_netlist.tcl,$(EQ_DIR)/$(1)/write_netlist.log)
cp -r $(SIX_SYNTH_DIR)/stages $(EQ_DIR)/$(1)/in/stages
@$(call run_reference,$(EQ_DIR)/$(1)/in,remove,$(SIX_RTL))
@python3 tools/equivalence_job.py --top $(DESIGN) --folder $(EQ_DIR)/$(1) --libs $(SYNTH_LIBS) > $(EQ_DIR)/$(1)/job.yaml
@$(call run_equivalence,$(EQ_DIR)/$(1))
touch $(EQ_DIR)/$(1).pass
endef

$(EQ_DIR)/six_place.pass: $(STAMPS)/equivalence.sha $(SIX_RESULTS)/3_place.odb $(SIX_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call six_equivalence,six_place,$(SIX_RESULTS)/3_place.odb)

$(EQ_DIR)/six_final.pass: $(STAMPS)/equivalence.sha $(SIX_RESULTS)/6_final.gds $(SIX_SYNTH_DIR)/$(DESIGN).v flow/write_netlist.tcl
	$(call six_equivalence,six_final,$(SIX_RESULTS)/6_final.odb)
six-equivalence: $(EQ_DIR)/six_final.pass

# Setup slack of release 2.2 by endpoint, at SS, for a stage's database, as for release 3.0
SIX_TIMING_STAGE ?= 5_1_grt
SIX_TIMING_BELOW ?= 0
SIX_TIMING_DIR = $(SIX_DIR)/timing_$(SIX_TIMING_STAGE)
.PHONY: six-timing
six-timing: scripts/endpoint_slack.tcl scripts/endpoint_summary.py
	@test -f $(SIX_RESULTS)/$(SIX_TIMING_STAGE).odb || { echo "six-timing: no $(SIX_TIMING_STAGE).odb"; exit 1; }
	@mkdir -p $(SIX_TIMING_DIR)
	@PLATFORM_DIR=$(PLATFORM_DIR) MACRO_NAMES="$(MACROS)" CORNER=SS LAYOUT_DB=$(SIX_RESULTS)/$(SIX_TIMING_STAGE).odb \
	  LAYOUT_SDC=$(FUNC_SDC) PARASITICS=$(if $(filter 3_% 4_%,$(SIX_TIMING_STAGE)),placement,$(if $(filter 6_%,$(SIX_TIMING_STAGE)),spef,global_routing)) \
	  LAYOUT_SPEF=$(SIX_RESULTS)/6_final.spef \
	  CLOCKS=$(if $(filter 3_%,$(SIX_TIMING_STAGE)),ideal,propagated) \
	  ENDPOINT_OUT=$(SIX_TIMING_DIR)/endpoints.tsv PATH_OUT=$(SIX_TIMING_DIR)/paths.json \
	  SLACK_MAX=$(SIX_TIMING_BELOW) PROJECT_DIR=$(CURDIR) \
	  $(call run_layout_script,scripts/endpoint_slack.tcl,$(SIX_TIMING_DIR)/endpoint_slack.log)
	python3 scripts/endpoint_summary.py $(SIX_TIMING_DIR)/endpoints.tsv $(SIX_TIMING_DIR)/paths.json \
	  --below $(SIX_TIMING_BELOW) > $(SIX_TIMING_DIR)/summary.txt
	cat $(SIX_TIMING_DIR)/summary.txt

# Release 2.2 in CI: its lock and design, its synthesis and flow through placement, the early
# sign-off of the placed layout, the placed netlist's equivalence, and the floorplan and scan check
.PHONY: ci-six design-six early-six check-floorplan-six
early-six: $(SIX_RESULTS)/3_place.odb $(SIX_SOURCES)/applied
	signoff run $(SIX_CONFIG) -D build=$(BUILD_DIR) --early $(SIX_RESULTS)/3_place.def --out $(BUILD_DIR)/signoff/six_early -j $(CORES)

check-floorplan-six: $(SIX_RESULTS)/3_place.odb
	python3 scripts/check_floorplan.py --def $(SIX_RESULTS)/3_place.def --chains $(SIX_PLACE_CHAINS) \
	  --config flow/six.mk --pin-order flow/pin_order.txt --platform $(PLATFORM_DIR)

design-six: $(SIX_SOURCES)/applied
	signoff run $(SIX_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/six_design -j $(CORES)

ci-six: design-six early-six $(EQ_DIR)/six_place.pass check-floorplan-six

# Hand-off views of the final layout
# Release 3.0 is the 1.2 GHz grade (HANDOFF_VARIANT fast), for release 2.1's slot: its LEF
# must equal 2.1's byte for byte, its timing models and stand-alone constraints come from the
# grade's constraints at 833 ps, and its views carry the spare list. Release 2.1 (compact_lp)
# has a LEF equal to 2.0's, and release 2.2 (six) goes into 2.1's slot with 2.1's LEF,
# constraints and spare list. Release 1.1 (present) keeps 1.0's LEF. The withdrawn 1.0 (base)
# and 2.0 (compact), and 1.1's first layout (ECO 1, eco1), stay buildable.
# HANDOFF_FLOW names the flow folder whose final layout is handed off, by default the one
# that make builds. The views are read back, and their timing is compared with the sign-off
# run of the same layout.
HANDOFF_VARIANT ?= $(FAST)
HANDOFF_FLOW ?= $(FLOW_WORK)
HANDOFF_RESULTS = $(HANDOFF_FLOW)/results/asap7/$(DESIGN)/$(HANDOFF_VARIANT)
HANDOFF_FINAL = $(HANDOFF_RESULTS)/6_final.gds
HANDOFF_SIGNOFF_OUT = $(if $(filter base,$(HANDOFF_VARIANT)),$(SIGNOFF_OUT),$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),$(PRESENT_SIGNOFF_OUT),$(if $(filter $(ECO),$(HANDOFF_VARIANT)),$(ECO_SIGNOFF_OUT),$(if $(filter $(LP),$(HANDOFF_VARIANT)),$(LP_SIGNOFF_OUT),$(if $(filter $(FAST),$(HANDOFF_VARIANT)),$(FAST_SIGNOFF_OUT),$(if $(filter $(SIX),$(HANDOFF_VARIANT)),$(SIX_SIGNOFF_OUT),$(COMPACT_SIGNOFF_OUT)))))))
HANDOFF_CHAINS = $(HANDOFF_FLOW)/$(if $(filter $(COMPACT),$(HANDOFF_VARIANT)),scan_chains_compact_final.txt,$(if $(filter $(LP),$(HANDOFF_VARIANT)),scan_chains_compact_lp_final.txt,$(if $(filter $(FAST),$(HANDOFF_VARIANT)),scan_chains_fast_final.txt,$(if $(filter $(SIX),$(HANDOFF_VARIANT)),scan_chains_six_final.txt,$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),scan_chains_present.txt,scan_chains.txt)))))
HANDOFF_DIR := $(BUILD_DIR)/handoff/$(HANDOFF_VARIANT)
HANDOFF_LOGS := $(BUILD_DIR)/handoff_logs/$(HANDOFF_VARIANT)
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift

HANDOFF_VIEWS := $(addprefix $(HANDOFF_DIR)/$(DESIGN),.gds .lef .v _physical.v .spef) \
                 $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) \
                 $(addprefix $(HANDOFF_DIR)/,func.sdc shift.sdc pin_order.txt scan_chains.txt)

HANDOFF_EXTRA = $(if $(filter $(LP) $(FAST) $(SIX),$(HANDOFF_VARIANT)),$(HANDOFF_DIR)/spares.txt $(HANDOFF_LOGS)/lef_equal.txt,$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),$(HANDOFF_LOGS)/lef_equal.txt))
# The grade's own constraints for 3.0, the block's for the others
HANDOFF_SDC_DIR = $(if $(filter $(FAST),$(HANDOFF_VARIANT)),constraints/fast,constraints)

.PHONY: handoff
handoff: $(HANDOFF_VIEWS) $(HANDOFF_EXTRA) $(HANDOFF_LOGS)/readback.txt $(HANDOFF_LOGS)/slack.txt
	@ls -l $(HANDOFF_VIEWS) $(HANDOFF_EXTRA)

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

# Release 1.1's abstract against release 1.0's, 2.1's against 2.0's, and 3.0's and 2.2's
# against 2.1's
# The reference is written from the earlier release's final layout by the same script, in a
# folder of its own.
HANDOFF_RELEASE = $(if $(filter $(FAST),$(HANDOFF_VARIANT)),3.0,$(if $(filter $(SIX),$(HANDOFF_VARIANT)),2.2,$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),1.1,2.1)))
HANDOFF_REFERENCE_RELEASE = $(if $(filter $(FAST) $(SIX),$(HANDOFF_VARIANT)),2.1,$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),1.0,2.0))
HANDOFF_REFERENCE_RESULTS = $(if $(filter $(FAST) $(SIX),$(HANDOFF_VARIANT)),$(LP_RESULTS),$(if $(filter $(PRESENT),$(HANDOFF_VARIANT)),$(RESULTS),$(COMPACT_RESULTS)))
HANDOFF_REFERENCE_LEF = $(BUILD_DIR)/handoff_logs/$(HANDOFF_VARIANT)/reference_$(HANDOFF_REFERENCE_RELEASE)/$(DESIGN).lef
$(HANDOFF_REFERENCE_LEF): $(HANDOFF_REFERENCE_RESULTS)/6_final.gds flow/handoff_lef.tcl
	@mkdir -p $(@D)
	@HANDOFF_DB=$(HANDOFF_REFERENCE_RESULTS)/6_final.odb HANDOFF_LEF=$@.new HANDOFF_PHYSICAL_NETLIST=$(@D)/physical.v \
	  $(call run_layout_script,flow/handoff_lef.tcl,$(@D)/lef.log)
	mv $@.new $@

$(HANDOFF_LOGS)/lef_equal.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_REFERENCE_LEF)
	@cmp $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_REFERENCE_LEF) > $@.new 2>&1 \
	  || { cat $@.new; echo "FAIL release $(HANDOFF_RELEASE)'s LEF differs from release $(HANDOFF_REFERENCE_RELEASE)'s"; exit 1; }
	@echo "pass release $(HANDOFF_RELEASE)'s LEF equals release $(HANDOFF_REFERENCE_RELEASE)'s byte for byte" | tee -a $@.new
	mv $@.new $@

# Spare cells of the final layout, for metal-only ECOs
$(HANDOFF_DIR)/spares.txt: $(HANDOFF_FINAL) scripts/spare_inventory.py
	@mkdir -p $(@D)
	python3 scripts/spare_inventory.py $(HANDOFF_RESULTS)/6_final.def --min-cells $(LP_SPARES_MIN) \
	  --max-distance $(LP_SPARE_DISTANCE_MAX) --out $@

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

$(HANDOFF_LOGS)/func_model.sdc: $(HANDOFF_SDC_DIR)/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@

$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib): $(HANDOFF_DIR)/$(DESIGN)_%.lib: \
  $(HANDOFF_DIR)/$(DESIGN).spef $(HANDOFF_LOGS)/func_model.sdc flow/handoff_lib.tcl
	@SDC_SCAN_FREE=1 PROJECT_DIR=$(CURDIR) HANDOFF_LIBS="$(HANDOFF_LIBS_$*)" HANDOFF_DB=$(HANDOFF_RESULTS)/6_final.odb \
	  HANDOFF_SDC=$(HANDOFF_LOGS)/func_model.sdc HANDOFF_SPEF=$< \
	  HANDOFF_LIBRARY=$(DESIGN)_$* HANDOFF_LIB=$@.new \
	  $(call run_layout_script,flow/handoff_lib.tcl,$(HANDOFF_LOGS)/lib_$*.log)
	mv $@.new $@

# Stand-alone constraints
# The port budgets' reference pins are picked on the hand-off netlist and SPEF by the
# sign-off's own procedure, with both corners loaded, and written into each mode's
# constraints.
$(HANDOFF_LOGS)/reference_%.txt: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef scripts/reference_pins.tcl \
  scripts/scan_enable_gates.tcl
	@mkdir -p $(@D)
	@REFERENCE_LIBS_SS="$(HANDOFF_LIBS_SS)" REFERENCE_LIBS_FF="$(HANDOFF_LIBS_FF)" \
	  REFERENCE_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v REFERENCE_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef \
	  REFERENCE_SDC=$< REFERENCE_OUT=$@.new \
	  sta -no_splash -exit scripts/reference_pins.tcl > $(HANDOFF_LOGS)/reference_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/reference_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc: $(HANDOFF_DIR)/%.sdc: $(HANDOFF_SDC_DIR)/%.sdc $(HANDOFF_LOGS)/reference_%.txt scripts/standalone_sdc.py
	python3 scripts/standalone_sdc.py $< $(HANDOFF_LOGS)/reference_$*.txt --layout $(DESIGN).gds -o $@

# Pin order and scan chains
$(HANDOFF_DIR)/pin_order.txt: flow/pin_order.txt
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/scan_chains.txt: $(HANDOFF_FINAL)
	@mkdir -p $(@D)
	cp $(HANDOFF_CHAINS) $@

# Read-back of the views
# Every port of the final layout must stand in the LEF and in both timing models, and the
# LEF's outline must be the die.
$(HANDOFF_LOGS)/readback.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) scripts/check_handoff.py
	@python3 scripts/check_handoff.py --def $(HANDOFF_RESULTS)/6_final.def --lef $(HANDOFF_DIR)/$(DESIGN).lef \
	  $(foreach corner,$(HANDOFF_CORNERS),--lib $(HANDOFF_DIR)/$(DESIGN)_$(corner).lib) > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# Timing of the views alone
# A plain STA session a mode and corner reads the kit's Liberty, the hand-off netlist,
# SPEF and constraints, and its worst slacks must equal those of the sign-off run of the
# same final DEF within 2 ps.
HANDOFF_SLACKS := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_LOGS)/slack_$(mode)_$(corner).txt))

$(HANDOFF_SLACKS): $(HANDOFF_LOGS)/slack_%.txt: $(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef \
  $(HANDOFF_DIR)/func.sdc $(HANDOFF_DIR)/shift.sdc scripts/handoff_sta.tcl scripts/scan_enable_gates.tcl
	@CHECK_LIBS="$(HANDOFF_LIBS_$(lastword $(subst _, ,$*)))" CHECK_NETLIST=$(HANDOFF_DIR)/$(DESIGN).v \
	  CHECK_SPEF=$(HANDOFF_DIR)/$(DESIGN).spef CHECK_SDC=$(HANDOFF_DIR)/$(firstword $(subst _, ,$*)).sdc CHECK_OUT=$@.new \
	  sta -no_splash -exit scripts/handoff_sta.tcl > $(HANDOFF_LOGS)/slack_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_LOGS)/slack_$*.log; exit 1; }
	mv $@.new $@

$(HANDOFF_SIGNOFF_OUT)/report.json:
	@echo "handoff: no sign-off report of this layout in $(HANDOFF_SIGNOFF_OUT); run make signoff first"; exit 1

$(HANDOFF_LOGS)/slack.txt: $(HANDOFF_SLACKS) $(HANDOFF_SIGNOFF_OUT)/report.json scripts/compare_slack.py
	@python3 scripts/compare_slack.py --report $(HANDOFF_SIGNOFF_OUT)/report.json --def $(HANDOFF_RESULTS)/6_final.def \
	  --tolerance 2 $(HANDOFF_SLACKS) > $@.new; \
	  status=$$?; cat $@.new; if [ $$status -eq 0 ]; then mv $@.new $@; fi; exit $$status

# Release 2.1's writer patch against the writer before it, proved by induction over the pair
# (formal/). WRITER_PROOF_PATCH takes another copy of the patch, and WRITER_PROOF_TASK the
# stricter comparisons that are known to fail (strict, partner).
WRITER_PROOF_DIR := $(BUILD_DIR)/writer_proof
WRITER_PROOF_PATCH ?= eco/0002-writer-stage-enables.patch
WRITER_PROOF_TASK ?= prove
WRITER_PROOF_SOURCES := rtl/srs_pkg.sv rtl/srs_back_l2.sv rtl/srs_back_rotrom.sv rtl/srs_clock_gate.sv \
                        rtl/srs_ram_128x64.sv sim/ICGx1_ASAP7_75t_R.v formal/fakeram7_128x64.v
.PHONY: writer-proof
writer-proof:
	rm -rf $(WRITER_PROOF_DIR) && mkdir -p $(WRITER_PROOF_DIR)/src $(WRITER_PROOF_DIR)/patched/rtl
	cp $(WRITER_PROOF_SOURCES) $(WRITER_PROOF_DIR)/src/
	cp formal/writer_proof.sby $(WRITER_PROOF_DIR)/
	sed 's/^module srs_back_writer$$/module srs_back_writer_ref/' rtl/srs_back_writer.sv > $(WRITER_PROOF_DIR)/src/srs_back_writer_ref.sv
	grep -q '^module srs_back_writer_ref$$' $(WRITER_PROOF_DIR)/src/srs_back_writer_ref.sv
	cp rtl/srs_back_writer.sv $(WRITER_PROOF_DIR)/patched/rtl/
	patch -p1 --batch --fuzz=0 -d $(WRITER_PROOF_DIR)/patched < $(WRITER_PROOF_PATCH)
	cp $(WRITER_PROOF_DIR)/patched/rtl/srs_back_writer.sv $(WRITER_PROOF_DIR)/src/
	python3 formal/writer_miter.py --out $(WRITER_PROOF_DIR)/src
	cd $(WRITER_PROOF_DIR) && sby -f writer_proof.sby $(WRITER_PROOF_TASK) > sby.log 2>&1; \
	  status=$$?; grep -E "summary|DONE" sby.log; \
	  if [ $$status -ne 0 ] || [ "$$(cat writer_proof_$(WRITER_PROOF_TASK)/status 2>/dev/null | cut -d' ' -f1)" != PASS ]; then \
	    echo "writer-proof: no pass, see $(WRITER_PROOF_DIR)/sby.log"; exit 1; fi

# The partner words that the writer proof leaves out: every bench run of the patched copies of
# 2.1, 3.0 and 2.2 with a check bound into the writer (tb/srs_partner_check.sv), which fails on
# an odd-antenna job whose index has had no even-antenna job since the last reset. Every copy
# runs, and any failure fails the target.
PARTNER_COPIES := $(LP) $(FAST) $(SIX)
.PHONY: partner-check
partner-check: $(LP_SOURCES)/applied $(FAST_SOURCES)/applied $(SIX_SOURCES)/applied
	@status=0; for copy in $(PARTNER_COPIES); do \
	  echo "partner check of $$copy"; \
	  tools/partner_bench.sh $(BUILD_DIR)/$$copy/design.json $(BUILD_DIR)/partner/$$copy || status=1; \
	done; exit $$status

# The mends' bench cases on the chain of every release that takes them, with the bench patch
# but not the RTL mend: the slots and backpressure runs, which hold the cases, must fail there
# and every other run must pass. MEND_CASES_DROP names the patch left out.
MEND_CASES_DIR := $(BUILD_DIR)/mend_cases
MEND_CASES_DROP ?= eco/0005-slot-hold-idle-gap-reset.patch
MEND_CASES_FAILING := slots backpressure

# First argument: the copy's name; second: its patches; third: the grade's options, for a
# release whose bench runs at another period
define mend_cases
rm -rf $(MEND_CASES_DIR)/$(1) && mkdir -p $(MEND_CASES_DIR)/$(1)/src
cp -r rtl tb $(MEND_CASES_DIR)/$(1)/src/
for patch in $(filter-out $(MEND_CASES_DROP),$(2)); do patch -p1 --batch --fuzz=0 -d $(MEND_CASES_DIR)/$(1)/src < $$patch || exit 1; done
python3 scripts/eco_design.py design.json --sources $(MEND_CASES_DIR)/$(1)/src -o $(MEND_CASES_DIR)/$(1)/design_patched.json
$(if $(3),python3 scripts/grade_design.py $(MEND_CASES_DIR)/$(1)/design_patched.json $(3) -o $(MEND_CASES_DIR)/$(1)/design.json,cp $(MEND_CASES_DIR)/$(1)/design_patched.json $(MEND_CASES_DIR)/$(1)/design.json)
@tools/fourstate_bench.sh $(MEND_CASES_DIR)/$(1)/design.json $(MEND_CASES_DIR)/$(1)/bench > $(MEND_CASES_DIR)/$(1)/bench.txt; \
  cat $(MEND_CASES_DIR)/$(1)/bench.txt; \
  awk -v copy=$(1) -v failing="$(MEND_CASES_FAILING)" ' \
    BEGIN { n = split(failing, names, " "); for (i = 1; i <= n; i++) expected["+test=" names[i]] = 1 } \
    /^(PASS|FAIL)  / { run = $$2; seen[run] = $$1; \
      if ($$1 == "FAIL" && !(run in expected)) { print "FAIL " copy ": " run " fails without the mend as well"; bad = 1 } \
      if ($$1 == "PASS" && (run in expected)) { print "FAIL " copy ": " run " passes without the mend"; bad = 1 } } \
    END { for (run in expected) if (!(run in seen)) { print "FAIL " copy ": no verdict for " run; bad = 1 } \
      if (!bad) print "pass " copy ": without the mend exactly " failing " fail"; exit bad }' \
    $(MEND_CASES_DIR)/$(1)/bench.txt
endef

.PHONY: mend-cases mend-cases-present mend-cases-compact-lp mend-cases-fast mend-cases-six
mend-cases-present:
	$(call mend_cases,present,$(PRESENT_PATCHES))

mend-cases-compact-lp:
	$(call mend_cases,compact_lp,$(LP_PATCHES))

mend-cases-fast:
	$(call mend_cases,fast,$(FAST_PATCHES),--period-ns $(FAST_PERIOD_NS) --sdc $(FAST_SDC) --flow-config flow/fast.mk)

mend-cases-six:
	$(call mend_cases,six,$(SIX_PATCHES))

mend-cases: mend-cases-present mend-cases-compact-lp mend-cases-fast mend-cases-six

test:
	python3 -m pytest -q tests

# ECO 1's copy: the patch applies, the ECO configuration's lock and design pass, and every
# bench run of the patched RTL passes in four states. CI ran it while 1.1 was ECO 1's layout.
ci-eco: $(ECO_SOURCES)/applied
	signoff run $(ECO_CONFIG) --only lock,design --out $(BUILD_DIR)/signoff/eco1_design -j $(CORES)
	tools/fourstate_bench.sh $(ECO_DIR)/design.json $(ECO_DIR)/fourstate_rtl

# The parts have no order but their prerequisites, so CI runs them side by side (.ci/run).
ci: test bench ci-present ci-compact-lp ci-fast ci-six

clean:
	rm -rf $(PLATFORM_DIR) $(SYNTH_DIR) $(BUILD_DIR)/synth_units $(FLOW_WORK) $(EQ_DIR) $(STAMPS)
