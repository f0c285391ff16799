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

# reset check: every register starts unknown, and the run goes on through
# the first block's data and status packet
XCHECK_NETLIST ?= build/flow/synth/tdec.v
XCHECK_CYCLES ?= 27000
XCHECK_VIEWS ?= rtl netlist
XCHECK_DIR ?= $(VERIFY_BUILD)/xcheck

.PHONY: xcheck scan-check

xcheck:
	@test -n "$(strip $(XCHECK_VIEWS))" || { echo "xcheck: no view to run"; exit 1; }
	@mkdir -p $(XCHECK_DIR)
	@case " $(XCHECK_VIEWS) " in *" netlist "*) test -f $(XCHECK_NETLIST) || { echo "xcheck: no netlist $(XCHECK_NETLIST)"; exit 1; };; esac
	@printf '%s\n' $(VERIFY_MODELS) $(VERIFY_RTL) tests/xcheck/tdec_xcheck_tb.sv > $(XCHECK_DIR)/rtl.f
	@printf '%s\n' $(VERIFY_MODELS) $(XCHECK_NETLIST) tests/xcheck/tdec_xcheck_tb.sv > $(XCHECK_DIR)/netlist.f
	@failed=0; for view in $(XCHECK_VIEWS); do \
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

# symbol buffer order: the bench's stimulus with a checker bound into the design
ORDER_RTL ?= $(VERIFY_RTL)
ORDER_DIR := $(VERIFY_BUILD)/order
ORDER_PERIOD_NS := 11.61
ORDER_BENCH_RUNS := $(shell python3 -c 'import json; print(" ".join(w[6:] for p in json.load(open("design.json"))["bench"]["plusargs"] for w in p.split() if w.startswith("+test=")))')
ORDER_CASES ?= $(sort $(notdir $(wildcard tests/cases/*)) $(ORDER_BENCH_RUNS))
ORDER_FILES := tb/tdec_tb.sv tests/order/tdec_order_check.sv tests/order/tdec_order_top.sv

.PHONY: order-check

# A run passes on exit 0 with ORDER PASS, a summary of its reads and ten
# margins. The bench's own verdict is shown but not judged here.
order-check:
	@mkdir -p $(ORDER_DIR)
	@printf '%s\n' $(VERIFY_MODELS) $(ORDER_RTL) $(ORDER_FILES) > $(ORDER_DIR)/order.f
	@failed=0; passed=0; fails=0; rm -f $(ORDER_DIR)/margins.txt; \
	for run in $(ORDER_CASES); do \
	  log=$(ORDER_DIR)/$$run.log; rm -f $$log; \
	  if [ ! -f tests/cases/$$run/stim.hex ] || [ ! -f tests/cases/$$run/expect.hex ]; then \
	    echo "$$run: ORDER FAIL (no tests/cases/$$run/stim.hex or expect.hex)"; failed=1; fails=$$((fails + 1)); continue; \
	  fi; \
	  $(call verify_sim,$(ORDER_DIR)/order.f,tdec_order_top,$$log,+test=$$run +period_ns=$(ORDER_PERIOD_NS)); status=$$?; \
	  summary=$$(grep -h "^order: test $$run: [0-9]* reads, [0-9]* writes, [0-9]* blocks written, [0-9]* faults$$" $$log); \
	  margins=$$(grep -c '^order: position 10[12][0-9] smallest margin -\?[0-9]* cycles' $$log); \
	  grep -h '^ERROR\|^order: position .* never' $$log | head -5; \
	  if [ $$status -ne 0 ] || [ -z "$$summary" ] || [ "$$margins" -ne 10 ] || ! grep -q '^ORDER PASS$$' $$log; then \
	    echo "$$run: ORDER FAIL (exit $$status, $${summary:-no summary}, $$margins margins, log $$log)"; failed=1; fails=$$((fails + 1)); \
	  else \
	    echo "$$run: ORDER PASS, $${summary#order: test $$run: }, bench: $$(grep -h '^BENCH ' $$log | tail -1)"; passed=$$((passed + 1)); \
	    grep -h '^order: position' $$log >> $(ORDER_DIR)/margins.txt; \
	  fi; \
	done; \
	if [ -f $(ORDER_DIR)/margins.txt ]; then \
	  awk '{ p = $$3; m = $$6; if (!(p in low) || m < low[p]) low[p] = m } \
	    END { for (p = 1014; p <= 1023; p++) if (p in low) printf "smallest margin, position %d: %d cycles\n", p, low[p] }' $(ORDER_DIR)/margins.txt; \
	fi; \
	if [ $$((passed + fails)) -eq 0 ]; then echo "order-check: no case found"; failed=1; fi; \
	echo "order-check: $$passed passed, $$fails failed"; exit $$failed
