#!/usr/bin/env bash
# Runs the landing checks and prints one line per check and a closing count.
set -u
cd "$(dirname "$0")/.."

cores=${NUM_CORES:-4}
log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0

run_check() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "PASS  $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    echo "FAIL  $name ($((SECONDS - start)) s), see $log_dir/$name.log"
    tail -15 "$log_dir/$name.log" | sed 's/^/      /'
  fi
}

# A signoff verdict of FAIL or ERROR exits non-zero; OPEN and PARTIAL exit 0.
signoff_check() {
  local name=$1
  shift
  run_check "$name" signoff run "$@"
}

# FUNCTION
for level in ftm_top ftm_bank ftm_migrate; do
  signoff_check "function-$level" signoff/$level.toml -j "$cores" \
    --only lock,design,bench,mutants --out build/signoff/ci-function-$level
done

# BANK FLOW THROUGH GLOBAL PLACEMENT
run_check flow-bank make ci-flow NUM_CORES="$cores"

# CONSTRAINTS BEFORE ROUTING
signoff_check early-ftm_bank signoff/ftm_bank.toml --early build/ftm_bank/8_global_place.odb \
  --out build/signoff/ci-early-ftm_bank
signoff_check early-ftm_migrate signoff/ftm_migrate.toml --early build/ftm_migrate/1_synth.v \
  --out build/signoff/ci-early-ftm_migrate
signoff_check early-ftm_top signoff/ftm_top.toml --early build/ftm_top/1_synth.v \
  --out build/signoff/ci-early-ftm_top

# MODEL
run_check model-self-test python3 model/test_model.py

echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
