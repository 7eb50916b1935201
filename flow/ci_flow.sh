#!/bin/sh
# Bank flow through global placement, its gate, the floorplan check and the
# target checks, each also shown to reject a bad input. Run by make ci-flow,
# which sets BUILD.
set -u
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$(pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
export NUM_CORES=${NUM_CORES:-4}
export BUILD=${BUILD:-$PROJECT_ROOT/build}
export LEVEL=ftm_bank
logs=$BUILD/ci_flow
mkdir -p "$logs"
failures=0

verdict() {
  echo "$1 $2"
  if [ "$1" != PASS ]; then
    failures=$((failures + 1))
  fi
}

# FLOW
if make --no-print-directory bank-gate > "$logs/bank_gate.log" 2>&1; then
  verdict PASS "bank through global placement and gate: $(grep -c '^PASS' "$logs/bank_gate.log") gate checks passed"
else
  verdict FAIL "bank through global placement and gate: see $logs/bank_gate.log"
fi

if make --no-print-directory bank-check > "$logs/bank_check.log" 2>&1; then
  verdict PASS "bank floorplan check: $(grep -c '^PASS' "$logs/bank_check.log") checks passed"
else
  verdict FAIL "bank floorplan check: see $logs/bank_check.log"
fi

if env CHECK_DATABASE="$BUILD/ftm_bank/9_place.odb" nice openroad -exit -no_init -threads "$NUM_CORES" \
    flow/check_targets.tcl > "$logs/bank_targets.log" 2>&1; then
  verdict PASS "bank target checks: $(grep '^PASS slvt_share' "$logs/bank_targets.log" | cut -c6-90)"
else
  verdict FAIL "bank target checks: see $logs/bank_targets.log"
fi

# The top is not placed here, so its target checks are shown on bare
# partition outlines, which must pass as built.
outlines=$logs/top_outlines.odb
if env LEVEL=ftm_top CASE_DATABASE="$outlines" nice openroad -exit -no_init -threads "$NUM_CORES" \
    tests/cases/top_outlines.tcl > "$logs/top_outlines.log" 2>&1 &&
  env LEVEL=ftm_top CHECK_DATABASE="$outlines" nice openroad -exit -no_init -threads "$NUM_CORES" \
    flow/check_targets.tcl >> "$logs/top_outlines.log" 2>&1; then
  verdict PASS "top outlines: $(grep -c '^PASS' "$logs/top_outlines.log") target checks passed"
else
  verdict FAIL "top outlines: see $logs/top_outlines.log"
fi

# NEGATIVE CASES
# Each must fail, and fail on the check that its input breaks.
expect_failure_of() {
  name=$1
  check=$2
  shift 2
  log=$logs/$name.log
  if "$@" > "$log" 2>&1; then
    verdict FAIL "$name: passed a bad input, see $log"
  elif grep -q "^FAIL $check" "$log"; then
    verdict PASS "$name: rejected, $(grep "^FAIL $check" "$log" | head -1 | cut -c1-100)"
  else
    verdict FAIL "$name: failed without a FAIL $check verdict, see $log"
  fi
}

expect_failure() {
  name=$1
  check=$2
  script=$3
  shift 3
  expect_failure_of "$name" "$check" env "$@" nice openroad -exit -no_init -threads "$NUM_CORES" "$script"
}

cases=$PROJECT_ROOT/tests/cases
gate=$PROJECT_ROOT/flow/scripts/gate.tcl
expect_failure floorplan_wrong_targets utilization $PROJECT_ROOT/flow/check_floorplan.tcl \
  CHECK_SETTINGS=$cases/floorplan_wrong_targets.tcl
expect_failure gate_port_typo sdc_read "$gate" \
  GATE_SDC=$cases/gate_port_typo.sdc GATE_GROUPS=constraints
expect_failure gate_unconstrained unconstrained_endpoints "$gate" \
  GATE_SDC=$cases/gate_unconstrained.sdc GATE_GROUPS=constraints
expect_failure gate_macro_overlap macros "$gate" \
  GATE_CASE=$cases/gate_macro_overlap.tcl GATE_GROUPS=macros
expect_failure gate_supply_open supply_pins "$gate" \
  GATE_CASE=$cases/gate_supply_open.tcl GATE_GROUPS=supplies
targets=$PROJECT_ROOT/flow/check_targets.tcl
expect_failure targets_slvt_swap slvt_share "$targets" \
  CHECK_DATABASE=$BUILD/ftm_bank/9_place.odb CHECK_EDIT=$cases/targets_slvt_swap.tcl
expect_failure targets_outline_window outline_ratio "$targets" \
  LEVEL=ftm_top CHECK_DATABASE=$outlines CHECK_SETTINGS=$cases/targets_outline_window.tcl
expect_failure targets_wide_channel channels "$targets" \
  LEVEL=ftm_top CHECK_DATABASE=$outlines CHECK_EDIT=$cases/targets_wide_channel.tcl
expect_failure_of ir_split_top_over ir_total \
  python3 "$PROJECT_ROOT/flow/check_ir_split.py" "$cases/ir_split_top_over"

if [ $failures -ne 0 ]; then
  echo "ci-flow: $failures checks failed"
  exit 1
fi
echo "ci-flow: all checks passed"
