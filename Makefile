THREADS ?= 8
BUILD ?= build/flow
LEVELS := emi_port sausalito_emi
STAGES := synth floorplan place

FLOW_HOME ?= /opt/orfs/flow

include tools/tools.mk
include tools/sim.mk
.DEFAULT_GOAL := all

# kit
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef
VTS ?= RVT LVT SLVT
vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VTS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
CELL_LIBS := $(call cell_libs,SS)
SRAM_LIB := $(LIB_DIR)/fakeregfile_128x64.lib
TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VTS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)
SRAM_LEF := $(LEF_DIR)/fakeregfile_128x64.lef

# DFFHQx4 has no scan twin, and the scan and gate cells come in by hand only
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*

export PLATFORM_DIR THREADS CELL_LIBS TECH_LEF CELL_LEFS SRAM_LEF DONT_USE

# designs
SHARED_RTL := rtl/emi_pkg.sv rtl/emi_sram_128x64.v rtl/emi_clock_gate.v rtl/emi_sync.v rtl/emi_reset_sync.v
PORT_RTL := $(sort $(wildcard rtl/emi_port*.v))
TOP_RTL := rtl/sausalito_emi.v $(sort $(wildcard rtl/emi_top_*.v))

RTL_emi_port := $(SHARED_RTL) $(PORT_RTL)
BLACKBOXES_emi_port :=
MACRO_LIBS_emi_port := $(SRAM_LIB)
SYNTH_LIBS_emi_port := $(SRAM_LIB)
MACRO_LEFS_emi_port := $(SRAM_LEF)

# The top sees the partition as a black box, by the views of the routed partition. Synthesis
# and placement time at SS alone, and the later stages read each corner's own model.
RTL_sausalito_emi := $(SHARED_RTL) $(TOP_RTL) $(PORT_RTL)
BLACKBOXES_sausalito_emi := emi_port
PORT_VIEWS := $(BUILD)/emi_port/views
PORT_VIEW_LEF := $(PORT_VIEWS)/emi_port.lef
PORT_VIEW_LIB := $(PORT_VIEWS)/emi_port_SS.lib
PORT_VIEW_LIB_SS := $(PORT_VIEW_LIB)
PORT_VIEW_LIB_FF := $(PORT_VIEWS)/emi_port_FF.lib
SYNTH_LIBS_sausalito_emi := $(SRAM_LIB) $(PORT_VIEW_LIB)
MACRO_LIBS_sausalito_emi := $(SRAM_LIB) $(PORT_VIEW_LIB)
MACRO_LEFS_sausalito_emi := $(SRAM_LEF) $(PORT_VIEW_LEF)
SYNTH_NEEDS_sausalito_emi := $(PORT_VIEW_LIB)
FLOORPLAN_NEEDS_sausalito_emi := $(PORT_VIEW_LEF) $(PORT_VIEW_LIB)
PLACE_NEEDS_sausalito_emi := $(PORT_VIEW_LIB)
LATE_MACRO_LIBS_sausalito_emi := $(SRAM_LIB)
CORNER_VIEWS_SS_sausalito_emi := $(PORT_VIEW_LIB_SS)
CORNER_VIEWS_FF_sausalito_emi := $(PORT_VIEW_LIB_FF)
CORNER_VIEWS_TT_sausalito_emi := $(PORT_VIEWS)/emi_port_TT.lib
# The top's clock trees are set against the partition's own latency from its final report.
PORT_SUMMARY := $(BUILD)/emi_port/reports/final_summary.txt
LATE_NEEDS_sausalito_emi := $(PORT_VIEW_LIB_SS) $(PORT_VIEW_LIB_FF) $(PORT_SUMMARY)

sdc = constraints/$(1).func.sdc

FLOW_COMMON := flow/common/read.tcl flow/common/constraints.tcl flow/common/pins.tcl flow/common/scan.tcl
FLOORPLAN_SCRIPTS = $(FLOW_COMMON) flow/common/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/grid.tcl \
  $(wildcard flow/$(1)/reductions.tcl)
PLACE_SCRIPTS = $(FLOW_COMMON) flow/common/place.tcl flow/$(1)/setup.tcl tools/hooks/commands.tcl \
  $(wildcard flow/$(1)/reductions.tcl flow/$(1)/selection.tcl)

.PHONY: all $(STAGES) model check equiv early ci test clean FORCE
.SECONDEXPANSION:
.SECONDARY:

all: place

stage_output_synth := synth.v
stage_output_floorplan := floorplan.odb
stage_output_place := place.odb

$(foreach stage,$(STAGES),$(eval $(stage): $(foreach level,$(LEVELS),$(stage)-$(level))))
$(foreach stage,$(STAGES),$(foreach level,$(LEVELS),\
  $(eval .PHONY: $(stage)-$(level))\
  $(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage_output_$(stage)))))

