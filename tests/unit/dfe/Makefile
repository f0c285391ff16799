ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dfe
PYTHON ?= python3
VERILATOR ?= verilator
SEED ?= 1
FB_TAPS ?= 64
ROUNDING ?= 1
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

RTL := $(ROOT)/rtl/tdec_clock_gate.sv \
       $(ROOT)/rtl/tdec_dfe_feedforward.sv \
       $(ROOT)/rtl/tdec_dfe_feedback.sv \
       $(ROOT)/rtl/tdec_dfe_slicer.sv \
       $(ROOT)/rtl/tdec_dfe.sv
BENCH := tb_dfe.sv
KIT := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

NAME := fb$(FB_TAPS)_round$(ROUNDING)
SIMULATION := $(BUILD)/sim_$(NAME)
VECTORS := $(BUILD)/vectors_$(NAME)_seed$(SEED)
ifeq ($(ROUNDING),0)
FLOOR := --floor
endif

.PHONY: run all corrupt lint clean

run: $(SIMULATION)/Vtb_dfe $(VECTORS)/writes.txt
	$(SIMULATION)/Vtb_dfe +vectors=$(VECTORS) | tee $(SIMULATION)/run.log
	grep -q '^UNIT PASS' $(SIMULATION)/run.log

all:
	$(MAKE) run FB_TAPS=48
	$(MAKE) run FB_TAPS=64
	$(MAKE) run FB_TAPS=96
	$(MAKE) run FB_TAPS=64 ROUNDING=0

# one flipped expected soft symbol must give UNIT FAIL
corrupt: $(SIMULATION)/Vtb_dfe
	$(PYTHON) make_vectors.py --out $(BUILD)/vectors_corrupt --seed $(SEED) --fb-taps $(FB_TAPS) $(FLOOR) --corrupt
	! $(SIMULATION)/Vtb_dfe +vectors=$(BUILD)/vectors_corrupt > $(BUILD)/corrupt.log 2>&1
	grep '^UNIT FAIL' $(BUILD)/corrupt.log

$(VECTORS)/writes.txt: make_vectors.py $(ROOT)/model/dfe.py $(ROOT)/model/codes.py $(ROOT)/model/params.py
	$(PYTHON) make_vectors.py --out $(VECTORS) --seed $(SEED) --fb-taps $(FB_TAPS) $(FLOOR)

$(SIMULATION)/Vtb_dfe: $(RTL) $(BENCH)
	mkdir -p $(SIMULATION)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_dfe \
	  -GFB_TAPS=$(FB_TAPS) -GROUNDING=$(ROUNDING) --Mdir $(SIMULATION) $(KIT) $(RTL) $(BENCH) \
	  > $(SIMULATION)/verilate.log 2>&1 || (tail -40 $(SIMULATION)/verilate.log; false)

lint:
	$(VERILATOR) --lint-only -Wall --top-module tdec_dfe $(KIT) $(RTL) lint_waivers.vlt

clean:
	rm -rf $(BUILD)/sim_* $(BUILD)/vectors_*
