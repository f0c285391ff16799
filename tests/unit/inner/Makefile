ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/inner
PYTHON ?= python3
VERILATOR ?= verilator
SEED ?= 1
RD_LATENCY ?= 4

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

RTL := $(ROOT)/rtl/tdec_clock_gate.sv \
       $(ROOT)/rtl/tdec_maxs.sv \
       $(ROOT)/rtl/tdec_inner_acs.sv \
       $(ROOT)/rtl/tdec_inner_branch.sv \
       $(ROOT)/rtl/tdec_inner_order.sv \
       $(ROOT)/rtl/tdec_inner_llr.sv \
       $(ROOT)/rtl/tdec_inner_siso.sv
BENCH := tb_inner_siso.sv

SIMULATION := $(BUILD)/sim_latency$(RD_LATENCY)
VECTORS := $(BUILD)/vectors_seed$(SEED)
TIMING := $(BUILD)/timing

.PHONY: run all lint corrupt timing clean

run: $(SIMULATION)/Vtb_inner_siso $(VECTORS)/passes.hex
	$(SIMULATION)/Vtb_inner_siso +vectors=$(VECTORS) +verilator+seed+$(SEED) | tee $(SIMULATION)/run.log
	grep -q '^UNIT PASS' $(SIMULATION)/run.log

all:
	$(MAKE) run RD_LATENCY=4
	$(MAKE) run RD_LATENCY=2
	$(MAKE) run RD_LATENCY=7

# the same bench on one flipped expected value must report UNIT FAIL
corrupt: $(SIMULATION)/Vtb_inner_siso
	$(PYTHON) make_vectors.py --out $(BUILD)/vectors_corrupt --seed $(SEED) --corrupt
	! $(SIMULATION)/Vtb_inner_siso +vectors=$(BUILD)/vectors_corrupt > $(BUILD)/corrupt.log 2>&1
	grep '^UNIT FAIL' $(BUILD)/corrupt.log

$(VECTORS)/passes.hex: make_vectors.py $(ROOT)/model/inner_siso.py $(ROOT)/model/transmitter.py \
                       $(ROOT)/model/codes.py $(ROOT)/model/params.py
	$(PYTHON) make_vectors.py --out $(VECTORS) --seed $(SEED)

$(SIMULATION)/Vtb_inner_siso: $(RTL) $(BENCH)
	mkdir -p $(SIMULATION)
	$(VERILATOR) --binary --timing --timescale 1ns/1ps -j 2 --top-module tb_inner_siso \
	  -GRD_LATENCY=$(RD_LATENCY) --Mdir $(SIMULATION) $(KIT) $(RTL) $(BENCH) \
	  > $(SIMULATION)/verilate.log 2>&1 || (tail -40 $(SIMULATION)/verilate.log; false)

# synthesis for the slow corner alone, then the recursion paths without wires
timing:
	mkdir -p $(TIMING)
	TMPDIR=/tmp OUT=$(TIMING) yosys -q -l $(TIMING)/synth.log -c synth.tcl > /dev/null
	OUT=$(TIMING) openroad -no_init -exit timing.tcl > $(TIMING)/timing.log 2>&1
	grep -A6 '^recursion' $(TIMING)/timing.log | grep -E '^recursion|VIOLATED|MET'
	grep -E 'cells$$|Chip area' $(TIMING)/stat.txt

lint:
	$(VERILATOR) --lint-only -Wall --top-module tdec_inner_siso $(KIT) $(RTL) lint_waivers.vlt

clean:
	rm -rf $(BUILD)/sim_latency* $(BUILD)/vectors_*