# content stamps: a stage reruns when what it reads changes, not when a date does
define stamp
	@mkdir -p $(@D)
	@new=$@.$$$$; { sha256sum $(1); echo '$(2)'; } | sha256sum > $$new; \
	  if cmp -s $$new $@; then rm $$new; else mv $$new $@; echo "$@: inputs changed"; fi
endef

$(BUILD)/%/synth.stamp: $$(RTL_$$*) $$(SYNTH_NEEDS_$$*) FORCE
	$(call stamp,$(RTL_$*) $(SYNTH_LIBS_$*) $(call sdc,$*) tools/synth.tcl,$(SYNTH) $(VTS) $(DONT_USE) $(BLACKBOXES_$*))

$(BUILD)/%/floorplan.stamp: $(BUILD)/%/synth.v $$(FLOORPLAN_NEEDS_$$*) FORCE
	$(call stamp,$< $(call sdc,$*) $(call FLOORPLAN_SCRIPTS,$*) $(FLOORPLAN_NEEDS_$*),$(PNR) $(VTS))

$(BUILD)/%/place.stamp: $(BUILD)/%/floorplan.odb $$(PLACE_NEEDS_$$*) FORCE
	$(call stamp,$< $(call sdc,$*) $(call PLACE_SCRIPTS,$*) $(PLACE_NEEDS_$*),$(PNR) $(VTS))

# synthesis
$(BUILD)/%/synth.v: $(BUILD)/%/synth.stamp
	@mkdir -p $(@D)/logs
	LEVEL=$* OUT=$(@D) SDC=$(call sdc,$*) RTL="$(RTL_$*)" BLACKBOXES="$(BLACKBOXES_$*)" \
	  MACRO_LIBS="$(SYNTH_LIBS_$*)" $(SYNTH) > $(@D)/logs/synth.log 2>&1 || { tail -30 $(@D)/logs/synth.log; exit 1; }

# floorplan, macros, pins, grid and taps
$(BUILD)/%/floorplan.odb: $(BUILD)/%/floorplan.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	LEVEL=$* OUT=$(@D) SDC=$(call sdc,$*) MACRO_LIBS="$(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(call pnr,flow/common/floorplan.tcl,$(@D)/logs/floorplan.log) || { tail -30 $(@D)/logs/floorplan.log; exit 1; }

# scan, global placement and chains
$(BUILD)/%/place.odb: $(BUILD)/%/place.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	LEVEL=$* OUT=$(@D) SDC=$(call sdc,$*) MACRO_LIBS="$(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(call pnr,flow/common/place.tcl,$(@D)/logs/place.log) || { tail -30 $(@D)/logs/place.log; exit 1; }

# constraints, macros and supplies of the placed design
gate-%: $(BUILD)/%/place.odb
	LEVEL=$* OUT=$(BUILD)/$* SDC=$(call sdc,$*) MACRO_LIBS="$(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(call pnr,flow/common/gate.tcl,$(BUILD)/$*/logs/gate.log) || { grep "^gate:" $(BUILD)/$*/logs/gate.log; exit 1; }
	@grep "^gate:" $(BUILD)/$*/logs/gate.log

# a script of one's own on a level's databases, such as a report
run-%: FORCE
	LEVEL=$* OUT=$(BUILD)/$* SDC=$(call sdc,$*) MACRO_LIBS="$(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(PNR) $(SCRIPT)

# a picture of a level at a stage, placement unless STAGE names another
STAGE ?= place
picture-%: $(BUILD)/%/$(STAGE).def
	LEVEL=$* OUT=$(BUILD)/$* STAGE=$(STAGE) MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl

# views of the partition for the top
$(PORT_VIEW_LEF) $(PORT_VIEW_LIB_SS) $(PORT_VIEW_LIB_FF): $(PORT_VIEWS)/views.stamp ;
$(PORT_SUMMARY): $(BUILD)/emi_port/final.def ;

# floorplan and scan targets of the placed design
check-%: $(BUILD)/%/place.odb
	LEVEL=$* OUT=$(BUILD)/$* SDC=$(call sdc,$*) MACRO_LIBS="$(MACRO_LIBS_$*)" MACRO_LEFS="$(MACRO_LEFS_$*)" \
	  $(OPENROAD) checks/floorplan.tcl

check: $(foreach level,$(LEVELS),check-$(level))

# Scan shift through every chain of a level, on its routed netlist, or the placed one before
# routing. The kit has behavioural models for RVT cells only, so each netlist copy names the RVT
# twin of every LVT and SLVT cell. The top runs with the partition's netlist in all eight
# instances and shifts every chain from its die pins.
SCAN_BUILD ?= build/checks
SCAN_NETLIST_emi_port ?= $(firstword $(wildcard $(BUILD)/emi_port/final.v) $(BUILD)/emi_port/place.v)
SCAN_NETLIST_sausalito_emi ?= $(firstword $(wildcard $(BUILD)/sausalito_emi/final.v) $(BUILD)/sausalito_emi/place.v)
SCAN_PARTITION_sausalito_emi ?= $(SCAN_NETLIST_emi_port)
SCAN_PARTITION_REPORT_sausalito_emi ?= $(BUILD)/emi_port/reports/scan_chains.txt
scan_rvt = sed -E 's/_ASAP7_75t_S?L /_ASAP7_75t_R /' $(1) > $(2)

