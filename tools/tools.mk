SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck

# synthesis
SYNTH_DONT_USE := *probe* *lpflow* *bleeder* *__edf* *__sdf* *__sedf* *__dfbbn* *__dfrtn* *__dlx* *__dlr*
synth_run = SYNTH_OUT=$(1) THREADS=$(THREADS) TOP=$(TOP) \
  LIB_SLOW=$(LIB_SLOW) SRAM_LIB=$(SRAM_LIB) TECH_LEF=$(TECH_LEF) CELL_LEF=$(CELL_LEF) SRAM_LEF=$(SRAM_LEF) \
  DONT_USE="$(SYNTH_DONT_USE)" RTL_FILES="$(RTL_FILES)" RTL_DEFINES="$(RTL_DEFINES)" UNITS="$(UNITS)" \
  SDC=$(SDC_FUNC) SDC_DIR=$(SIGNOFF_DIR) \
  $(SYNTH_TOOL) tools/synth.tcl

# layout stages, each a script in a fresh session
layout_run = FLOW_BUILD=$(BUILD) LAYOUT_HOOKS=tools/hooks \
  $(LAYOUT_TOOL) -exit -no_splash -threads $(THREADS) $(1)

# equivalence
# The scan outputs exist only in the netlist, so they are removed from the
# reference and turned into inner wires in a copy of the netlist.
equiv_reference = $(SYNTH_TOOL) ref --top $(TOP) --lib $(LIB_SLOW) --lib $(SRAM_LIB) \
  --remove-port scan_out -o $(1) $(or $(2),$(RTL_FILES))
equiv_candidate = perl -0pe 's/,\s*scan_out\s*\)/)/; s/,\s*scan_out\s*,/,/; s/\boutput \[15:0\] scan_out;/wire [15:0] scan_out;/' $(1) > $(2)
equiv_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(TOP)'" \
  "verilog_design2_top: '$(TOP)'" \
  "liberty_files: ['in/cells.lib', 'in/sram.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "clock: ['clk']" \
  "constants: {scan_en: 0, test_mode: 0}" \
  "hints: ['in/stages']" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "threads: $(THREADS)" \
  "budget_wall_s: $(EQUIV_WALL)" > $(1)/job.yaml
equiv_run = (cd $(1) && $(EQUIV_TOOL) --config job.yaml)

# a lone module without clocks against its RTL: top, output, sources
equiv_module_reference = $(SYNTH_TOOL) ref --top $(1) --lib $(LIB_SLOW) -o $(2) $(3)
equiv_module_job = printf '%s\n' \
  "input_paths:" \
  "  - ['in/ref.v', 'in/ref.v.boxes']" \
  "  - ['in/net.v', 'in/ref.v.boxes']" \
  "verilog_design1_top: '$(2)'" \
  "verilog_design2_top: '$(2)'" \
  "liberty_files: ['in/cells.lib']" \
  "mode: replace" \
  "golden_x: free" \
  "coarse_cells: true" \
  "report_json: report.json" \
  "log_file: eqcheck.log" \
  "threads: 2" \
  "budget_wall_s: $(EQUIV_WALL)" > $(1)/job.yaml

# the verdict of the report in folder $(1), from exit code $(2), against the
# one expected: different, equivalent or not-equivalent
equiv_difference = python3 tools/equiv_difference.py $(1)/report.json --exit $(2) --expect $(3) --label $(4)

# the recursion result from the checker's report in folder $(1)
recursion_result = python3 tools/recursion_result.py --report $(1)/report.json \
  --reference $(1)/in/ref.v --candidate $(1)/in/net.v

# simulation
sim_run = $(SIM_TOOL) sim -f $(1) --top $(2) --seed $(3)

# the equivalence check under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# ECO revision
# a lone module into a small gate netlist, with the library and rules of
# the whole synthesis
cell_synth_run = $(SYNTH_TOOL) --top $(1) --lib $(LIB_SLOW) --lef $(TECH_LEF) --lef $(CELL_LEF) \
  --threads $(THREADS) --same-polarity $(foreach pattern,$(SYNTH_DONT_USE),--dont-use '$(pattern)') \
  --sdc $(3) -o $(2) $(4)

# a lone module from the spare cells' types alone, every other cell of the
# library barred
LIB_CELLS = $(shell sed -n 's/^ *cell *. *"\(sky130_fd_sc_hd__[a-z0-9_]*\)".*/\1/p' $(LIB_SLOW))
spare_synth_run = $(SYNTH_TOOL) --top $(1) --lib $(LIB_SLOW) --lef $(TECH_LEF) --lef $(CELL_LEF) \
  --threads $(THREADS) --same-polarity $(foreach cell,$(filter-out $(SPARE_TYPES),$(LIB_CELLS)),--dont-use $(cell)) \
  --sdc $(3) -o $(2) $(4)
