TOP := tdec
THREADS := 8
BUILD := build/flow
SIGNOFF_DIR := /opt/signoff
KIT := $(PDK_ROOT)/sky130A/libs.ref
PLATFORM := $(FLOW_HOME)/platforms/sky130hd

LIB_SLOW := $(KIT)/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
TECH_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd.tlef
CELL_LEF := $(PLATFORM)/lef/sky130_fd_sc_hd_merged.lef
KIT_SRAM_LIB := $(KIT)/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib
KIT_SRAM_LEF := $(KIT)/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_8x1024_8.lef
SRAM_LIB := $(BUILD)/views/sram.lib
SRAM_LEF := $(BUILD)/views/sram.lef

SDC_FUNC := flow/constraints/tdec_func.sdc
SDC_SHIFT := flow/constraints/tdec_shift.sdc
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
RTL_DEFINES ?=
UNITS ?= tdec_ingress tdec_dfe tdec_scheduler tdec_inner_siso tdec_outer_siso tdec_interleaver tdec_byte_packer
NETLIST := $(BUILD)/synth/$(TOP).v

.DEFAULT_GOAL := all
include tools/tools.mk

LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIB) $(SRAM_LEF) tools/tools.mk

.PHONY: all synth floorplan global_place scan_stitch place cts global_route route gds ir picture ci-flow equivalence early check-floorplan FORCE
.DELETE_ON_ERROR:

all: gds picture

# A stamp holds the hashes of a stage's inputs and is rewritten only when
# these change, so a stage is redone for new content and never for a new date.
stamp = mkdir -p $(dir $@) && sha256sum $(1) > $@.new && echo '$(2)' >> $@.new && \
  if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# run a stage with its log, and show the log's end when it fails
logged = mkdir -p $(BUILD)/logs $(BUILD)/reports && \
  { $(1) > $(BUILD)/logs/$(2).log 2>&1 || { tail -40 $(BUILD)/logs/$(2).log; exit 1; }; }

# SRAM views
$(BUILD)/stamps/views: FORCE
	@$(call stamp,flow/macro_views.py $(KIT_SRAM_LIB) $(KIT_SRAM_LEF))

$(SRAM_LIB) $(SRAM_LEF) &: $(BUILD)/stamps/views
	mkdir -p $(BUILD)/views
	python3 flow/macro_views.py $(KIT_SRAM_LIB) $(SRAM_LIB) $(KIT_SRAM_LEF) $(SRAM_LEF)

# synthesis
$(BUILD)/stamps/synth: $(SRAM_LIB) $(SRAM_LEF) FORCE
	@$(call stamp,$(RTL_FILES) tools/synth.tcl tools/tools.mk $(SDC_FUNC) $(SRAM_LIB) $(SRAM_LEF),$(RTL_DEFINES) $(UNITS))