scan-bench-%: FORCE
	@mkdir -p $(SCAN_BUILD)/$*
	@rm -f $(addprefix $(SCAN_BUILD)/$*/,scan_shift_tb.sv netlist.v partition.v scan_shift.log)
	tclsh checks/scan_bench.tcl $* $(SCAN_NETLIST_$*) $(or $(SCAN_REPORT_$*),$(BUILD)/$*/reports/scan_chains.txt) $(SCAN_BUILD)/$* \
	  $(if $(SCAN_PARTITION_$*),$(SCAN_PARTITION_$*) $(SCAN_PARTITION_REPORT_$*))
	$(call scan_rvt,$(SCAN_NETLIST_$*),$(SCAN_BUILD)/$*/netlist.v)
	$(if $(SCAN_PARTITION_$*),$(call scan_rvt,$(SCAN_PARTITION_$*),$(SCAN_BUILD)/$*/partition.v))

# clock, schedule, hold-buffer, SLVT and outline figures of a level's final database
figures-%: FORCE
	LEVEL=$* OUT=$(BUILD)/$* MACRO_LEFS="$(MACRO_LEFS_$*)" $(OPENROAD) checks/figures.tcl

.PHONY: figures
figures: $(foreach level,$(LEVELS),figures-$(level))

# the placed netlist against the RTL
CLOCKS_emi_port := clk_core clk_tm
CLOCKS_sausalito_emi := clk_core clk_tm clk_cfg

equiv-%: $(BUILD)/%/place.odb
	RTL="$(RTL_$*)" MACRO_LIBS="$(MACRO_LIBS_$*)" BLACKBOXES="$(BLACKBOXES_$*)" CLOCKS="$(CLOCKS_$*)" $(EQUIV) $* $(BUILD)/$*

equiv: equiv-emi_port equiv-sausalito_emi

# early sign-off on every level: the partition as placed, the top as synthesized
EARLY_emi_port ?= $(BUILD)/emi_port/place.def
EARLY_sausalito_emi ?= $(BUILD)/sausalito_emi/synth.v
$(BUILD)/%/place.def: $(BUILD)/%/place.odb ;

early-%: $$(EARLY_$$*) FORCE
	signoff run signoff/$*.toml --early $(EARLY_$*)

early: $(foreach level,$(LEVELS),early-$(level))

# locks, design files and the testbench by sign-off
bench-%: FORCE
	signoff run signoff/$*.toml --only lock,design,bench --out build/signoff/$*.bench

# the testbench against mutants of the RTL
mutants-%: FORCE
	signoff run signoff/$*.toml --only mutants --out build/signoff/$*.mutants

# line and branch coverage of the testbench's runs, with the exclusions in each level's config
coverage-%: FORCE
	signoff run signoff/$*.toml --only coverage --out build/signoff/$*.coverage

# what every landing runs, through .ci/run and make test
CI_STEPS := docs bench-emi_port bench-sausalito_emi coverage-emi_port coverage-sausalito_emi \
  mutants-emi_port mutants-sausalito_emi gate-emi_port check-emi_port scan-shift-emi_port equiv-emi_port \
  early-emi_port early-sausalito_emi

