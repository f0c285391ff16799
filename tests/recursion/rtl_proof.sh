#!/usr/bin/env bash
# usage: rtl_proof.sh FOLDER FROZEN_DIR RTL_FILE...
set -u

folder=$1
frozen_dir=$2
shift 2
mkdir -p "$folder"
failed=0
TRACE_STEPS=${TRACE_STEPS:-4}

# one line a proof
report() {
  printf '%-16s BACKWARD=%-2s %-11s %s\n' "$1" "$2" "$3" "$4"
}

for frozen in "$frozen_dir"/*.sv; do
  module=$(basename "$frozen" .sv)

  present=""
  for file in "$@"; do
    if [ "$(basename "$file")" = "$module.sv" ]; then
      present=$file
    fi
  done
  if [ -z "$present" ] || [ ! -f "$present" ]; then
    report "$module" - ERROR "no $module.sv in the RTL list"
    failed=1
    continue
  fi

  # the frozen copy under its own module name
  renamed=$folder/${module}_frozen.sv
  sed "s/^module $module\\b/module ${module}_frozen/" "$frozen" > "$renamed"
  if [ "$(grep -c "^module ${module}_frozen\\b" "$renamed")" -ne 1 ]; then
    report "$module" - ERROR "the module header of $frozen was not found"
    failed=1
    continue
  fi

  values=$(cat "$@" | tr '\n' ' ' \
    | grep -o "\\b$module\\s*#\\s*(\\s*\\.BACKWARD\\s*(\\s*1'b[01]\\s*)\\s*)" \
    | grep -o "1'b[01]" | sed "s/1'b//" | sort -u)
  if [ -z "$values" ]; then
    report "$module" - ERROR "no instance with a BACKWARD value in the RTL list"
    failed=1
    continue
  fi

  for value in $values; do
    log=$folder/$module.backward$value.log
    read="read_slang --top $module --top ${module}_frozen -G BACKWARD=$value $present $renamed; proc; opt_clean"

    # A module without state is proved by SAT on a miter. A module with
    # state is proved from equal register states by induction, which needs
    # its registers under the same names in both versions.
    if yosys -q -p "$read; select -assert-none t:\$*dff* t:\$*dlatch* t:\$*sr t:\$mem*" > "$log.kind" 2>&1; then
      method="SAT on a miter, no state (yosys sat -prove)"
      yosys -p "$read; miter -equiv -flatten -make_outputs -ignore_gold_x ${module}_frozen $module miter; hierarchy -top miter; sat -verify -prove trigger 0 -show-inputs -show-outputs miter" > "$log" 2>&1
      status=$?
      if [ $status -eq 0 ] && grep -q "no model found: SUCCESS" "$log"; then
        verdict=EQUAL
      elif grep -q "model found: FAIL" "$log"; then
        verdict=DIFFERENT
        method="$method, counterexample in $log"
      else
        verdict=ERROR
        method="$method, exit $status, log $log"
      fi
    else
      method="register correspondence and induction (yosys equiv_simple, equiv_induct)"
      yosys -p "$read; equiv_make ${module}_frozen $module equiv; hierarchy -top equiv; equiv_simple -seq 2; equiv_induct; equiv_status -assert" > "$log" 2>&1
      status=$?
      counts=$(grep -o "Of those cells [0-9]* are proven and [0-9]* are unproven" "$log" | tail -1 \
        | awk '{ printf "%d of %d points proved", $4, $4 + $8 }')
      if [ $status -eq 0 ] && grep -q "Equivalence successfully proven" "$log"; then
        verdict=EQUAL
        method="$method, $counts"
      elif [ -n "$counts" ]; then
        verdict="NOT PROVED"
        method="$method, $counts, log $log"

        # a failed induction is shown as a difference when a short run from
        # equal (zero) register states finds one
        trace=$log.trace
        yosys -p "$read; miter -equiv -flatten -make_outputs -ignore_gold_x ${module}_frozen $module miter; hierarchy -top miter; sat -verify -prove trigger 0 -seq $TRACE_STEPS -set-init-zero -show-inputs -show-outputs miter" > "$trace" 2>&1
        if grep -q "model found: FAIL" "$trace"; then
          verdict=DIFFERENT
          method="$method, counterexample from zero states in $trace"
        fi
      else
        verdict=ERROR
        method="$method, exit $status, log $log"
      fi
    fi

    report "$module" "$value" "$verdict" "$method"
    if [ "$verdict" != EQUAL ]; then
      failed=1
    fi
  done
done

exit $failed
