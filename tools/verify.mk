VERIFY_BUILD := build/verify
VERIFY_SIM := poppy
VERIFY_KIT := $(PDK_ROOT)/sky130A/libs.ref
VERIFY_RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# kit cell models without timing, and the SRAM model
VERIFY_MODELS := -DFUNCTIONAL -DUNIT_DELAY= \
  $(VERIFY_KIT)/sky130_fd_sc_hd/verilog/primitives.v \
  $(VERIFY_KIT)/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
  $(VERIFY_KIT)/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_8x1024_8.v

# four-state simulation: file list, top, log, plusargs
verify_sim = $(VERIFY_SIM) sim -f $(1) --top $(2) --seed 1 -nospecify --timescale 1ns/1ps --threads 1 $(4) > $(3) 2>&1

# reset check: every register starts unknown
XCHECK_NETLIST ?= build/flow/synth/tdec.v
XCHECK_CYCLES ?= 600
XCHECK_DIR := $(VERIFY_BUILD)/xcheck

.PHONY: xcheck xcheck-packet scan-check

# The packet run goes on through the first data and status packet of a block.
xcheck-packet: XCHECK_CYCLES := 25000
xcheck-packet: XCHECK_DIR := $(VERIFY_BUILD)/xcheck_packet

xcheck xcheck-packet:
	@mkdir -p $(XCHECK_DIR)
	@test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; }
	@printf '%s\n' $(VERIFY_MODELS) $(VERIFY_RTL) tests/xcheck/tdec_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' $(VERIFY_MODELS) $(XCHECK_NETLIST) tests/xcheck/tdec_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@failed=0; for view in rtl netlist; do \
	  $(call verify_sim,$(XCHECK_DIR)/$$view.f,tdec_xcheck_tb,$(XCHECK_DIR)/$$view.log,+cycles=$(XCHECK_CYCLES)); status=$$?; \
	  echo "$$view: $$(grep -h '^xcheck:' $(XCHECK_DIR)/$$view.log)"; \
	  grep -h '^ERROR' $(XCHECK_DIR)/$$view.log | head -5; \
	  if [ $$status -ne 0 ] || ! grep -q '^XCHECK PASS' $(XCHECK_DIR)/$$view.log; then \
	    echo "$$view: XCHECK FAIL (exit $$status, log $(XCHECK_DIR)/$$view.log)"; failed=1; \
	  else \
	    echo "$$view: XCHECK PASS"; \
	  fi; \
	done; exit $$failed

# scan shift through every chain of the stitched netlist
SCAN_NETLIST ?= build/flow/route.v
SCAN_CHAINS ?= build/flow/reports/scan_chains.rpt
SCAN_DIR := $(VERIFY_BUILD)/scan

scan-check:
	@mkdir -p $(SCAN_DIR)
	@test -f $(SCAN_NETLIST) || { echo "scan-check: no netlist $(SCAN_NETLIST)"; exit 1; }
	@test -f $(SCAN_CHAINS) || { echo "scan-check: no chain report $(SCAN_CHAINS)"; exit 1; }
	@printf '%s\n' $(VERIFY_MODELS) $(SCAN_NETLIST) tests/scan/tdec_scan_tb.sv > $(SCAN_DIR)/scan.f
	@$(call verify_sim,$(SCAN_DIR)/scan.f,tdec_scan_tb,$(SCAN_DIR)/scan.log,+chains=$(SCAN_CHAINS)); status=$$?; \
	grep -h '^scan:\|^chain\|^ERROR\|^SCAN' $(SCAN_DIR)/scan.log | head -40; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN PASS' $(SCAN_DIR)/scan.log; then \
	  echo "scan-check: failed (exit $$status, log $(SCAN_DIR)/scan.log)"; exit 1; \
	fi