# every document parses, with warnings taken as errors
docs:
	for page in doc/*.rst tools/README.rst tb/README.rst runs/*.rst; do \
	  python3 -m docutils --strict --halt=warning $$page /dev/null || exit 1; \
	done

test:
	checks/ci_steps.sh $(CI_STEPS)

model:
	protocol/run_models.sh

# clock tree, routing, final database, views and GDS, for the levels that have got that far
ROUTED_LEVELS := emi_port sausalito_emi
LATE_STAGES := cts route final views gds
CORNER_LIBS_SS := $(call cell_libs,SS)
CORNER_LIBS_FF := $(call cell_libs,FF)
CORNER_LIBS_TT := $(call cell_libs,TT)
export CORNER_LIBS_SS CORNER_LIBS_FF CORNER_LIBS_TT

# The shift-mode timing sessions read a run-time copy of each sequential library whose clock
# gates keep their rising CLK to GCLK arc with scan_en held at 1 (flow/common/shift_liberty.py
# says why). The flow itself times the func mode alone and reads the kit's libraries.
SHIFT_MODEL := build/models/shift
shift_libs = $(foreach lib,$(call cell_libs,$(1)),$(if $(findstring _SEQ_,$(lib)),$(SHIFT_MODEL)/$(notdir $(lib)),$(lib)))
SHIFT_LIBS_SS := $(call shift_libs,SS)
SHIFT_LIBS_FF := $(call shift_libs,FF)
SHIFT_LIBS_TT := $(call shift_libs,TT)
SHIFT_SEQ_LIBS := $(filter $(SHIFT_MODEL)/%,$(SHIFT_LIBS_SS) $(SHIFT_LIBS_FF) $(SHIFT_LIBS_TT))
export SHIFT_LIBS_SS SHIFT_LIBS_FF SHIFT_LIBS_TT

$(SHIFT_MODEL)/%.lib: $(LIB_DIR)/%.lib flow/common/shift_liberty.py
	@mkdir -p $(@D)
	python3 flow/common/shift_liberty.py $< $@.tmp && mv $@.tmp $@

.PHONY: shift-model
shift-model: $(SHIFT_SEQ_LIBS)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS := $(foreach vt,$(VTS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)

LATE_COMMON := flow/common/corners.tcl flow/common/constraints.tcl flow/common/latency.tcl flow/common/report.tcl \
  flow/common/pins.tcl flow/common/scan.tcl tools/hooks/extraction.tcl tools/hooks/commands.tcl
CTS_SCRIPTS = $(LATE_COMMON) flow/common/cts.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl flow/$(1)/repair.tcl \
  flow/$(1)/schedule.tcl $(wildcard flow/$(1)/gates.tcl)
ROUTE_SCRIPTS = $(LATE_COMMON) flow/common/route.tcl flow/$(1)/setup.tcl flow/$(1)/repair.tcl flow/$(1)/schedule.tcl
FINAL_SCRIPTS = $(LATE_COMMON) flow/common/final.tcl flow/$(1)/setup.tcl
VIEW_SCRIPTS = $(LATE_COMMON) flow/common/views.tcl flow/$(1)/setup.tcl

stage_output_cts := cts.odb
stage_output_route := route.odb
stage_output_final := final.def
stage_output_views := views/views.stamp
stage_output_gds := final.gds

$(foreach stage,$(LATE_STAGES),$(eval $(stage): $(foreach level,$(ROUTED_LEVELS),$(stage)-$(level))))
$(foreach stage,$(LATE_STAGES),$(foreach level,$(ROUTED_LEVELS),\
  $(eval .PHONY: $(stage) $(stage)-$(level))\
  $(eval $(stage)-$(level): $(BUILD)/$(level)/$(stage_output_$(stage)))))

# Slow and fast corners in one session. A macro with a view for each corner is read with that
# corner's cells, and one with a typical view alone at both.
late_env = LEVEL=$(1) OUT=$(BUILD)/$(1) SDC=$(call sdc,$(1)) MACRO_LEFS="$(MACRO_LEFS_$(1))" CORNERS="SS FF" \
  MACRO_LIBS="$(or $(LATE_MACRO_LIBS_$(1)),$(MACRO_LIBS_$(1)))" \
  CORNER_LIBS_SS="$(strip $(CORNER_LIBS_SS) $(CORNER_VIEWS_SS_$(1)))" \
  CORNER_LIBS_FF="$(strip $(CORNER_LIBS_FF) $(CORNER_VIEWS_FF_$(1)))"
late = $(call late_env,$*)

$(BUILD)/%/cts.stamp: $(BUILD)/%/place.odb $$(LATE_NEEDS_$$*) FORCE
	$(call stamp,$< $(call sdc,$*) $(call CTS_SCRIPTS,$*) $(LATE_NEEDS_$*),$(PNR) $(VTS))

$(BUILD)/%/route.stamp: $(BUILD)/%/cts.odb FORCE
	$(call stamp,$< $(call sdc,$*) $(call ROUTE_SCRIPTS,$*),$(PNR) $(VTS))

$(BUILD)/%/final.stamp: $(BUILD)/%/route.odb FORCE
	$(call stamp,$< $(call sdc,$*) $(call FINAL_SCRIPTS,$*),$(PNR) $(VTS))

# clock trees, scheduled macro clocks, repair at both corners
$(BUILD)/%/cts.odb: $(BUILD)/%/cts.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(late) $(call pnr,flow/common/cts.tcl,$(@D)/logs/cts.log) || { tail -30 $(@D)/logs/cts.log; exit 1; }

# global route, repair on its wires, detailed route
$(BUILD)/%/route.odb: $(BUILD)/%/route.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(late) $(call pnr,flow/common/route.tcl,$(@D)/logs/route.log) || { tail -30 $(@D)/logs/route.log; exit 1; }

# filler, extracted timing, the final database as DEF
$(BUILD)/%/final.def: $(BUILD)/%/final.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(late) $(call pnr,flow/common/final.tcl,$(@D)/logs/final.log) || { tail -30 $(@D)/logs/final.log; exit 1; }
$(BUILD)/%/final.odb $(BUILD)/%/final.v: $(BUILD)/%/final.def ;

# Views for the top: an abstract, and a timing model at each corner, each in a session that
# loads that corner alone. The model's constraints leave out the driving cells, which would
# count a slow-library buffer into every arc.
$(BUILD)/%/views/views.stamp: $(BUILD)/%/final.odb $$(call VIEW_SCRIPTS,$$*)
	@mkdir -p $(@D) $(BUILD)/$*/logs
	grep -v '^set_driving_cell' $(call sdc,$*) > $(@D)/$*.views.sdc
	for corner in SS FF TT; do \
	  LEVEL=$* OUT=$(BUILD)/$* SDC=$(@D)/$*.views.sdc MACRO_LEFS="$(MACRO_LEFS_$*)" \
	    MACRO_LIBS="$(or $(LATE_MACRO_LIBS_$*),$(MACRO_LIBS_$*))" \
	    CORNER_LIBS_SS="$(strip $(CORNER_LIBS_SS) $(CORNER_VIEWS_SS_$*))" \
	    CORNER_LIBS_FF="$(strip $(CORNER_LIBS_FF) $(CORNER_VIEWS_FF_$*))" \
	    CORNER_LIBS_TT="$(strip $(CORNER_LIBS_TT) $(CORNER_VIEWS_TT_$*))" \
	    CORNERS=$$corner $(call pnr,flow/common/views.tcl,$(BUILD)/$*/logs/views_$$corner.log) \
	    || { tail -30 $(BUILD)/$*/logs/views_$$corner.log; exit 1; }; \
	done
	touch $@

