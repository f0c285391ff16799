ROOT := $(abspath ../../..)
BUILD ?= $(ROOT)/build/dfe
PYTHON ?= python3
VERILATOR ?= verilator
YOSYS ?= yosys
OPENROAD ?= openroad
SEED ?= 1
FB_TAPS ?= 64
CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog

RTL := $(ROOT)/rtl/tdec_clock_gate.sv \
       $(ROOT)/rtl/tdec_dfe_feedforward.sv \
       $(ROOT)/rtl/tdec_dfe_feedback.sv \
       $(ROOT)/rtl/tdec_dfe_slicer.sv \
       $(ROOT)/rtl/tdec_dfe.sv
BENCH := tb_dfe.sv
KIT := -DFUNCTIONAL -DUNIT_DELAY= $(CELLS)/primitives.v $(CELLS)/sky130_fd_sc_hd.v

NAME := fb$(FB_TAPS)
SIMULATION := $(BUILD)/sim_$(NAME)
VECTORS := $(BUILD)/vectors_$(NAME)_seed$(SEED)
START_VECTORS := $(BUILD)/vectors_$(NAME)_seed$(SEED)_start

.PHONY: run all start corrupt lint timing clean

run: $(SIMULATION)/Vtb_dfe $(VECTORS)/writes.txt
	$(SIMULATION)/Vtb_dfe +vectors=$(VECTORS) | tee $(SIMULATION)/run.log
	grep -q '^UNIT PASS' $(SIMULATION)/run.log

all:
	$(MAKE) run FB_TAPS=48
	$(MAKE) run FB_TAPS=64
	$(MAKE) run FB_TAPS=96
	$(MAKE) start FB_TAPS=48
	$(MAKE) start FB_TAPS=64

# random start values (seeds 1 to 3) and all ones, with rst_n low from time 0 and no falling edge,
# on the main scenario and on one with a block from the first sample
START_STATES := seed1 seed2 seed3 ones

start: $(SIMULATION)/Vtb_dfe $(VECTORS)/writes.txt $(START_VECTORS)/writes.txt
	@status=0; \
	for vectors in $(VECTORS) $(START_VECTORS); do \
	  for state in $(START_STATES); do \
	    case $$state in \
	      ones) options="+verilator+rand+reset+1";; \
	      *) options="+verilator+rand+reset+2 +verilator+seed+$${state#seed}";; \
	    esac; \
	    log=$(SIMULATION)/start_$$(basename $$vectors)_$$state.log; \
	    $(SIMULATION)/Vtb_dfe +vectors=$$vectors +reset_held $$options > $$log 2>&1; \
	    code=$$?; \
	    result=$$(grep -m1 '^UNIT' $$log || echo "UNIT FAIL no result line"); \
	    echo "$$(basename $$vectors) $$state: $$result"; \
	    if [ $$code -ne 0 ] || ! echo "$$result" | grep -q '^UNIT PASS'; then status=1; fi; \
	  done; \
	done; \
	exit $$status

# one flipped expected soft symbol must give UNIT FAIL
corrupt: $(SIMULATION)/Vtb_dfe
	$(PYTHON) make_vectors.py --out $(BUILD)/vectors_corrupt --seed $(SEED) --fb-taps $(FB_TAPS) --corrupt
	! $(SIMULATION)/Vtb_dfe +vectors=$(BUILD)/vectors_corrupt > $(BUILD)/corrupt.log 2>&1
	grep '^UNIT FAIL' $(BUILD)/corrupt.log

$(VECTORS)/writes.txt: make_vectors.py $(ROOT)/model/dfe.py $(ROOT)/model/codes.py $(ROOT)/model/params.py
	$(PYTHON) make_vectors.py --out $(VECTORS) --seed $(SEED) --fb-taps $(FB_TAPS)

$(START_VECTORS)/writes.txt: make_vectors.py $(ROOT)/model/dfe.py $(ROOT)/model/codes.py $(ROOT)/model/params.py
	$(PYTHON) make_vectors.py --out $(START_VECTORS) --seed $(SEED) --fb-taps $(FB_TAPS) --start

$(SIMULATION)/Vtb_dfe: $(RTL) $(BENCH)
	mkdir -p $(SIMULATION)
	$(VERILATOR) --binary --timing -j 2 --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style --top-module tb_dfe \
	  -GFB_TAPS=$(FB_TAPS) --Mdir $(SIMULATION) $(KIT) $(RTL) $(BENCH) \
	  > $(SIMULATION)/verilate.log 2>&1 || (tail -40 $(SIMULATION)/verilate.log; false)

lint:
	$(VERILATOR) --lint-only -Wall --top-module tdec_dfe $(KIT) $(RTL) lint_waivers.vlt

# unit synthesis at the slow corner, every register-to-register path within the budget
TIMING := $(BUILD)/timing_fb$(FB_TAPS)

timing:
	mkdir -p $(TIMING)
	TMPDIR=/tmp FB_TAPS=$(FB_TAPS) OUT=$(TIMING) $(YOSYS) -q -l $(TIMING)/synth.log -c synth.tcl > /dev/null
	OUT=$(TIMING) $(OPENROAD) -no_init -exit timing.tcl > $(TIMING)/timing.log 2>&1
	grep -m1 'cells$$' $(TIMING)/stat.txt
	awk '/^worst slack max/ {found = 1; slack = $$4} \
	  END {if (!found) {print "TIMING FAIL no worst slack in the report"; exit 1} \
	  if (slack < 0) {print "TIMING FAIL worst slack " slack " ns"; exit 1} \
	  print "TIMING PASS worst slack " slack " ns, FB_TAPS $(FB_TAPS)"}' $(TIMING)/timing.log

clean:
	rm -rf $(BUILD)/sim_* $(BUILD)/vectors_* $(BUILD)/timing_*
