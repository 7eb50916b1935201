#!/usr/bin/env bash
# Usage: run.sh LEVEL [DATABASE], and for the top BANK_DATABASE and MIGRATE_DATABASE
set -euo pipefail
cd "$(dirname "$0")/../.."
root=$PWD
level=${1:?usage: run.sh LEVEL [DATABASE]}
build=${BUILD:-$root/build}
database=${2:-$build/$level/final/final.odb}
out=${SCAN_OUT:-$build/scansim/$level}
threads=${NUM_CORES:-4}
start=$SECONDS

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

for tool in openroad yosys verilator timeout; do
  command -v $tool > /dev/null || fail "$tool not found"
done
case $level in
  ftm_bank | ftm_migrate | ftm_top) ;;
  *) fail "unknown level $level" ;;
esac
rm -rf "$out"
mkdir -p "$out"

# NETLISTS AND CHAIN TRACES
# Partitions first, since the top's trace adds up their chains.
write_netlist() {
  local name=$1 file=$2
  [ -f "$file" ] || fail "no database $file"
  echo "netlist: $name from $file"
  if ! env PROJECT_ROOT="$root" BUILD="$build" FLOW_HOME="${FLOW_HOME:-/opt/orfs/flow}" NUM_CORES=$threads \
      LEVEL=$name SCAN_DATABASE="$file" SCAN_OUT="$out" \
      timeout 600 nice openroad -exit -no_init -threads $threads tests/scan/netlist.tcl > "$out/$name.trace.log" 2>&1; then
    tail -5 "$out/$name.trace.log"
    fail "netlist of $name not written, see $out/$name.trace.log"
  fi
  grep '^TRACE' "$out/$name.trace.log"
  [ -s "$out/$name.v" ] && [ -s "$out/$name.chains" ] || fail "netlist or chains of $name missing"
}

netlists=()
if [ "$level" = ftm_top ]; then
  write_netlist ftm_bank "${BANK_DATABASE:-$build/ftm_bank/final/final.odb}"
  write_netlist ftm_migrate "${MIGRATE_DATABASE:-$build/ftm_migrate/final/final.odb}"
  netlists+=("$out/ftm_bank.v" "$out/ftm_migrate.v")
fi
write_netlist $level "$database"
netlists+=("$out/$level.v")
trace_failed=0
grep -q '^TRACE FAIL' "$out"/*.trace.log && trace_failed=1

# CELL MODELS
# Yosys skips the clock gates, whose Liberty gives only a state table, so
# the behavioural ICG model is copied for every drive strength in use.
libraries=$(sort -u "$out"/*.libraries)
timeout 300 yosys -q -l "$out/cells.log" -p "$(for library in $libraries; do
  echo "read_liberty -ignore_miss_func $library;"; done) write_verilog -noattr $out/cells.v" > /dev/null \
  || fail "cell models not written, see $out/cells.log"
gate_model=tb/models/ICGx1_ASAP7_75t_L.v
: > "$out/clock_gates.v"
for gate in $(grep -ohE '^ ICG[A-Za-z0-9]+_ASAP7_75t_[A-Z]+ ' "${netlists[@]}" | sort -u); do
  [ "$gate" = ICGx1_ASAP7_75t_L ] && continue
  sed "s/ICGx1_ASAP7_75t_L/$gate/" $gate_model >> "$out/clock_gates.v"
done

# BUILD
echo "verilator: building $level"
if ! timeout 3600 nice verilator --binary --timing -j $threads -O2 \
    -Wno-fatal -Wno-lint -Wno-style --top-module scan_tb +define+DESIGN=$level \
    -Mdir "$out/obj" -o scan_sim tests/scan/scan_tb.sv "${netlists[@]}" "$out/cells.v" \
    $gate_model "$out/clock_gates.v" tb/models/fakeram*.v > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log" || tail -10 "$out/build.log"
  fail "simulation build failed, see $out/build.log"
fi

# SHIFT
echo "simulation: $level"
status=0
timeout 1800 nice "$out/obj/scan_sim" +chains="$out/$level.chains" > "$out/sim.log" 2>&1 || status=$?
grep -E '^(PASS|FAIL|SCAN)' "$out/sim.log" || true
[ $status -ne 124 ] || fail "simulation of $level timed out"
echo "scan: $level in $((SECONDS - start)) s"
grep -q '^SCAN PASS' "$out/sim.log" || fail "$level, see $out/sim.log"
[ $trace_failed -eq 0 ] || fail "$level chains in the database, see $out/*.trace.log"