# the abstract against the final layout: size, pins, and every pin open on its own layer
abstract-%: $(BUILD)/%/views/views.stamp FORCE
	python3 checks/abstract.py $(BUILD)/$*/views/$*.lef $(BUILD)/$*/final.def $(TECH_LEF)

# GDS from the final DEF and the cells' layouts
# The top's GDS takes each partition from the partition's own GDS, so that it is drawn as the
# partition was signed off. The register files have no layout.
GDS_MACROS_sausalito_emi := $(BUILD)/emi_port/final.gds
$(BUILD)/%/final.gds: $(BUILD)/%/final.def flow/common/stream.py $$(GDS_MACROS_$$*)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_$*)" CELL_GDS="$(CELL_GDS) $(GDS_MACROS_$*)" GDS_ALLOW_EMPTY="fake.*" \
	  $(PYTHON_EXE) flow/common/stream.py $(KLAYOUT_TECH) $< $@ > $(BUILD)/$*/logs/gds.log 2>&1 || { tail -30 $(BUILD)/$*/logs/gds.log; exit 1; }

# The top's GDS puts the mirrored partitions and register files back in place after the merge.
$(BUILD)/sausalito_emi/final.gds: $(BUILD)/sausalito_emi/final.def flow/common/stream.py flow/sausalito_emi/blocks.py \
  $(GDS_MACROS_sausalito_emi)
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS) $(MACRO_LEFS_sausalito_emi)" CELL_GDS="$(CELL_GDS) $(GDS_MACROS_sausalito_emi)" \
	  GDS_ALLOW_EMPTY="fake.*" $(PYTHON_EXE) flow/common/stream.py $(KLAYOUT_TECH) $< $@ > $(@D)/logs/gds.log 2>&1 \
	  || { tail -30 $(@D)/logs/gds.log; exit 1; }
	$(PYTHON_EXE) flow/sausalito_emi/blocks.py $@ "$(MACRO_LEFS_sausalito_emi)" emi_port fakeregfile_128x64 >> $(@D)/logs/gds.log 2>&1 \
	  || { tail -30 $(@D)/logs/gds.log; exit 1; }
	@tail -1 $(@D)/logs/gds.log

# a picture of the routed level
picture-final-%: $(BUILD)/%/final.def
	LEVEL=$* OUT=$(BUILD)/$* STAGE=final MACRO_LEFS="$(MACRO_LEFS_$*)" QT_QPA_PLATFORM=offscreen $(OPENROAD) flow/common/picture.tcl

# Floorplan pictures for the documents, drawn from each level's final DEF as it stands. They
# have no prerequisite, so that drawing never rebuilds a layout.
.PHONY: pictures
pictures: $(foreach level,$(LEVELS),floorplan-picture-$(level))

floorplan-picture-%: FORCE
	TECH_LEF=$(TECH_LEF) CELL_LEFS="$(CELL_LEFS)" MACRO_LEFS="$(MACRO_LEFS_$*)" REGISTER_FILES=fakeregfile_128x64 \
	  $(PYTHON_EXE) flow/common/floorplan_picture.py $(BUILD)/$*/final.def doc/images/$*_floorplan.png

# The top's feed points of the static IR drop stand on its M9 straps, so they are written from
# the final DEF into the sign-off configuration (make bumps, then commit the file), and
# bumps-check fails where the committed points are not those of the layout as it stands.
BUMPS := signoff/sausalito_emi.power.toml
.PHONY: bumps bumps-check
bumps: $(BUILD)/sausalito_emi/final.def
	python3 flow/sausalito_emi/bumps.py $< $(BUMPS)
bumps-check: $(BUILD)/sausalito_emi/final.def
	@mkdir -p $(BUILD)/sausalito_emi/reports
	python3 flow/sausalito_emi/bumps.py $< $(BUILD)/sausalito_emi/reports/bumps.toml
	@cmp -s $(BUILD)/sausalito_emi/reports/bumps.toml $(BUMPS) \
	  || { echo "bumps-check: $(BUMPS) differs from the points of $<; run make bumps"; exit 1; }
	@echo "bumps-check: $(BUMPS) holds the points of $<"

