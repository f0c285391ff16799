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

LAYOUT_COMMON := flow/settings.tcl flow/load.tcl flow/cut_resistance.tcl flow/reports.tcl $(SDC_FUNC) $(SDC_SHIFT) $(SRAM_LIB) $(SRAM_LEF)

.PHONY: all synth floorplan global_place scan_stitch place cts global_route route gds ir picture ci-flow equivalence early check-floorplan check-floorplan-demo FORCE
.PHONY: power-check views view-slack clock-report scan-check xcheck ci-xcheck xcheck-demo signoff signoff-run ci ci-signoff run-pictures unit
.PHONY: recursion-run recursion-equivalence recursion-equivalence-fault
.DELETE_ON_ERROR:

all: gds picture

# A stamp holds the hashes of a stage's inputs and its command line, and is
# rewritten only when these change, so a stage is redone for new content and
# never for a new date.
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
	@$(call stamp,$(RTL_FILES) tools/synth.tcl $(SDC_FUNC) $(SRAM_LIB) $(SRAM_LEF),$(call synth_run,$(BUILD)/synth))

$(NETLIST): $(BUILD)/stamps/synth
	rm -rf $(BUILD)/synth
	mkdir -p $(BUILD)/synth
	@$(call logged,$(call synth_run,$(BUILD)/synth),synth)

synth: $(NETLIST)

# ECO revision's RTL, a copy of rtl/ with the patch of eco/
ECO_BUILD := build/eco
ECO_RTL_DIR := $(ECO_BUILD)/rtl
ECO_PATCH := eco/extrinsic_scale.patch
ECO_SCALE_TOP := tdec_extrinsic_scale

