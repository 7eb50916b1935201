#!/bin/sh
# Sessions of make flat-timing, or with "cases" those of make flat-cases.
set -u
cd "$(dirname "$0")/.."
export PROJECT_ROOT=$(pwd)
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
mkdir -p "$FLAT_OUT"

session() {
  FLAT_CORNER=$1 FLAT_MODE=$2 timeout 1800 nice sta -no_init -no_splash -exit -threads "$threads" \
    "$PROJECT_ROOT/flow/flat_timing.tcl" > "$3" 2>&1
}

# CASES
if [ "${1:-}" = cases ]; then
  failures=0
  export FLAT_OUT=$FLAT_OUT/cases
  mkdir -p "$FLAT_OUT"
  for case in flat_missing_layout:missing flat_missing_module:"does not link" flat_unannotated:"not fully annotated" flat_latch_report:"no maximum time borrow"; do
    name=${case%%:*}
    expected=${case#*:}
    log=$FLAT_OUT/$name.log
    if FLAT_CASE=$PROJECT_ROOT/tests/cases/$name.tcl session slow func "$log"; then
      echo "FAIL $name: passed a bad input, see $log"
      failures=$((failures + 1))
    elif grep -q "^ERROR .*$expected" "$log"; then
      echo "PASS $name: refused, $(grep '^ERROR' "$log" | cut -c1-110)"
    else
      echo "FAIL $name: failed without an ERROR on \"$expected\", see $log"
      failures=$((failures + 1))
    fi
  done
  [ "$failures" -eq 0 ]
  exit
fi

# SESSIONS
status=0
for corner in slow fast; do
  for mode in func shift; do
    log=$FLAT_OUT/${corner}_$mode.log
    start=$(date +%s)
    session $corner $mode "$log"
    code=$?
    echo "$corner $mode: exit $code after $(( $(date +%s) - start )) s, report $FLAT_OUT/${corner}_$mode.rpt"
    if [ $code -ne 0 ]; then
      status=1
    fi
  done
done

# TABLE
{
  grep -h -m1 '^corner ' "$FLAT_OUT"/*_func.log "$FLAT_OUT"/*_shift.log | head -1
  for corner in slow fast; do
    for mode in func shift; do
      grep -h '^TABLE ' "$FLAT_OUT/${corner}_$mode.log" | cut -c7-
    done
  done
  grep -h '^ERROR \|^flat timing ' "$FLAT_OUT"/slow_*.log "$FLAT_OUT"/fast_*.log
} | tee "$FLAT_OUT/summary.txt"
exit $status
