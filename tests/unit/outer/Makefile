ROOT := $(abspath $(CURDIR)/../../..)
BUILD ?= $(ROOT)/build/outer/unit
PYTHON ?= python3
VERILATOR ?= verilator

CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
KIT := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

RTL := $(ROOT)/rtl/tdec_clock_gate.sv \
       $(ROOT)/rtl/tdec_outer_maxs.sv \
       $(ROOT)/rtl/tdec_outer_acs.sv \
       $(ROOT)/rtl/tdec_outer_branch.sv \
       $(ROOT)/rtl/tdec_outer_llr.sv \
       $(ROOT)/rtl/tdec_outer_siso.sv
BENCH := $(CURDIR)/outer_siso_tb.sv
VECTORS := $(BUILD)/vectors.hex
BINARY := $(BUILD)/obj/Vouter_siso_tb

.PHONY: all run bad-vector mutants timing clean

all: run

$(VECTORS): gen_vectors.py $(ROOT)/model/outer_siso.py $(ROOT)/model/inner_siso.py
	mkdir -p $(BUILD)
	$(PYTHON) gen_vectors.py $@

$(BINARY): $(RTL) $(BENCH)
	mkdir -p $(BUILD)
	$(VERILATOR) --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module outer_siso_tb \
	  -Mdir $(BUILD)/obj $(KIT) $(RTL) $(BENCH) > $(BUILD)/verilate.log 2>&1 || (tail -40 $(BUILD)/verilate.log; false)

run: $(VECTORS) $(BINARY)
	$(BINARY) +vectors=$(VECTORS) | tee $(BUILD)/run.log
	grep -q '^UNIT PASS' $(BUILD)/run.log

# the bench must report a miss when one expected value is wrong
bad-vector: $(VECTORS) $(BINARY)
	! $(BINARY) +vectors=$(VECTORS) +corrupt=0 > $(BUILD)/bad-vector.log
	grep -q '^UNIT FAIL' $(BUILD)/bad-vector.log
	! $(BINARY) +vectors=$(VECTORS) +corrupt=3 > $(BUILD)/bad-decision.log
	grep -q '^UNIT FAIL' $(BUILD)/bad-decision.log

# every altered copy of the RTL must make the bench fail
mutants: $(VECTORS)
	$(PYTHON) mutants.py --build $(BUILD)/../mutants --vectors $(VECTORS)

# unit synthesis and timing without wires at the slow corner
SYNTH := $(BUILD)/../synth
RECURSION_PS ?= 6500
DELAY_PS ?= 8000

timing:
	mkdir -p $(SYNTH)
	cd $(SYNTH) && TMPDIR=/tmp TOP=tdec_outer_acs OUTPUT=$(SYNTH)/acs RECURSION_PS=$(RECURSION_PS) \
	  yosys -q -l acs.log -c $(CURDIR)/synth.tcl
	cd $(SYNTH) && TMPDIR=/tmp TOP=tdec_outer_siso OUTPUT=$(SYNTH)/siso RECURSION_PS=$(RECURSION_PS) \
	  DELAY_PS=$(DELAY_PS) yosys -q -l siso.log -c $(CURDIR)/synth.tcl
	cd $(SYNTH) && TOP=tdec_outer_acs OUTPUT=$(SYNTH)/acs PERIOD_NS=11.61 RECURSION_NS=9.5 UNITS= \
	  openroad -no_init -exit $(CURDIR)/timing.tcl > acs.timing 2>&1
	cd $(SYNTH) && TOP=tdec_outer_siso OUTPUT=$(SYNTH)/siso PERIOD_NS=11.61 RECURSION_NS=9.5 \
	  UNITS="u_forward u_warmup u_backward" openroad -no_init -exit $(CURDIR)/timing.tcl > siso.timing 2>&1
	$(PYTHON) timing_summary.py $(SYNTH)

clean:
	rm -rf $(BUILD)
