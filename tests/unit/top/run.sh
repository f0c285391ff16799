#!/bin/bash
# run from the repository root, BUILD names the build folder
set -u

build=${BUILD:-build/top/unit}
cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
total_passed=0
total_failed=0

run_bench() {
  local name=$1
  shift
  local folder=$build/$name
  rm -rf "$folder"
  if ! verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
      --top-module "${name}_tb" -Mdir "$folder" "$@" "tests/unit/top/${name}_tb.sv" \
      > "$build/$name.build.log" 2>&1; then
    echo "$name: build failed, see $build/$name.build.log"
    total_failed=$((total_failed + 1))
    return
  fi
  local log=$build/$name.log
  timeout 120 "$folder/V${name}_tb" > "$log" 2>&1
  local line
  line=$(grep -E "^$name: [0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
  if [ -z "$line" ]; then
    echo "$name: no result line, see $log"
    total_failed=$((total_failed + 1))
    return
  fi
  grep "FAIL" "$log" | head -20
  echo "$line"
  local passed=${line#*: }
  passed=${passed%% passed*}
  local failed=${line##*, }
  failed=${failed%% failed}
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
}

mkdir -p "$build"
# the equalizer behind the ingress bench and the byte packer have clock gates, which need the kit's cell model
run_bench ingress -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  rtl/tdec_clock_gate.sv rtl/tdec_dfe_feedforward.sv rtl/tdec_dfe_feedback.sv rtl/tdec_dfe_slicer.sv \
  rtl/tdec_dfe.sv rtl/tdec_ingress.sv
run_bench scheduler rtl/tdec_scheduler.sv
run_bench byte_packer -DFUNCTIONAL -DUNIT_DELAY= "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" \
  rtl/tdec_clock_gate.sv rtl/tdec_byte_packer.sv

echo "unit: $total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
