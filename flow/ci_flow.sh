#!/bin/sh
# Bank flow through global placement, its gate and the floorplan check, each
# also shown to reject a bad input. Run by make ci-flow, which sets BUILD.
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

# NEGATIVE CASES
# Each must fail, and fail on the check that its input breaks.
expect_failure() {
  name=$1
  check=$2
  script=$3
  shift 3
  log=$logs/$name.log
  if env "$@" nice openroad -exit -no_init -threads "$NUM_CORES" "$script" > "$log" 2>&1; then
    verdict FAIL "$name: passed a bad input, see $log"
  elif grep -q "^FAIL $check" "$log"; then
    verdict PASS "$name: rejected, $(grep "^FAIL $check" "$log" | head -1 | cut -c1-100)"
  else
    verdict FAIL "$name: failed without a FAIL $check verdict, see $log"
  fi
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

if [ $failures -ne 0 ]; then
  echo "ci-flow: $failures checks failed"
  exit 1
fi
echo "ci-flow: all checks passed"
