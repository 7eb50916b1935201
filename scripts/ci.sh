#!/usr/bin/env bash
# Runs the landing checks and prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status

# Each check runs in the background with its own log and leaves its exit
# status behind, so the function checks share the machine with the flow.
start_check() {
  local name=$1
  shift
  (
    start=$SECONDS
    "$@" > "$log_dir/$name.log" 2>&1
    echo "$? $((SECONDS - start))" > "$log_dir/$name.status"
  ) &
}

# FUNCTION
# A signoff verdict of FAIL or ERROR exits non-zero, OPEN and PARTIAL exit 0.
for level in ftm_top ftm_bank ftm_migrate; do
  start_check "function-$level" signoff run signoff/$level.toml -j 3 \
    --only lock,design,bench,coverage,mutants --out build/signoff/ci-function-$level
done

# FLOW AND CONSTRAINTS
# The bank is placed and gated, its chains are shifted through, and the
# other levels are judged on their synthesized netlists.
flow_and_early() {
  make --no-print-directory ci-flow NUM_CORES=4 || return 1
  make --no-print-directory bank-scan-sim scan-sim-cases SCAN_STAGE=9_place || return 1
  signoff run signoff/ftm_bank.toml --early build/ftm_bank/8_global_place.odb \
    --out build/signoff/ci-early-ftm_bank || return 1
  make --no-print-directory migrate-synth top-netlist NUM_CORES=4 || return 1
  signoff run signoff/ftm_migrate.toml --early build/flow/orfs/results/asap7/ftm_migrate/base/1_2_yosys.v \
    --out build/signoff/ci-early-ftm_migrate || return 1
  signoff run signoff/ftm_top.toml --early build/ftm_top/1_synth.v \
    --out build/signoff/ci-early-ftm_top || return 1
}
start_check flow-and-early flow_and_early

# MODEL AND RESET
start_check model-self-test python3 model/test_model.py

# The four-state reset check must pass, and fail from an unknown reset.
reset_check() {
  tests/xprop/run.sh || return 1
  if tests/xprop/run.sh bad; then
    echo "the reset check passed an unknown reset"
    return 1
  fi
}
start_check reset-four-state reset_check

wait

passed=0
failed=0
for status in "$log_dir"/*.status; do
  name=$(basename "$status" .status)
  read -r code seconds < "$status"
  if [ "$code" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS  $name ($seconds s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($seconds s), see $log_dir/$name.log"
    tail -n 15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
  grep -E '^(PASS|FAIL|OPEN|N/A) |^SIGNOFF|^ci-flow' "$log_dir/$name.log" | sed 's/^/      /'
done

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -eq 6 ]
