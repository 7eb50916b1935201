#!/usr/bin/env bash
set -u

here=$(cd "$(dirname "$0")" && pwd)
out=${MODEL_BUILD:-$here/../build/model}
threads=${MODEL_THREADS:-8}
limit=${MODEL_TIME_LIMIT:-300}
mkdir -p "$out"

command -v rumur >/dev/null || { echo "FAIL rumur not installed (apt-get install rumur)"; exit 1; }
command -v cc >/dev/null || { echo "FAIL no C compiler"; exit 1; }

failures=0

# NAME MODEL EXPECT CONSTANT=VALUE...
# EXPECT is pass, or a pattern of the error that the model must report.
check() {
  local name=$1 model=$2 expect=$3
  shift 3
  local source=$out/$name.m
  cp "$here/murphi/$model.m" "$source"
  for setting in "$@"; do
    local constant=${setting%%=*} value=${setting#*=}
    grep -q "^  $constant: " "$source" || { echo "FAIL $name: no constant $constant"; failures=$((failures + 1)); return; }
    sed -i "s/^  $constant: [^;]*;/  $constant: $value;/" "$source"
  done

  local detection=off
  [ "$model" = walk ] && detection=stuck
  if ! rumur --quiet --deadlock-detection $detection --threads "$threads" \
        --output "$out/$name.c" "$source" \
     || ! cc -std=c11 -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread; then
    echo "FAIL $name: does not build"
    failures=$((failures + 1))
    return
  fi

  local start=$SECONDS status
  nice timeout "$limit" "$out/$name" > "$out/$name.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  local states
  states=$(grep -Eo '[0-9]+ states, [0-9]+ rules fired' "$out/$name.log" | tail -1)

  if [ $status -eq 124 ]; then
    echo "FAIL $name: not complete within ${limit} s"
    failures=$((failures + 1))
  elif [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$out/$name.log"; then
      echo "pass $name: $states, ${seconds} s"
    else
      echo "FAIL $name: $(grep -A2 'error trace' "$out/$name.log" | sed -n 3p | sed 's/^\s*//')"
      failures=$((failures + 1))
    fi
  else
    if [ $status -ne 0 ] && grep -Eq "$expect" "$out/$name.log"; then
      echo "pass $name: reports \"$expect\" after $states, ${seconds} s"
    else
      echo "FAIL $name: expected \"$expect\", see $out/$name.log"
      failures=$((failures + 1))
    fi
  fi
}

# WALK AND RE-EXPORT
check walk walk pass
check walk_stale_done walk "host copy differs" STALE_DONE=true
check walk_passed_per_walk walk "host copy differs" PASSED_PER_WALK=true

# BANK PIPELINE
check bank_cache bank_pipeline pass
check bank_slots bank_pipeline pass ROWS=2 WRITES=2 AGINGS=1 WALK_ROWS=1
check bank_progress bank_pipeline pass WRITES=1 AGINGS=1 WALK_ROWS=2 PROGRESS=true
check bank_no_load_merge bank_pipeline "lookup answered with data other" NO_LOAD_MERGE=true WRITES=2
check bank_loader_from_cache bank_pipeline "lookup answered with data other" LOADER_FROM_CACHE=true WRITES=2
check bank_close_live_flow bank_pipeline "way an insert chose|overwrote another flow" CLOSE_LIVE_FLOW=true WRITES=4
check bank_no_flight_cancel bank_pipeline "scrub write overwrote a newer write" NO_FLIGHT_CANCEL=true ROWS=2 WRITES=2 AGINGS=1
check bank_scrub_unguarded bank_pipeline "scrub write with the pending register full" SCRUB_UNGUARDED=true ROWS=2 WRITES=2 AGINGS=1
check bank_scrub_reported bank_pipeline "within the bound of free slots" SCRUB_REPORTED=true WRITES=1 AGINGS=1 WALK_ROWS=2 PROGRESS=true

if [ $failures -ne 0 ]; then
  echo "$failures model check(s) failed"
  exit 1
fi
echo "all model checks passed"