# Sign-off of every level, from the sources to GDS: the partition first, since the top is built
# on its views and judged on its run, then the top, then the project's own checks. Each step
# runs to the end whatever an earlier one did, and the count of failed steps decides.
SIGNOFF_OUT ?= build/signoff
# The sign-off settings name the layouts under build/flow, so no other BUILD is signed off.
signoff-%: $(BUILD)/%/final.gds $(BUILD)/%/views/views.stamp FORCE
	@[ "$(BUILD)" = build/flow ] || { echo "sign-off reads the layouts in build/flow, not in $(BUILD)"; exit 1; }
	signoff run signoff/$*.toml --out $(SIGNOFF_OUT)/$*

# The same run, writing its main figures into runs/signoff.csv for the record check of later
# runs. Only after a change that moves them, and the file is then committed.
record-%: $(BUILD)/%/final.gds $(BUILD)/%/views/views.stamp FORCE
	@[ "$(BUILD)" = build/flow ] || { echo "sign-off reads the layouts in build/flow, not in $(BUILD)"; exit 1; }
	signoff run signoff/$*.toml --record --out $(SIGNOFF_OUT)/$*

SIGNOFF_STEPS := equiv-emi_port signoff-emi_port figures-emi_port abstract-emi_port scan-shift-emi_port \
  bumps-check equiv-sausalito_emi signoff-sausalito_emi figures-sausalito_emi check-sausalito_emi spine-demand scan-shift-sausalito_emi \
  flat-timing \
  schedule hold-share \
  clock-latency sim-xcheck handoff handoff-check shift-coverage pictures
.PHONY: signoff
signoff:
	checks/ci_steps.sh $(SIGNOFF_STEPS)

# Skew schedule, hold-buffer shares and clock latencies of the final databases, for the
# hand-off. Each timing session loads one corner. These rules read what stands in $(BUILD) and
# build nothing, so BUILD may point at a copy of the layouts, and a missing file fails the
# session. SCHEDULE_LEVEL on the command line replaces that level's targets.
REPORTS ?= build/reports
SCHEDULE_LEVELS ?= $(ROUTED_LEVELS)
export $(foreach level,$(ROUTED_LEVELS),SCHEDULE_$(level))
report_log = $(REPORTS)/$(basename $(notdir $(3))).$(1).$(2).log
report_session = rm -f $(REPORTS)/$(basename $(notdir $(3))).$(1).$(2).txt; \
  $(call late_env,$(1)) CORNERS=$(2) REPORTS=$(REPORTS) $(PNR) $(3) > $(call report_log,$(1),$(2),$(3)) 2>&1 \
  || { tail -3 $(call report_log,$(1),$(2),$(3)); failed=1; };

.PHONY: schedule hold-share clock-latency
schedule:
	@mkdir -p $(REPORTS)
	@rm -f $(REPORTS)/skew_schedule.rst
	@failed=0; \
	$(foreach level,$(SCHEDULE_LEVELS),$(foreach corner,SS FF,$(call report_session,$(level),$(corner),checks/skew_schedule.tcl))) \
	tclsh checks/skew_table.tcl $(REPORTS) $(SCHEDULE_LEVELS) > $(REPORTS)/skew_table.log 2>&1 || failed=1; \
	grep -v '^schedule  pass\|^derate    pass' $(REPORTS)/skew_table.log; exit $$failed

hold-share:
	@mkdir -p $(REPORTS)
	@failed=0; for level in $(ROUTED_LEVELS); do \
	  rm -f $(REPORTS)/hold_share.$$level.txt; \
	  LEVEL=$$level OUT=$(BUILD)/$$level REPORTS=$(REPORTS) $(PNR) checks/hold_share.tcl > $(REPORTS)/hold_share.$$level.log 2>&1 \
	    || failed=1; \
	  grep '^hold_share \|^no cell\|^named' $(REPORTS)/hold_share.$$level.log || tail -3 $(REPORTS)/hold_share.$$level.log; \
	done; exit $$failed

clock-latency:
	@mkdir -p $(REPORTS)
	@failed=0; \
	$(foreach level,$(ROUTED_LEVELS),$(foreach corner,SS FF,$(call report_session,$(level),$(corner),checks/clock_latency.tcl) \
	  grep '^clock_latency .*failed$$\|FAIL' $(call report_log,$(level),$(corner),checks/clock_latency.tcl);)) \
	exit $$failed

