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
# Exit status: 0 when every session passes, 3 when port groups disagree in
# a session that ran to its verdict, 4 when a session stopped with ERROR
# and 5 when timeout ended one. A session that ends any other way counts
# as an ERROR, and when sessions differ the highest status is given. 1 and
# 2 are left to the shell and make, so that no other fault reads as a
# disagreement.
status=0
for corner in slow fast; do
  for mode in func shift; do
    log=$FLAT_OUT/${corner}_$mode.log
    start=$(date +%s)
    session $corner $mode "$log"
    code=$?
    verdict=$(sed -n "s/^flat timing $corner $mode: \([A-Z]*\).*/\1/p" "$log" | tail -1)
    if [ $code -eq 124 ]; then
      result=5
      outcome="time-out"
    elif [ $code -eq 0 ] && [ "$verdict" = PASS ]; then
      result=0
      outcome="pass"
    elif [ $code -eq 3 ] && [ "$verdict" = FAIL ]; then
      result=3
      outcome="port groups disagree"
    else
      result=4
      outcome="ERROR"
    fi
    echo "$corner $mode: exit $code after $(( $(date +%s) - start )) s, $outcome, report $FLAT_OUT/${corner}_$mode.rpt"
    if [ $result -gt $status ]; then
      status=$result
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
  grep -h '^DISAGREE ' "$FLAT_OUT"/slow_*.log "$FLAT_OUT"/fast_*.log
  grep -h '^ERROR \|^flat timing ' "$FLAT_OUT"/slow_*.log "$FLAT_OUT"/fast_*.log
  case $status in
    0) echo "flat timing: exit 0, every session passed" ;;
    3) echo "flat timing: exit 3, port groups disagree" ;;
    4) echo "flat timing: exit 4, a session stopped with ERROR" ;;
    5) echo "flat timing: exit 5, a session timed out" ;;
  esac
} | tee "$FLAT_OUT/summary.txt"
exit $status
