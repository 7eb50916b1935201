#!/usr/bin/env bash
# Usage: cases.sh [BANK_DATABASE]
set -uo pipefail
cd "$(dirname "$0")/../.."
build=${BUILD:-$PWD/build}
source_database=${1:-$build/ftm_bank/final/final.odb}
threads=${NUM_CORES:-4}
failures=0

# Case, failing chain, expected line
cases=(
  "scan_chain_cut 3 ^TRACE chain 3: broken"
  "scan_enable_low 5 ^FAIL chain 5: [0-9]+ flops"
)

for entry in "${cases[@]}"; do
  read -r name chain pattern <<< "$entry"
  out=$build/scansim/cases/$name
  rm -rf "$out"
  mkdir -p "$out"
  if ! env CASE_SOURCE="$source_database" CASE_DATABASE="$out/ftm_bank.odb" \
      timeout 300 nice openroad -exit -no_init -threads $threads tests/cases/$name.tcl > "$out/edit.log" 2>&1; then
    echo "FAIL $name: edit did not run, see $out/edit.log"
    failures=$((failures + 1))
    continue
  fi
  SCAN_OUT=$out/sim tests/scan/run.sh ftm_bank "$out/ftm_bank.odb" > "$out/run.log" 2>&1
  status=$?
  failed_chains=$(grep -c '^FAIL chain' "$out/run.log")
  if [ $status -eq 0 ]; then
    echo "FAIL $name: the scan simulation passed"
    failures=$((failures + 1))
  elif ! grep -qE "$pattern" "$out/run.log" || [ "$failed_chains" -ne 1 ] || ! grep -q "^FAIL chain $chain:" "$out/run.log"; then
    echo "FAIL $name: failed for another reason than chain $chain, see $out/run.log"
    failures=$((failures + 1))
  else
    echo "PASS $name: rejected"
  fi
  grep -E "^FAIL chain|^TRACE chain $chain:|^SCAN FAIL" "$out/run.log" | sed 's/^/  /'
done

[ $failures -eq 0 ]