# hand-off views of each level: GDS, abstract, Liberty at each corner, netlist, parasitics, and
# constraints for each mode and corner that need no sign-off procedures. Pointed at another build
# (BUILD=...), the hand-off copies what is there and rebuilds no stage. The netlist leaves out
# fill and tap cells, which have no timing view. The top's constraints are written on the
# partition's hand-off Liberty, so the partition goes first.
HANDOFF := build/handoff
HANDOFF_MODES := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_BLOCKS_sausalito_emi := emi_port
STA := sta -no_splash -exit
handoff_needs = $(if $(filter build/flow,$(BUILD)),$(BUILD)/$(1)/final.gds $(BUILD)/$(1)/views/views.stamp $(BUILD)/$(1)/final.spef)
handoff-%: $$(call handoff_needs,$$*) $(SHIFT_SEQ_LIBS) flow/common/handoff_sdc.tcl flow/common/handoff_readme.sh FORCE
	rm -rf $(HANDOFF)/$* $(HANDOFF)/logs/$* && mkdir -p $(HANDOFF)/$* $(HANDOFF)/logs/$*
	cp $(BUILD)/$*/views/$*.lef $(BUILD)/$*/views/$*_SS.lib $(BUILD)/$*/views/$*_TT.lib $(BUILD)/$*/views/$*_FF.lib $(HANDOFF)/$*/
	cp $(BUILD)/$*/final.gds $(HANDOFF)/$*/$*.gds
	grep -Ev '^ *(FILLER|TAPCELL)[A-Za-z0-9_]* [A-Za-z0-9_]+ \(\);$$' $(BUILD)/$*/final.v > $(HANDOFF)/$*/$*.v
	cp $(BUILD)/$*/final.spef $(HANDOFF)/$*/$*.spef
	for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  LEVEL=$* MODE=$$mode CORNER=$$corner HANDOFF=$(HANDOFF) MACRO_LIBS="$(SRAM_LIB)" BLOCKS="$(HANDOFF_BLOCKS_$*)" \
	    $(STA) flow/common/handoff_sdc.tcl > $(HANDOFF)/logs/$*/$*.$$mode.$$corner.log 2>&1 \
	    || { tail -5 $(HANDOFF)/logs/$*/$*.$$mode.$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF)/logs/$*/$*.$$mode.$$corner.log; \
	done; done
	cp $(REPORTS)/skew_schedule.rst $(REPORTS)/hold_share.$*.txt $(REPORTS)/clock_latency.$*.SS.txt \
	  $(REPORTS)/clock_latency.$*.FF.txt $(HANDOFF)/$*/
	flow/common/handoff_readme.sh $(HANDOFF)/$* $(HANDOFF_BLOCKS_$*) > $(HANDOFF)/$*/README.txt
	cd $(HANDOFF)/$* && sha256sum * > SHA256SUMS

.PHONY: handoff handoff-check
.NOTPARALLEL: handoff
handoff: schedule hold-share clock-latency handoff-emi_port handoff-sausalito_emi

# Each level's hand-off against itself: every file listed and whole, and every standalone SDC
# read on the hand-off's files alone without a warning, and timed as the committed SDC is with
# the sign-off procedures, on the hand-off's parasitics and again on those that sign-off
# extracted (from the level's sign-off run in SIGNOFF_OUT). The four sessions for each mode and
# corner run side by side.
handoff-check: $(SHIFT_SEQ_LIBS) checks/handoff_check.sh checks/handoff_timing.tcl FORCE
	HANDOFF=$(HANDOFF) SIGNOFF_OUT=$(SIGNOFF_OUT) MODES="$(HANDOFF_MODES)" CORNERS="$(HANDOFF_CORNERS)" MACRO_LIBS="$(SRAM_LIB)" STA="$(STA)" \
	  $(foreach level,$(LEVELS),BLOCKS_$(level)="$(HANDOFF_BLOCKS_$(level))") checks/handoff_check.sh $(LEVELS)

# What the shift mode leaves untimed, at SS and FF on the hand-off's files: every register
# clocked, every port and every scan input timed with no negative slack in the shift mode (on
# the shift-mode libraries), and every scan input timed in the func mode as well.
.PHONY: shift-coverage
shift-coverage: $(SHIFT_SEQ_LIBS) checks/shift_coverage.sh checks/shift_coverage.tcl FORCE
	HANDOFF=$(HANDOFF) CORNERS="SS FF" MACRO_LIBS="$(SRAM_LIB)" STA="$(STA)" \
	  $(foreach level,$(LEVELS),BLOCKS_$(level)="$(HANDOFF_BLOCKS_$(level))") checks/shift_coverage.sh $(LEVELS)

# a script of tests/cases in the router, which writes a bad input for a check
router-%: FORCE
	$(PNR) tests/cases/$*.tcl

# horizontal demand beside the spine's macros at the top's global route (review row R4)
.PHONY: spine-demand
spine-demand: $(BUILD)/sausalito_emi/global_route.odb checks/spine_demand.tcl
	OUT=$(BUILD)/sausalito_emi $(PNR) checks/spine_demand.tcl

# The top's global route is a stage of its own, where its spine is judged, and the detailed
# route follows its guides.
.PHONY: global-route-sausalito_emi
global-route-sausalito_emi: $(BUILD)/sausalito_emi/global_route.odb