$(NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	@$(call logged,$(call synth_run,$(BUILD)/synth),synth)

synth: $(NETLIST)

# layout stages, each from the previous stage's database
$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	@$(call stamp,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl)

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	@$(call logged,$(call layout_run,flow/floorplan.tcl),floorplan)

$(BUILD)/stamps/global_place: $(BUILD)/floorplan.odb FORCE
	@$(call stamp,$(BUILD)/floorplan.odb $(LAYOUT_COMMON) flow/global_place.tcl)

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	@$(call logged,$(call layout_run,flow/global_place.tcl),global_place)

$(BUILD)/stamps/scan_stitch: $(BUILD)/global_place.odb FORCE
	@$(call stamp,$(BUILD)/global_place.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl)

$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch
	@$(call logged,$(call layout_run,flow/scan_stitch.tcl),scan_stitch)

$(BUILD)/stamps/place: $(BUILD)/scan_stitch.odb FORCE
	@$(call stamp,$(BUILD)/scan_stitch.odb $(LAYOUT_COMMON) flow/place.tcl)

$(BUILD)/place.odb: $(BUILD)/stamps/place
	@$(call logged,$(call layout_run,flow/place.tcl),place)

floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/place.odb

$(BUILD)/stamps/cts: $(BUILD)/place.odb FORCE
	@$(call stamp,$(BUILD)/place.odb $(LAYOUT_COMMON) flow/cts.tcl tools/hooks/post_cts.tcl)

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	@$(call logged,$(call layout_run,flow/cts.tcl),cts)

cts: $(BUILD)/cts.odb

$(BUILD)/stamps/global_route: $(BUILD)/cts.odb FORCE
	@$(call stamp,$(BUILD)/cts.odb $(LAYOUT_COMMON) flow/global_route.tcl)

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route
	@$(call logged,$(call layout_run,flow/global_route.tcl),global_route)

$(BUILD)/stamps/route: $(BUILD)/global_route.odb FORCE
	@$(call stamp,$(BUILD)/global_route.odb $(LAYOUT_COMMON) flow/route.tcl tools/hooks/post_route.tcl)

$(BUILD)/route.odb: $(BUILD)/stamps/route
	@$(call logged,$(call layout_run,flow/route.tcl),route)

global_route: $(BUILD)/global_route.odb
route: $(BUILD)/route.odb

# the routed layout for sign-off, with the cells' and SRAMs' own GDS
PYTHON := $(or $(PYTHON_EXE),python3)
KIT_CELL_GDS := $(PLATFORM)/gds/sky130_fd_sc_hd.gds
KIT_SRAM_GDS := $(KIT)/sky130_sram_macros/gds/sky130_sram_1kbyte_1rw1r_8x1024_8.gds

$(BUILD)/final/$(TOP).def: $(BUILD)/route.odb
	mkdir -p $(BUILD)/final
	cp $(BUILD)/route.def $@

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/gds_merge.py
	@$(call logged,$(PYTHON) flow/gds_merge.py $(PLATFORM)/sky130hd.lyt $@ $< $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) -- $(KIT_CELL_GDS) $(KIT_SRAM_GDS),gds)

gds: $(BUILD)/final/$(TOP).gds

# static drop estimate on the routed grid
ir: $(BUILD)/route.odb
	@$(call logged,$(call layout_run,flow/ir_drop.tcl),ir_drop)
	@grep -h "Net \|Percentage" $(BUILD)/reports/ir_drop.rpt

# pictures of the saved stages
$(BUILD)/%.png: $(BUILD)/%.odb flow/picture.tcl
	@$(call logged,FLOW_BUILD=$(BUILD) PICTURE_DEF=$(BUILD)/$*.def PICTURE_PNG=$(abspath $@) QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(THREADS) flow/picture.tcl,picture_$*)

picture: $(BUILD)/floorplan.png $(BUILD)/place.png $(BUILD)/route.png

# CI, the flow through global placement and scan stitching with its checks
ci-flow: $(BUILD)/scan_stitch.odb
	@$(call logged,CHECK_MODE=func $(call layout_run,flow/checks.tcl),checks_func)
	@$(call logged,CHECK_MODE=shift $(call layout_run,flow/checks.tcl),checks_shift)
	@cat $(BUILD)/reports/checks_func.rpt $(BUILD)/reports/checks_shift.rpt

# equivalence of the stitched netlist with the RTL, in the real folder
# because the checker refuses paths through links
EQUIV_DIR = $(realpath $(BUILD))/equivalence
EQUIV_WALL := 1800

equivalence: $(BUILD)/scan_stitch.odb
	rm -rf $(BUILD)/equivalence
	mkdir -p $(BUILD)/equivalence/in
	cp $(LIB_SLOW) $(EQUIV_DIR)/in/cells.lib
	cp $(SRAM_LIB) $(EQUIV_DIR)/in/sram.lib
	cp -r $(BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@$(call logged,$(call equiv_reference,$(EQUIV_DIR)/in/ref.v),equivalence_reference)
	$(call equiv_candidate,$(BUILD)/scan_stitch.v,$(EQUIV_DIR)/in/net.v)
	$(call equiv_job,$(EQUIV_DIR))
	@$(call logged,$(call equiv_run,$(EQUIV_DIR)),equivalence)
	@tail -1 $(BUILD)/logs/equivalence.log

check-floorplan: $(BUILD)/place.odb
	FLOW_BUILD=$(BUILD) python3 flow/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def flow/settings.tcl

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def --out build/signoff-early