$(ECO_BUILD)/stamps/rtl: FORCE
	@$(call stamp,$(sort $(wildcard rtl/*.sv)) $(ECO_PATCH))

$(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv: $(ECO_BUILD)/stamps/rtl
	rm -rf $(ECO_RTL_DIR)
	mkdir -p $(ECO_RTL_DIR)
	cp rtl/*.sv $(ECO_RTL_DIR)/
	patch -p1 -s -d $(ECO_RTL_DIR) --no-backup-if-mismatch < $(ECO_PATCH)

.PHONY: eco-rtl
eco-rtl: $(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv

# The scaler of the ECO revision, from the spare cells' types alone, sizes
# the spare cluster of the base.
SPARE_TYPES := $(sort $(filter-out %diode_2 %sdfxtp_1,$(shell sed -n '/^set spare_group_cells/,/^}/p; /^set spare_cluster_extra/p' flow/settings.tcl | grep -o 'sky130_fd_sc_hd__[a-z0-9_]*')))
SPARE_SCALER := $(BUILD)/spares/$(ECO_SCALE_TOP).v

$(BUILD)/stamps/spare_scaler: $(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv FORCE
	@$(call stamp,$(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv flow/eco_scale.sdc,$(call spare_synth_run,$(ECO_SCALE_TOP),$(SPARE_SCALER),flow/eco_scale.sdc,$(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv))

$(SPARE_SCALER): $(BUILD)/stamps/spare_scaler
	mkdir -p $(dir $@)
	@$(call logged,$(call spare_synth_run,$(ECO_SCALE_TOP),$@,flow/eco_scale.sdc,$(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv),spare_scaler)
	@grep -o 'sky130_fd_sc_hd__[a-z0-9_]*' $@ | sort | uniq -c

# layout stages, each from the previous stage's database
$(BUILD)/stamps/floorplan: $(NETLIST) FORCE
	@$(call stamp,$(NETLIST) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl flow/pins.tcl,$(call layout_run,flow/floorplan.tcl))

$(BUILD)/floorplan.odb: $(BUILD)/stamps/floorplan
	@$(call logged,$(call layout_run,flow/floorplan.tcl),floorplan)

$(BUILD)/stamps/global_place: $(BUILD)/floorplan.odb FORCE
	@$(call stamp,$(BUILD)/floorplan.odb $(LAYOUT_COMMON) flow/global_place.tcl,$(call layout_run,flow/global_place.tcl))

$(BUILD)/global_place.odb: $(BUILD)/stamps/global_place
	@$(call logged,$(call layout_run,flow/global_place.tcl),global_place)

$(BUILD)/stamps/scan_stitch: $(BUILD)/global_place.odb FORCE
	@$(call stamp,$(BUILD)/global_place.odb $(LAYOUT_COMMON) flow/scan_stitch.tcl flow/spares.tcl,$(call layout_run,flow/scan_stitch.tcl))

$(BUILD)/scan_stitch.odb: $(BUILD)/stamps/scan_stitch
	@$(call logged,$(call layout_run,flow/scan_stitch.tcl),scan_stitch)

$(BUILD)/stamps/place: $(BUILD)/scan_stitch.odb $(SPARE_SCALER) FORCE
	@$(call stamp,$(BUILD)/scan_stitch.odb $(LAYOUT_COMMON) flow/place.tcl flow/spares.tcl $(SPARE_SCALER),$(call layout_run,flow/place.tcl))

$(BUILD)/place.odb: $(BUILD)/stamps/place
	@$(call logged,$(call layout_run,flow/place.tcl),place)

floorplan: $(BUILD)/floorplan.odb
global_place: $(BUILD)/global_place.odb
scan_stitch: $(BUILD)/scan_stitch.odb
place: $(BUILD)/place.odb

$(BUILD)/stamps/cts: $(BUILD)/place.odb FORCE
	@$(call stamp,$(BUILD)/place.odb $(LAYOUT_COMMON) flow/cts.tcl flow/clock_gates.tcl flow/clock_balance.tcl tools/hooks/clock_tree.tcl tools/hooks/clock_trial.tcl tools/hooks/post_cts.tcl,$(call layout_run,flow/cts.tcl))

$(BUILD)/cts.odb: $(BUILD)/stamps/cts
	@$(call logged,$(call layout_run,flow/cts.tcl),cts)

cts: $(BUILD)/cts.odb

$(BUILD)/stamps/global_route: $(BUILD)/cts.odb FORCE
	@$(call stamp,$(BUILD)/cts.odb $(LAYOUT_COMMON) flow/global_route.tcl flow/spare_pads.tcl,$(call layout_run,flow/global_route.tcl))

$(BUILD)/global_route.odb: $(BUILD)/stamps/global_route
	@$(call logged,$(call layout_run,flow/global_route.tcl),global_route)

$(BUILD)/stamps/route: $(BUILD)/global_route.odb FORCE
	@$(call stamp,$(BUILD)/global_route.odb $(LAYOUT_COMMON) flow/route.tcl flow/spare_pads.tcl flow/clock_balance.tcl flow/view_spef.tcl tools/hooks/clock_trial.tcl tools/hooks/post_route.tcl,$(call layout_run,flow/route.tcl))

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

# the layers of the kit's KLayout technology, the only ones that the GDS may hold
KIT_LAYERS := $(PDK_ROOT)/sky130A/libs.tech/klayout/tech/sky130A.lyp

$(BUILD)/final/$(TOP).gds: $(BUILD)/final/$(TOP).def flow/gds_merge.py
	@$(call logged,$(PYTHON) flow/gds_merge.py $(PLATFORM)/sky130hd.lyt $(KIT_LAYERS) $@ $< $(abspath $(TECH_LEF) $(CELL_LEF) $(SRAM_LEF)) -- $(KIT_CELL_GDS) $(KIT_SRAM_GDS),gds)
	@tail -3 $(BUILD)/logs/gds.log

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

# the specification's limit on the outline, in um2
DIE_AREA_LIMIT := 3333000

# The DEF of an earlier release, if given, must have the same die, macro
# placements and pins.
OUTLINE_REFERENCE ?=

# each region's density at placement, with scan cells in place, at most 60%
# (review finding R7)
REGION_DENSITY_LIMIT := 0.60
DENSITY_REPORT := $(BUILD)/reports/place.density.rpt

check-floorplan: $(BUILD)/place.odb
	FLOW_BUILD=$(BUILD) python3 flow/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def flow/settings.tcl \
	  --die-area-limit $(DIE_AREA_LIMIT) --densities $(DENSITY_REPORT) --density-limit $(REGION_DENSITY_LIMIT) \
	  $(if $(OUTLINE_REFERENCE),--reference $(OUTLINE_REFERENCE))

# The floorplan check must fail on a copy of the density report in which
# the band is filled to 74%, as in the failing case of review finding R7.
FLOORPLAN_DEMO := $(BUILD)/floorplan_demo

check-floorplan-demo: $(BUILD)/place.odb
	@rm -rf $(FLOORPLAN_DEMO) && mkdir -p $(FLOORPLAN_DEMO)
	@awk '$$1 == "band" { $$3 = sprintf("%.0f", 0.74 * $$2); $$4 = "0.740" } { print }' $(DENSITY_REPORT) > $(FLOORPLAN_DEMO)/place.density.rpt
	@grep -q '^band .* 0.740$$' $(FLOORPLAN_DEMO)/place.density.rpt
	@FLOW_BUILD=$(BUILD) python3 flow/check_floorplan.py $(BUILD)/floorplan.def $(BUILD)/place.def flow/settings.tcl \
	  --die-area-limit $(DIE_AREA_LIMIT) --densities $(FLOORPLAN_DEMO)/place.density.rpt --density-limit $(REGION_DENSITY_LIMIT) \
	  > $(FLOORPLAN_DEMO)/check.log 2>&1; status=$$?; \
	  grep -E '^(FAIL|pass  density|pass  regions)' $(FLOORPLAN_DEMO)/check.log; tail -1 $(FLOORPLAN_DEMO)/check.log; \
	  if [ $$status -eq 1 ] && grep -q '^FAIL  density band ' $(FLOORPLAN_DEMO)/check.log && \
	     [ "$$(grep -c '^FAIL' $(FLOORPLAN_DEMO)/check.log)" -eq 1 ]; then \
	    echo "check-floorplan-demo: the check fails on the band at 74%, as required"; \
	  else \
	    echo "check-floorplan-demo: the check did not fail on the band alone (exit $$status)"; exit 1; \
	  fi

early: $(BUILD)/place.odb
	signoff run signoff/$(TOP).toml --early $(BUILD)/place.def --out build/signoff-early

# hand-off views of the routed block
HANDOFF := $(BUILD)/handoff
VIEW_CORNERS := ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
VIEW_SDC := $(BUILD)/abstract/$(TOP)_views.sdc
HANDOFF_FILES := $(HANDOFF)/$(TOP).gds $(HANDOFF)/$(TOP).lef $(HANDOFF)/$(TOP).v \
  $(HANDOFF)/$(TOP)_func.sdc $(HANDOFF)/$(TOP)_shift.sdc \
  $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).lib $(HANDOFF)/$(TOP)_$(corner).spef) \
  $(HANDOFF)/recursion_equivalence.txt

# The timing views are written without the ports' driving cell, which the
# model would otherwise count into every arc of the block.
$(VIEW_SDC): $(SDC_FUNC)
	mkdir -p $(dir $@)
	grep -q '^set_driving_cell .*-lib_cell' $<
	grep -v '^set_driving_cell .*-lib_cell' $< > $@

# The parasitics are extracted by OpenROAD from the routed DEF, as sign-off
# extracts them.
$(HANDOFF)/$(TOP)_%.spef: $(BUILD)/route.odb flow/view_spef.tcl flow/cut_resistance.tcl $(SRAM_LEF)
	mkdir -p $(HANDOFF)
	@$(call logged,FLOW_BUILD=$(BUILD) VIEW_CORNER=$* VIEW_DEF=$(BUILD)/route.def VIEW_DIR=$(HANDOFF) \
	  openroad -exit -no_splash -threads $(THREADS) flow/view_spef.tcl,view_spef_$*)

$(HANDOFF)/$(TOP)_%.lib: $(HANDOFF)/$(TOP)_%.spef $(VIEW_SDC) flow/view_timing.tcl flow/reports.tcl
	@$(call logged,VIEW_CORNER=$* VIEW_MODE=func VIEW_SDC=$(VIEW_SDC) VIEW_DIR=$(HANDOFF) $(call layout_run,flow/view_timing.tcl),view_$*)

# the shift mode timed on the same parasitics, for its report alone
$(BUILD)/reports/view_shift_%.rpt: $(HANDOFF)/$(TOP)_%.spef $(SDC_SHIFT) flow/view_timing.tcl flow/reports.tcl
	@$(call logged,VIEW_CORNER=$* VIEW_MODE=shift VIEW_SDC=$(SDC_SHIFT) VIEW_DIR=$(HANDOFF) $(call layout_run,flow/view_timing.tcl),view_shift_$*)

# the last stage's own report: route, or eco in the ECO revision's folder
ROUTED_STAGE_REPORT = $(firstword $(wildcard $(BUILD)/reports/eco.corners.rpt) $(BUILD)/reports/route.corners.rpt)

VIEW_REPORTS := $(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/view_shift_$(corner).rpt)

$(BUILD)/reports/route.shift.corners.rpt: $(BUILD)/route.odb flow/route_shift.tcl flow/reports.tcl $(SDC_SHIFT)
	@$(call logged,$(call layout_run,flow/route_shift.tcl),route_shift)

# worst slack of the views' own timing, by mode and corner
view-slack: $(HANDOFF)/SHA256SUMS $(VIEW_REPORTS) $(BUILD)/reports/route.shift.corners.rpt
	@echo "routed stage, func"; cat $(ROUTED_STAGE_REPORT)
	@echo "routed stage, shift"; cat $(BUILD)/reports/route.shift.corners.rpt
	@echo "views"
	@cat $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),$(BUILD)/reports/view_$(mode)_$(corner).rpt)) | awk 'NR == 1 || $$1 != "mode"'

$(HANDOFF)/$(TOP).lef: $(BUILD)/route.odb flow/view_lef.tcl
	mkdir -p $(HANDOFF)
	@$(call logged,VIEW_DIR=$(HANDOFF) $(call layout_run,flow/view_lef.tcl),view_lef)

$(HANDOFF)/$(TOP).gds: $(BUILD)/final/$(TOP).gds
	mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/$(TOP).v: $(BUILD)/route.odb
	mkdir -p $(HANDOFF)
	cp $(BUILD)/route.v $@

# The hand-off constraints name the register that the sign-off tool's helper
# takes for the mean clock arrival, and so read without that tool.
VIEW_CORNER_NAMES := ss ss_100C_1v60 tt tt_025C_1v80 ff ff_n40C_1v95

$(HANDOFF)/$(TOP)_%.sdc: flow/constraints/$(TOP)_%.sdc flow/view_sdc.tcl $(foreach corner,$(VIEW_CORNERS),$(HANDOFF)/$(TOP)_$(corner).spef)
	@$(call logged,VIEW_DIR=$(HANDOFF) VIEW_CORNERS="$(VIEW_CORNER_NAMES)" VIEW_SDC_IN=$< VIEW_SDC_OUT=$@ $(call layout_run,flow/view_sdc.tcl),view_sdc_$*)
	@tail -1 $(BUILD)/logs/view_sdc_$*.log

# recursions against their copies at the RTL freeze, on the revision's RTL
# and on the routed netlist, whose reference takes the frozen copies
RECURSION_COMMIT := f76b0fa
RECURSION_MODULES := tdec_inner_acs tdec_outer_acs
RECURSION_FROZEN ?= tests/recursion/frozen
RECURSION_BUILD ?= build/recursion/$(notdir $(BUILD))
RECURSION_THREADS := 6
RECURSION_INPUTS := tests/recursion/rtl_proof.sh tests/recursion/registers.txt tools/recursion_result.py
RECURSION_FILES = $(foreach file,$(RTL_FILES),$(if $(filter $(notdir $(file)),$(RECURSION_MODULES:=.sv)),$(RECURSION_FROZEN)/$(notdir $(file)),$(file)))

# The check runs on the netlist as it lies and makes nothing of the layout.
# Every step runs, so that the result file records each failure.
recursion-run: override THREADS := $(RECURSION_THREADS)
recursion-run:
	@rm -rf $(RECURSION_BUILD)
	@mkdir -p $(RECURSION_BUILD)/equivalence/in
	@bash tests/recursion/rtl_proof.sh $(RECURSION_BUILD)/rtl $(RECURSION_FROZEN) $(RTL_FILES) > $(RECURSION_BUILD)/rtl_proofs.txt; \
	  echo $$? > $(RECURSION_BUILD)/rtl_proofs.status; cat $(RECURSION_BUILD)/rtl_proofs.txt
	@dir=$$(realpath $(RECURSION_BUILD))/equivalence; \
	  test -f $(BUILD)/route.v || echo "recursion: no netlist $(BUILD)/route.v"; \
	  test -d $(BUILD)/synth/stages || echo "recursion: no synthesis stages in $(BUILD)/synth"; \
	  cp $(LIB_SLOW) $$dir/in/cells.lib && cp $(SRAM_LIB) $$dir/in/sram.lib && \
	  cp -r $(BUILD)/synth/stages $$dir/in/stages && \
	  $(call equiv_reference,$$dir/in/ref.v,$(RECURSION_FILES)) > $(RECURSION_BUILD)/reference.log 2>&1 && \
	  $(call equiv_candidate,$(BUILD)/route.v,$$dir/in/net.v) && \
	  $(call equiv_job,$$dir) && \
	  $(call equiv_run,$$dir) > $(RECURSION_BUILD)/equivalence.log 2>&1; \
	  echo $$? > $(RECURSION_BUILD)/equivalence.status; tail -1 $(RECURSION_BUILD)/equivalence.log
	@$(call recursion_result,$$(realpath $(RECURSION_BUILD))/equivalence) \
	  --revision "$(TOP), $(if $(filter $(ECO_BUILD),$(BUILD)),ECO,base) revision" \
	  --commit $(RECURSION_COMMIT) --frozen $(RECURSION_FROZEN) --registers tests/recursion/registers.txt \
	  --rtl-proofs $(RECURSION_BUILD)/rtl_proofs.txt --rtl-status $$(cat $(RECURSION_BUILD)/rtl_proofs.status) \
	  --reference-files "$(RECURSION_FILES)" --netlist $(BUILD)/route.v --exit $$(cat $(RECURSION_BUILD)/equivalence.status) \
	  -o $(RECURSION_BUILD)/recursion_equivalence.txt; status=$$?; \
	  sed -n '/^Netlist proof/,$$p' $(RECURSION_BUILD)/recursion_equivalence.txt; exit $$status

$(HANDOFF)/recursion_equivalence.txt: $(BUILD)/route.odb $(RTL_FILES) $(addprefix $(RECURSION_FROZEN)/,$(RECURSION_MODULES:=.sv)) $(RECURSION_INPUTS)
	@$(MAKE) --no-print-directory recursion-run
	mkdir -p $(HANDOFF)
	cp $(RECURSION_BUILD)/recursion_equivalence.txt $@

recursion-equivalence: $(BUILD)/route.odb
	@$(MAKE) --no-print-directory recursion-run
	mkdir -p $(HANDOFF)
	cp $(RECURSION_BUILD)/recursion_equivalence.txt $(HANDOFF)/recursion_equivalence.txt

# A copy of the frozen recursions with one operand changed must fail the
# check with a difference in the RTL proof. The netlist proof must not pass
# on it, and its verdict is shown: the checker has ended undecided on it
# rather than with a difference (Tools, section Equivalence).
RECURSION_FAULT_BUILD := build/recursion/fault
RECURSION_FAULT_MODULE := tdec_inner_acs
RECURSION_FAULT_EDIT := s/assign ge13 = candidate\[1\]/assign ge13 = candidate[2]/

recursion-equivalence-fault: $(BUILD)/route.odb
	rm -rf $(RECURSION_FAULT_BUILD)
	mkdir -p $(RECURSION_FAULT_BUILD)/frozen
	cp $(addprefix $(RECURSION_FROZEN)/,$(RECURSION_MODULES:=.sv)) $(RECURSION_FAULT_BUILD)/frozen/
	sed '$(RECURSION_FAULT_EDIT)' $(RECURSION_FROZEN)/$(RECURSION_FAULT_MODULE).sv > $(RECURSION_FAULT_BUILD)/frozen/$(RECURSION_FAULT_MODULE).sv
	@diff $(RECURSION_FROZEN)/$(RECURSION_FAULT_MODULE).sv $(RECURSION_FAULT_BUILD)/frozen/$(RECURSION_FAULT_MODULE).sv; \
	  test "$$(diff $(RECURSION_FROZEN)/$(RECURSION_FAULT_MODULE).sv $(RECURSION_FAULT_BUILD)/frozen/$(RECURSION_FAULT_MODULE).sv | grep -c '^>')" -eq 1 || \
	  { echo "recursion fault: the edit changed no line or several"; exit 1; }
	@$(MAKE) --no-print-directory recursion-run RECURSION_FROZEN=$(RECURSION_FAULT_BUILD)/frozen RECURSION_BUILD=$(RECURSION_FAULT_BUILD)/run; \
	  status=$$?; result=$(RECURSION_FAULT_BUILD)/run/recursion_equivalence.txt; echo "recursion check on the fault: exit $$status"; \
	  failed=0; \
	  test $$status -ne 0 && test "$$(tail -1 $$result)" = "RECURSION FAIL" || { echo "FAULT MISSED: the check passed"; failed=1; }; \
	  grep -q '^$(RECURSION_FAULT_MODULE) .* DIFFERENT ' $$result || { echo "FAULT MISSED: no difference in the RTL proof"; failed=1; }; \
	  grep '^checker verdict: ' $$result; \
	  if grep -q '^checker verdict: EQUIVALENT' $$result; then echo "FAULT MISSED: the netlist proof passed"; failed=1; \
	  elif grep -q '^checker verdict: NOT-EQUIVALENT' $$result; then echo "netlist proof: a difference"; \
	  else echo "netlist proof: no difference shown, the checker did not decide"; fi; \
	  test $$failed -eq 0 && echo "FAULT FOUND: $(RECURSION_FAULT_MODULE) differs in the RTL proof, and the check fails"

$(HANDOFF)/SHA256SUMS: $(HANDOFF_FILES)
	cd $(HANDOFF) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS

views: $(HANDOFF)/SHA256SUMS view-slack

# The hand-off set is opened as it lies, without making any of it, so that
# a missing or stale file shows as a miss.
handoff_check = $(PYTHON) flow/handoff_check.py $(1) $(notdir $(HANDOFF_FILES)) --top $(TOP) \
  --corners "$(VIEW_CORNERS)" --lyt $(PLATFORM)/sky130hd.lyt --tech-lef $(TECH_LEF) --layers $(KIT_LAYERS)

.PHONY: handoff-check handoff-check-demo
handoff-check:
	@$(call handoff_check,$(HANDOFF))

# a copy of the set with one LEF pin moved 5 um north and one net dropped
# from a SPEF must fail with exit 1, and with a Liberty line garbled as well
# with exit 2. A copy whose GDS holds the placement blockages again, on the
# layer where the DEF reader drew them, must fail with exit 1.
HANDOFF_DEMO := build/handoff-demo
DEMO_PIN := in_valid
DEMO_SPEF := $(TOP)_tt_025C_1v80.spef
DEMO_LIB := $(TOP)_ff_n40C_1v95.lib
DEMO_BLOCKAGE_LAYER := 14/0

handoff-check-demo:
	@for file in $(notdir $(HANDOFF_FILES)); do \
	  test -s $(HANDOFF)/$$file || { echo "$(HANDOFF)/$$file is missing: run make views first"; exit 1; }; done
	rm -rf $(HANDOFF_DEMO)
	mkdir -p $(HANDOFF_DEMO)
	for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_DEMO)/$$file; done
	rm $(HANDOFF_DEMO)/$(TOP).lef $(HANDOFF_DEMO)/$(DEMO_SPEF)
	awk '$$0 == "  PIN $(DEMO_PIN)" {pin = 1} pin && $$1 == "RECT" {$$3 += 5; $$5 += 5; pin = 0} {print}' \
	  $(HANDOFF)/$(TOP).lef > $(HANDOFF_DEMO)/$(TOP).lef
	awk '/^\*D_NET/ && !done {skip = 1} !skip {print} skip && /^\*END/ {skip = 0; done = 1}' \
	  $(HANDOFF)/$(DEMO_SPEF) > $(HANDOFF_DEMO)/$(DEMO_SPEF)
	cd $(HANDOFF_DEMO) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@$(call handoff_check,$(HANDOFF_DEMO)) > $(HANDOFF_DEMO)/moved.log; status=$$?; \
	  grep -E '^  (MISS|ERROR)|^HANDOFF' $(HANDOFF_DEMO)/moved.log; echo "exit $$status"; \
	  test $$status -eq 1 && grep -q '^  MISS   pin $(DEMO_PIN) ' $(HANDOFF_DEMO)/moved.log && \
	  grep -q '^  MISS   SPEF tt_025C_1v80 nets ' $(HANDOFF_DEMO)/moved.log
	rm $(HANDOFF_DEMO)/$(DEMO_LIB)
	sed '20s/.*/  this line is no Liberty/' $(HANDOFF)/$(DEMO_LIB) > $(HANDOFF_DEMO)/$(DEMO_LIB)
	cd $(HANDOFF_DEMO) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@$(call handoff_check,$(HANDOFF_DEMO)) > $(HANDOFF_DEMO)/garbled.log; status=$$?; \
	  grep -E '^  ERROR|^HANDOFF' $(HANDOFF_DEMO)/garbled.log; echo "exit $$status"; \
	  test $$status -eq 2 && grep -q '^  ERROR  Liberty ff_n40C_1v95 ' $(HANDOFF_DEMO)/garbled.log
	rm -rf $(HANDOFF_DEMO)
	mkdir -p $(HANDOFF_DEMO)
	for file in $(notdir $(HANDOFF_FILES)); do ln -s $(abspath $(HANDOFF))/$$file $(HANDOFF_DEMO)/$$file; done
	rm $(HANDOFF_DEMO)/$(TOP).gds
	$(PYTHON) flow/gds_blockages.py $(HANDOFF)/$(TOP).gds $(BUILD)/final/$(TOP).def $(DEMO_BLOCKAGE_LAYER) $(HANDOFF_DEMO)/$(TOP).gds
	cd $(HANDOFF_DEMO) && sha256sum $(notdir $(HANDOFF_FILES)) > SHA256SUMS
	@$(call handoff_check,$(HANDOFF_DEMO)) > $(HANDOFF_DEMO)/blockages.log; status=$$?; \
	  grep -E '^  (MISS|ERROR)|^HANDOFF' $(HANDOFF_DEMO)/blockages.log; echo "exit $$status"; \
	  test $$status -eq 1 && grep -q '^  MISS   layers .* $(DEMO_BLOCKAGE_LAYER) ' $(HANDOFF_DEMO)/blockages.log

# clock arrivals at every corner, on the extracted parasitics of the views
CLOCK_CORNERS := $(VIEW_CORNERS)
CLOCK_REGISTER_SKEW := 0.3
CLOCK_SRAM_OFFSET := 0.2
CLOCK_SRAM_PINS := 14

$(BUILD)/reports/clock_%.rpt: $(HANDOFF)/$(TOP)_%.spef flow/clock_report.tcl $(SDC_FUNC)
	@$(call logged,CLOCK_CORNER=$* CLOCK_SPEF=$< $(call layout_run,flow/clock_report.tcl),clock_$*)

clock-report: $(foreach corner,$(CLOCK_CORNERS),$(BUILD)/reports/clock_$(corner).rpt)
	@tclsh flow/clock_summary.tcl $(BUILD)/reports "$(CLOCK_CORNERS)" $(CLOCK_REGISTER_SKEW) $(CLOCK_SRAM_OFFSET) $(CLOCK_SRAM_PINS)

# The pad check must pass the routed base and fail a copy in memory with
# one pad moved a site west, onto another pin.
.PHONY: pad-check-demo
pad-check-demo: $(BUILD)/route.odb
	@$(call layout_run,tests/eco/pad_move.tcl) > $(BUILD)/logs/pad_move.log 2>&1; status=$$?; \
	  grep -E '^(pad check|  spare|moved|PAD MOVE)' $(BUILD)/logs/pad_move.log; exit $$status

# project checks on the routed block
scan-check: $(BUILD)/route.odb
	$(MAKE) --no-print-directory -f tools/verify.mk scan-check VERIFY_BUILD=$(BUILD)/verify \
	  SCAN_NETLIST=$(BUILD)/route.v SCAN_CHAINS=$(BUILD)/reports/scan_chains.rpt

xcheck: $(BUILD)/route.odb
	$(MAKE) --no-print-directory -f tools/verify.mk xcheck VERIFY_BUILD=$(BUILD)/verify \
	  XCHECK_NETLIST=$(BUILD)/route.v

# the same check in CI, on the RTL and the scan-stitched netlist of CI's flow
ci-xcheck: $(BUILD)/scan_stitch.odb
	$(MAKE) --no-print-directory -f tools/verify.mk xcheck VERIFY_BUILD=$(BUILD)/verify_ci \
	  XCHECK_NETLIST=$(BUILD)/scan_stitch.v

# The four-state check must fail on a copy of the RTL in which the equalizer's
# first sequence after reset no longer writes the initial coefficients, so
# that its gated coefficient storage stays unknown (design review P3).
XCHECK_DEMO := $(BUILD)/xcheck_demo
XCHECK_BAD := tests/xcheck/startup_write_removed.patch

xcheck-demo:
	@rm -rf $(XCHECK_DEMO) && mkdir -p $(XCHECK_DEMO)
	@cp -r rtl $(XCHECK_DEMO)/rtl
	@patch -p1 -s -d $(XCHECK_DEMO) --no-backup-if-mismatch < $(XCHECK_BAD)
	@$(MAKE) --no-print-directory -f tools/verify.mk xcheck VERIFY_BUILD=$(XCHECK_DEMO)/verify XCHECK_VIEWS=rtl \
	  VERIFY_RTL="$(addprefix $(XCHECK_DEMO)/,$(RTL_FILES))" > $(XCHECK_DEMO)/demo.log 2>&1; status=$$?; \
	  cat $(XCHECK_DEMO)/demo.log; \
	  if [ $$status -ne 0 ] && grep -q '^rtl: XCHECK FAIL' $(XCHECK_DEMO)/demo.log && \
	     grep -q 'unknown out_data' $(XCHECK_DEMO)/verify/xcheck/rtl.log; then \
	    echo "xcheck-demo: the check fails on the bad RTL, as required"; \
	  else \
	    echo "xcheck-demo: the check did not fail on the bad RTL with an unknown output (exit $$status)"; exit 1; \
	  fi

# Each step runs even after one has failed, and the target fails at the end
# if any did.
run_steps = failed=""; passes=0; fails=0; \
  for step in $(1); do \
    echo "== $$step"; \
    $(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
  done; \
  echo "== summary"; \
  for step in $(1); do \
    case " $$failed " in *" $$step "*) echo "FAIL  $$step"; fails=$$((fails + 1));; *) echo "pass  $$step"; passes=$$((passes + 1));; esac; \
  done; \
  echo "$$passes passed, $$fails failed"; \
  test -z "$$failed"

SIGNOFF_OUT := build/signoff/$(TOP)

# Only the verdict SIGNOFF PASS signs the block off.
signoff-run: views
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) --out $(SIGNOFF_OUT) 2>&1 | tee $(BUILD)/logs/signoff.log
	@tail -1 $(BUILD)/logs/signoff.log | grep -q '^SIGNOFF PASS'

signoff: all views
	@$(call run_steps,signoff-run scan-check xcheck xcheck-demo check-floorplan check-floorplan-demo clock-report order-check handoff-check pad-check-demo \
	  eco-signoff-run eco-equivalence eco-scan-check eco-xcheck eco-clock-report eco-handoff-check eco-mask-layers \
	  eco-contacts-demo)

# Sign-off's power check alone, on the routed layout, and its breakdown by
# unit and register group. POWER_BEFORE names an earlier run's output folder
# and routed DEF for a comparison.
POWER_OUT := build/signoff-power
POWER_BEFORE :=
POWER_BEFORE_DEF :=

power-check: $(BUILD)/final/$(TOP).def $(BUILD)/final/$(TOP).gds
	signoff run signoff/$(TOP).toml -D build=$(BUILD) -j $(THREADS) --only power --out $(POWER_OUT) 2>&1 | tee $(BUILD)/logs/power_check.log
	@grep -q '^PASS  power\|^FAIL  power' $(BUILD)/logs/power_check.log
	python3 flow/power_breakdown.py --power $(POWER_OUT)/power/instances.tsv --def $(BUILD)/final/$(TOP).def \
	  $(if $(POWER_BEFORE),--before-power $(POWER_BEFORE)/power/instances.tsv --before-def $(POWER_BEFORE_DEF)) \
	  > $(BUILD)/reports/power_breakdown.rpt
	@head -14 $(BUILD)/reports/power_breakdown.rpt

# CI, without the layout past placement
ci-signoff:
	signoff run signoff/$(TOP).toml --only lock,design,bench,coverage,mutants --out build/signoff-ci

# unit testbenches of the ingress, scheduler, byte packer and equalizer
unit:
	BUILD=$(BUILD)/unit bash tests/unit/top/run.sh
	$(MAKE) --no-print-directory -C tests/unit/dfe run FB_TAPS=48 BUILD=$(abspath $(BUILD))/unit/dfe

ci:
	@$(call run_steps,ci-signoff ci-flow ci-xcheck xcheck-demo equivalence early check-floorplan check-floorplan-demo unit order-check)

# small copies of the pictures for the run records
RUN_PICTURE_WIDTH := 900

runs/layout.png: $(BUILD)/route.png
	convert $< -resize $(RUN_PICTURE_WIDTH)x -colors 256 PNG8:$@

runs/placement.png: $(BUILD)/place.png
	convert $< -resize $(RUN_PICTURE_WIDTH)x -colors 256 PNG8:$@

run-pictures: runs/layout.png runs/placement.png

# symbol buffer order on every case, with the checker bound into the RTL
.PHONY: order-check
order-check:
	$(MAKE) --no-print-directory -f tools/verify.mk order-check VERIFY_BUILD=$(BUILD)/verify

# ECO revision
# The revision is made on the base revision's routed database, in a build
# folder of its own. Its views, GDS and clock report come from the rules
# above, run again with BUILD set to that folder.
.PHONY: eco eco-synth eco-scale eco-route eco-views eco-clock-report eco-equivalence eco-signoff-run eco-scan-check eco-xcheck eco-handoff-check
.PHONY: eco-recursion-equivalence eco-equivalence-fault eco-mask-layers eco-mask-layers-demo eco-contacts-demo

# the rules below belong to the base build's make, not to the runs that it
# starts in the ECO folder
ifneq ($(BUILD),$(ECO_BUILD))

ECO_BASE := $(BUILD)
ECO_THREADS := 6
ECO_RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design_eco.json"))["files"]))')
ECO_SCALE_NETLIST := $(ECO_BASE)/spares/$(ECO_SCALE_TOP).v
ECO_SCALE_CELLS := $(ECO_BUILD)/scale/$(ECO_SCALE_TOP).tcl

# the routed stage of the ECO folder is never made by the rules above, which
# would start from its own floorplan
eco_make = $(MAKE) --no-print-directory BUILD=$(ECO_BUILD) THREADS=$(ECO_THREADS) \
  RTL_FILES="$(ECO_RTL_FILES)" -o $(ECO_BUILD)/stamps/route

eco-synth: eco-rtl
	@$(eco_make) synth

$(ECO_SCALE_CELLS): $(ECO_SCALE_NETLIST) flow/eco_cells.py
	mkdir -p $(dir $@)
	python3 flow/eco_cells.py $< $@

eco-scale: $(ECO_SCALE_CELLS)

# The base database is an input by its hash, not a prerequisite, so that no
# ECO target can set off a stage of the base build.
$(ECO_BUILD)/stamps/eco: $(ECO_SCALE_CELLS) FORCE
	@test -f $(ECO_BASE)/route.odb || { echo "$(ECO_BASE)/route.odb is missing: run make first"; exit 1; }
	@$(call stamp,$(ECO_BASE)/route.odb $(ECO_SCALE_CELLS) flow/eco.tcl flow/eco_contacts.tcl flow/spare_pads.tcl flow/eco_route.tcl flow/eco_splice.py flow/eco_contacts.py flow/eco_finish.tcl $(LAYOUT_COMMON),$(call layout_run,flow/eco.tcl))

# Spares take the scaler's cells on the base layout; then only the changed
# nets are routed, in a session where every other net is held, and their
# routes are put into the edited layout.
$(ECO_BUILD)/route.odb: BUILD := $(ECO_BUILD)
$(ECO_BUILD)/route.odb: THREADS := $(ECO_THREADS)
$(ECO_BUILD)/route.odb: $(ECO_BUILD)/stamps/eco
	@$(eco_make) $(ECO_BUILD)/views/sram.lib $(ECO_BUILD)/views/sram.lef
	@$(call logged,ECO_START=$(ECO_BASE)/route.odb ECO_CELLS=$(ECO_SCALE_CELLS) $(call layout_run,flow/eco.tcl),eco_edit)
	@$(call logged,$(call layout_run,flow/eco_route.tcl),eco_route)
	@$(call logged,python3 flow/eco_splice.py $(ECO_BUILD)/eco_edit.def $(ECO_BUILD)/eco_route.def $(ECO_BUILD)/eco.nets \
	  $(ECO_BASE)/route.def $(ECO_BUILD)/eco_spliced.def --held $(ECO_BUILD)/eco.contacts \
	  --report $(ECO_BUILD)/reports/eco.changes.rpt,eco_splice)
	@$(call logged,$(call layout_run,flow/eco_finish.tcl),eco)
	@cat $(ECO_BUILD)/reports/eco.changes.rpt
	@python3 flow/eco_contacts.py $(ECO_BASE)/route.def $(ECO_BUILD)/route.def --report $(ECO_BUILD)/reports/eco.contacts.rpt

eco-route: $(ECO_BUILD)/route.odb

eco-views: $(ECO_BUILD)/route.odb
	@$(eco_make) views

eco-clock-report: eco-views
	@$(eco_make) clock-report

eco-handoff-check:
	@$(eco_make) handoff-check

eco: eco-synth eco-route eco-views eco-mask-layers

all: eco

# four-state reset check of the revision's RTL and routed netlist
eco-xcheck: $(ECO_BUILD)/route.odb
	$(MAKE) --no-print-directory -f tools/verify.mk xcheck VERIFY_BUILD=$(ECO_BUILD)/verify \
	  XCHECK_NETLIST=$(ECO_BUILD)/route.v VERIFY_RTL="$(ECO_RTL_FILES)"

# scan shift through every chain of the ECO netlist, whose chains are the base's
eco-scan-check: $(ECO_BUILD)/route.odb
	$(MAKE) --no-print-directory -f tools/verify.mk scan-check VERIFY_BUILD=$(ECO_BUILD)/verify \
	  SCAN_NETLIST=$(ECO_BUILD)/route.v SCAN_CHAINS=$(ECO_BASE)/reports/scan_chains.rpt

# equivalence of the routed ECO netlist with the revision's RTL
ECO_EQUIV_DIR = $(realpath $(ECO_BUILD))/equivalence

eco-equivalence: BUILD := $(ECO_BUILD)
eco-equivalence: THREADS := $(ECO_THREADS)
eco-equivalence: RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence: $(ECO_BUILD)/route.odb
	test -d $(ECO_BUILD)/synth/stages || { echo "run make eco-synth first"; exit 1; }
	rm -rf $(ECO_BUILD)/equivalence
	mkdir -p $(ECO_BUILD)/equivalence/in
	cp $(LIB_SLOW) $(ECO_EQUIV_DIR)/in/cells.lib
	cp $(ECO_BUILD)/views/sram.lib $(ECO_EQUIV_DIR)/in/sram.lib
	cp -r $(ECO_BUILD)/synth/stages $(ECO_EQUIV_DIR)/in/stages
	@$(call logged,$(call equiv_reference,$(ECO_EQUIV_DIR)/in/ref.v),equivalence_reference)
	$(call equiv_candidate,$(ECO_BUILD)/route.v,$(ECO_EQUIV_DIR)/in/net.v)
	$(call equiv_job,$(ECO_EQUIV_DIR))
	@$(call logged,$(call equiv_run,$(ECO_EQUIV_DIR)),equivalence)
	@tail -1 $(ECO_BUILD)/logs/equivalence.log

# the recursions against their frozen copies on the revision's RTL and netlist
eco-recursion-equivalence: $(ECO_BUILD)/route.odb
	@$(eco_make) recursion-equivalence

# A copy of the routed ECO netlist with one scaler output bit inverted must
# give a difference. The job of eco-equivalence ended undecided on such a
# copy, so the scaler's cells are also cut out of the netlist and checked
# against the scaler's RTL alone, first in the delivered netlist, where they
# must pass, and then in the faulty copy, where they must differ.
ECO_FAULT_BUILD := build/eco_fault
ECO_FAULT_SCALER := u_inner_siso.u_scale2
ECO_FAULT_NET := $(ECO_FAULT_SCALER).scaled[0]
ECO_FAULT_WHOLE ?= 1
ECO_SITES := u_inner_siso.u_scale2:u_inner_siso.u_llr.ext2 u_inner_siso.u_scale1:u_inner_siso.u_llr.ext1

eco_site = python3 tests/eco/site_netlist.py $(1) $(2) --liberty $(LIB_SLOW) --scaler $(3) --register $(4) \
  --module $(ECO_SCALE_TOP) --input extrinsic --output scaled

# site check: netlist, scaler, register, folder, expected verdict, label
eco_site_check = mkdir -p $(4)/in && dir=$$(realpath $(4)) && cp $(LIB_SLOW) $$dir/in/cells.lib && \
  $(call eco_site,$(1),$$dir/in/net.v,$(2),$(3)) && \
  $(call equiv_module_reference,$(ECO_SCALE_TOP),$$dir/in/ref.v,$(ECO_RTL_DIR)/$(ECO_SCALE_TOP).sv) > $(4)/reference.log 2>&1 && \
  $(call equiv_module_job,$$dir,$(ECO_SCALE_TOP)) && \
  { $(call equiv_run,$$dir) > $(4)/equivalence.log 2>&1; $(call equiv_difference,$$dir,$$?,$(5),"$(6)"); }

eco-equivalence-fault: BUILD := $(ECO_BUILD)
eco-equivalence-fault: THREADS := $(ECO_THREADS)
eco-equivalence-fault: RTL_FILES := $(ECO_RTL_FILES)
eco-equivalence-fault: $(ECO_BUILD)/route.odb
	test -d $(ECO_BUILD)/synth/stages || { echo "run make eco-synth first"; exit 1; }
	rm -rf $(ECO_FAULT_BUILD)
	mkdir -p $(ECO_FAULT_BUILD)/equivalence/in
	python3 tests/eco/invert_net.py $(ECO_BUILD)/route.v '$(ECO_FAULT_NET)' $(ECO_FAULT_BUILD)/route.v --liberty $(LIB_SLOW)
	@failed=0; \
	for site in $(ECO_SITES); do \
	  scaler=$${site%%:*}; register=$${site#*:}; \
	  $(call eco_site_check,$(ECO_BUILD)/route.v,$$scaler,$$register,$(ECO_FAULT_BUILD)/site/$$scaler,equivalent,$$scaler) || failed=1; \
	done; \
	site=$$(echo " $(ECO_SITES) " | grep -o ' $(ECO_FAULT_SCALER):[^ ]*' | cut -d: -f2); \
	$(call eco_site_check,$(ECO_FAULT_BUILD)/route.v,$(ECO_FAULT_SCALER),$$site,$(ECO_FAULT_BUILD)/site/fault,different,$(ECO_FAULT_SCALER) in the faulty copy) || \
	  { echo "FAULT MISSED: no difference at $(ECO_FAULT_SCALER)"; failed=1; }; \
	if [ "$(ECO_FAULT_WHOLE)" = 1 ]; then \
	  dir=$$(realpath $(ECO_FAULT_BUILD))/equivalence; \
	  cp $(LIB_SLOW) $$dir/in/cells.lib && cp $(ECO_BUILD)/views/sram.lib $$dir/in/sram.lib && \
	  cp -r $(ECO_BUILD)/synth/stages $$dir/in/stages && \
	  $(call equiv_reference,$$dir/in/ref.v) > $(ECO_FAULT_BUILD)/reference.log 2>&1 && \
	  $(call equiv_candidate,$(ECO_FAULT_BUILD)/route.v,$$dir/in/net.v) && \
	  $(call equiv_job,$$dir) && \
	  { $(call equiv_run,$$dir) > $(ECO_FAULT_BUILD)/equivalence.log 2>&1; $(call equiv_difference,$$dir,$$?,not-equivalent,whole); } || \
	  { echo "FAULT MISSED: the whole netlist passed or did not run"; failed=1; }; \
	else \
	  echo "whole: not run (ECO_FAULT_WHOLE=$(ECO_FAULT_WHOLE))"; \
	fi; \
	test $$failed -eq 0 && echo "FAULT FOUND: $(ECO_FAULT_NET)"

# GDS layers that differ between the two revisions' hand-off GDS, the
# masks of the respin. The list fails when a layer below met1 differs, mcon included.
MASK_LAYERS := $(ECO_BUILD)/handoff/mask_layers.txt
mask_layers = $(PYTHON) flow/mask_layers.py $(1) $(2) --top $(TOP) --layers $(KIT_LAYERS) --threads $(THREADS) -o $(3)

$(MASK_LAYERS): $(HANDOFF)/$(TOP).gds $(ECO_BUILD)/handoff/$(TOP).gds flow/mask_layers.py
	@$(call mask_layers,$(HANDOFF)/$(TOP).gds,$(ECO_BUILD)/handoff/$(TOP).gds,$@.new) > /dev/null; status=$$?; \
	  cat $@.new; test $$status -eq 0 && mv $@.new $@

eco-mask-layers: $(MASK_LAYERS)

# The ECO revision's GDS against two copies of it must fail the list: one
# with a cell moved by a site (poly differs) and one with an mcon contact
# moved by a met1 pitch (mcon differs).
MASK_DEMO := build/mask-demo
mask_demo = $(call mask_layers,$(ECO_BUILD)/handoff/$(TOP).gds,$(MASK_DEMO)/$(1).gds,$(MASK_DEMO)/$(1).txt) > /dev/null; \
  status=$$?; grep -E '^(FAIL|ERROR|verdict)' $(MASK_DEMO)/$(1).txt; echo "exit $$status"; \
  test $$status -eq 1 && grep -q '^FAIL  $(2) differs$$' $(MASK_DEMO)/$(1).txt

eco-mask-layers-demo:
	@test -s $(ECO_BUILD)/handoff/$(TOP).gds || { echo "$(ECO_BUILD)/handoff/$(TOP).gds is missing: run make eco first"; exit 1; }
	rm -rf $(MASK_DEMO)
	mkdir -p $(MASK_DEMO)

	$(PYTHON) tests/eco/move_cell.py $(ECO_BUILD)/handoff/$(TOP).gds $(MASK_DEMO)/moved_cell.gds --top $(TOP)
	@$(call mask_demo,moved_cell,poly.drawing 66/20) && echo "MOVE FOUND: the list fails on a moved cell"
	rm -f $(MASK_DEMO)/moved_cell.gds

	$(PYTHON) tests/eco/move_contact.py $(ECO_BUILD)/handoff/$(TOP).gds $(MASK_DEMO)/moved_contact.gds --top $(TOP)
	@$(call mask_demo,moved_contact,mcon.drawing 67/44) && echo "MOVE FOUND: the list fails on a moved contact"
	rm -f $(MASK_DEMO)/moved_contact.gds

# The ECO stage's contact comparison must fail on a copy of the ECO
# layout with one contact moved by a met1 pitch and on one with a contact
# left out, and its pin check must pass a met1 pin and a contacted li1 pin
# and fail an li1 pin whose tie route is taken away.
CONTACTS_DEMO := build/contacts-demo
contact_line := /^ *NEW li1 \( [0-9]+ [0-9]+ \) L1M1_PR$$/

eco-contacts-demo:
	@test -s $(ECO_BUILD)/route.def || { echo "$(ECO_BUILD)/route.def is missing: run make eco first"; exit 1; }
	rm -rf $(CONTACTS_DEMO)
	mkdir -p $(CONTACTS_DEMO)
	awk 'done == 0 && $(contact_line) { $$4 = $$4 + 340; done = 1 } { print }' $(ECO_BUILD)/route.def > $(CONTACTS_DEMO)/moved.def
	awk 'done == 0 && $(contact_line) { done = 1; next } { print }' $(ECO_BUILD)/route.def > $(CONTACTS_DEMO)/dropped.def
	@for copy in moved dropped; do \
	  python3 flow/eco_contacts.py $(ECO_BASE)/route.def $(CONTACTS_DEMO)/$$copy.def > $(CONTACTS_DEMO)/$$copy.txt; \
	  status=$$?; echo "$$copy: exit $$status"; grep -E '^(contacts|gone|new|  |CONTACTS)' $(CONTACTS_DEMO)/$$copy.txt; \
	  test $$status -eq 1 && grep -q '^CONTACTS DIFFER$$' $(CONTACTS_DEMO)/$$copy.txt || exit 1; done
	@echo "CONTACT CHANGE FOUND: the comparison fails on a moved and on a missing contact"
	rm -f $(CONTACTS_DEMO)/moved.def $(CONTACTS_DEMO)/dropped.def
	@$(call layout_run,tests/eco/contact_pins.tcl) > $(CONTACTS_DEMO)/pins.log 2>&1; status=$$?; \
	  grep -E '^(met1 pin|li1 pin|PIN CHECK)' $(CONTACTS_DEMO)/pins.log; exit $$status

ECO_SIGNOFF_OUT := build/signoff/$(TOP)_eco

eco-signoff-run: eco-views
	mkdir -p $(ECO_BUILD)/logs
	signoff run signoff/$(TOP)_eco.toml -D build=$(ECO_BUILD) -D base=$(ECO_BASE) -j $(ECO_THREADS) --out $(ECO_SIGNOFF_OUT) 2>&1 | tee $(ECO_BUILD)/logs/signoff.log
	@tail -1 $(ECO_BUILD)/logs/signoff.log | grep -q '^SIGNOFF PASS'

endif