$(BUILD)/sausalito_emi/global_route.stamp: $(BUILD)/sausalito_emi/cts.odb FORCE
	$(call stamp,$< $(call sdc,sausalito_emi) $(LATE_COMMON) flow/sausalito_emi/global_route.tcl flow/sausalito_emi/ports.tcl \
	  flow/sausalito_emi/setup.tcl flow/sausalito_emi/repair.tcl,$(PNR) $(VTS))

$(BUILD)/sausalito_emi/global_route.odb: $(BUILD)/sausalito_emi/global_route.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call late_env,sausalito_emi) \
	  $(call pnr,flow/sausalito_emi/global_route.tcl,$(@D)/logs/global_route.log) || { tail -30 $(@D)/logs/global_route.log; exit 1; }
$(BUILD)/sausalito_emi/global_route.def: $(BUILD)/sausalito_emi/global_route.odb ;

$(BUILD)/sausalito_emi/route.stamp: $(BUILD)/sausalito_emi/global_route.odb FORCE
	$(call stamp,$< $(call sdc,sausalito_emi) $(LATE_COMMON) flow/sausalito_emi/route.tcl flow/sausalito_emi/tune.tcl flow/sausalito_emi/fit.tcl flow/sausalito_emi/gates.tcl flow/sausalito_emi/ports.tcl \
	  flow/sausalito_emi/setup.tcl flow/sausalito_emi/schedule.tcl flow/sausalito_emi/repair.tcl tools/hooks/routed_repair.tcl,$(PNR) $(VTS))

$(BUILD)/sausalito_emi/route.odb: $(BUILD)/sausalito_emi/route.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call late_env,sausalito_emi) \
	  $(call pnr,flow/sausalito_emi/route.tcl,$(@D)/logs/route.log) || { tail -30 $(@D)/logs/route.log; exit 1; }

# the top's filler, extracted timing and register-file schedule
$(BUILD)/sausalito_emi/final.stamp: $(BUILD)/sausalito_emi/route.odb FORCE
	$(call stamp,$< $(call sdc,sausalito_emi) $(LATE_COMMON) flow/sausalito_emi/final.tcl flow/sausalito_emi/setup.tcl,$(PNR) $(VTS))

$(BUILD)/sausalito_emi/final.def: $(BUILD)/sausalito_emi/final.stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	$(call late_env,sausalito_emi) \
	  $(call pnr,flow/sausalito_emi/final.tcl,$(@D)/logs/final.log) || { tail -30 $(@D)/logs/final.log; exit 1; }

# quick sign-off of the final layout: slack, limits and clocks
quick-%: $(BUILD)/%/final.def FORCE
	signoff run signoff/$*.toml --only slack,electrical,clocks --out build/signoff_$(subst emi_,,$*)_quick

clean:
	rm -rf $(addprefix $(BUILD)/,$(LEVELS))

FORCE:

# extracted parasitics of a level's final database, also a view for hand-off
$(BUILD)/%/final.spef: $(BUILD)/%/final.odb flow/common/spef.tcl tools/hooks/extraction.tcl
	@mkdir -p $(@D)/logs
	OUT=$(@D) $(call pnr,flow/common/spef.tcl,$(@D)/logs/spef.log) || { tail -30 $(@D)/logs/spef.log; exit 1; }

$(foreach level,$(ROUTED_LEVELS),$(eval views-$(level): $(BUILD)/$(level)/final.spef))

# Flat timing of the top with every partition on its own netlist and parasitics, one session
# for each mode and corner. Every session runs, whatever an earlier one found.
FLAT ?= build/flat
FLAT_TOP_NETLIST ?= $(BUILD)/sausalito_emi/final.v
FLAT_TOP_SPEF ?= $(BUILD)/sausalito_emi/final.spef
FLAT_PORT_NETLIST ?= $(BUILD)/emi_port/final.v
FLAT_PORT_SPEF ?= $(BUILD)/emi_port/final.spef
FLAT_SESSIONS := func:SS func:FF shift:SS shift:FF

.PHONY: flat-timing
flat-timing: $(SHIFT_SEQ_LIBS) $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_PORT_NETLIST) $(FLAT_PORT_SPEF) checks/flat_timing.tcl
	@mkdir -p $(FLAT)
	@failed=0; for session in $(FLAT_SESSIONS); do \
	  mode=$${session%:*}; corner=$${session#*:}; rm -f $(FLAT)/$${mode}_$$corner.txt; \
	  MODE=$$mode CORNER=$$corner OUT=$(FLAT) MACRO_LIBS="$(SRAM_LIB)" \
	    TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) PORT_NETLIST=$(FLAT_PORT_NETLIST) PORT_SPEF=$(FLAT_PORT_SPEF) \
	    $(PNR) checks/flat_timing.tcl > $(FLAT)/$${mode}_$$corner.log 2>&1 || failed=1; \
	  cat $(FLAT)/$${mode}_$$corner.txt 2>/dev/null || { echo "flat timing $$mode $$corner: no report, see $(FLAT)/$${mode}_$$corner.log"; failed=1; }; \
	done; exit $$failed
