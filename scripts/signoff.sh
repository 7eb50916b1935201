#!/usr/bin/env bash
# make signoff: the run that decides sign-off. It builds every level to GDS
# and views, runs the full signoff at every level with --record, runs the
# project's own checks on what was built, and ends with one line per item
# and the wall time. It exits 1 on any miss that signoff/pending does not
# list. Logs: build/signoff-run/STEP.log, and STEP.status (exit, start, end).
#
# PENDING KEYS
# signoff itself reads the rows LEVEL:CHECK of signoff/pending. The project's
# own checks are listed there under these keys, without a colon, each the
# name of its step's log; this script reads them:
#   xprop-reset            four-state reset check (tests/xprop/run.sh passes, run.sh bad fails)
#   scan-sim-LEVEL         scan shift simulation of ftm_bank, ftm_migrate or ftm_top
#   targets-LEVEL          make LEVEL-targets on the final layout (bank-, migrate-, top-)
#   targets-ir-split       make ir-split on the sign-off IR results
#   pin-order-ftm_top      make top-check, the floorplan check that holds the pin order
#   flat-timing            make flat-timing, both corners in both modes
# A miss under a listed key is OPEN. A step that could not run (its build or
# run failed first), a build, and a row with an unknown own key are FAIL.
# Flat timing is OPEN only when port groups disagree (flat_timing.sh exit
# 3) and its row names every DISAGREE line of the log. The row names them
# first, up to a full stop, one mark of one group each, with its sessions:
#   flat-timing  open groups: u_migrate input exp,imp,stream EARLY in slow func,
#     slow shift, fast func, fast shift; u_migrate input exp,imp,stream TOP in
#     slow func. Best figure ... (all on one line)
# An ERROR stop (exit 4), a time-out (5) or a log without its exit line is
# FAIL.
#
# TEST HOOKS (no flow, no signoff, nothing built):
#   SIGNOFF_DRY=1            every step only logs its command and passes; the
#                            level verdicts are read from the reports as they
#                            stand under build/signoff/LEVEL (read-only)
#   SIGNOFF_DRY_FAIL="A B"   in a dry run, these steps fail (names as in the logs)
#   SIGNOFF_DRY_LOG=FILE     in a dry run, FILE's text goes into the failing
#                            steps' logs (a saved flat timing summary, say)
#   SIGNOFF_LOGS=DIR         log folder instead of build/signoff-run
#   SIGNOFF_PENDING=FILE     list of open items instead of signoff/pending
set -u
cd "$(dirname "$0")/.."
started=$(date +%s)
log_dir=${SIGNOFF_LOGS:-build/signoff-run}
pending_file=${SIGNOFF_PENDING:-signoff/pending}
dry=${SIGNOFF_DRY:-}
levels="ftm_bank ftm_migrate ftm_top"
own_keys="xprop-reset scan-sim-ftm_bank scan-sim-ftm_migrate scan-sim-ftm_top targets-ftm_bank
  targets-ftm_migrate targets-ftm_top targets-ir-split pin-order-ftm_top flat-timing"

# CORES
# 15 in all. The stages pin their own threads (4 to placement, 8 from the
# clock tree on), so the two partitions' builds take up to 16. While the
# top builds (8), the partitions' runs take 3 each and the reset check 1;
# then the own checks take 4 (scan simulation threads, OpenROAD's 4). The
# top's run takes 11 beside those 4, and flat timing all 15 at the end.
partition_jobs=3
top_jobs=11
own_threads=4
flat_threads=15

# signoff/*.toml read the layouts under build/, so the flow must write there.
if [ "$(realpath -m "${BUILD:-build}")" != "$(realpath -m build)" ]; then
  echo "FAIL signoff: BUILD is ${BUILD}, but signoff/*.toml read build/"
  exit 1
fi
mkdir -p "$log_dir"
rm -f "$log_dir"/*.status "$log_dir"/*.log
export TOP_VIEWS=final

# STEPS
# step NAME COMMAND...: COMMAND's output in NAME.log, and NAME.status.
step() {
  local name=$1 start code
  shift
  start=$(date +%s)
  if [ -n "$dry" ]; then
    if [[ " ${SIGNOFF_DRY_FAIL:-} " == *" $name "* ]]; then
      echo "dry run: $name fails (SIGNOFF_DRY_FAIL)"
      [ -z "${SIGNOFF_DRY_LOG:-}" ] || cat "$SIGNOFF_DRY_LOG"
      code=1
    else
      echo "dry run: $*"
      code=0
    fi > "$log_dir/$name.log"
  else
    echo "$*" > "$log_dir/$name.log"
    "$@" >> "$log_dir/$name.log" 2>&1
    code=$?
  fi
  echo "$code $start $(date +%s)" > "$log_dir/$name.status"
  echo "  $name: exit $code after $(( $(date +%s) - start )) s"
  return $code
}

# A step whose inputs were not built fails without running (exit 125).
not_run() {
  echo "not run: $2" > "$log_dir/$1.log"
  echo "125 $(date +%s) $(date +%s)" > "$log_dir/$1.status"
}

passed() {
  local name
  for name in "$@"; do
    [ "$(cut -d' ' -f1 "$log_dir/$name.status" 2> /dev/null)" = 0 ] || return 1
  done
}

# Waits for other lanes' steps to end, however they ended.
wait_for() {
  local name
  for name in "$@"; do
    until [ -f "$log_dir/$name.status" ]; do
      sleep $([ -n "$dry" ] && echo 1 || echo 20)
    done
  done
}

# The reset check must pass, and must fail from an unknown reset.
reset_check() {
  tests/xprop/run.sh || return 1
  if tests/xprop/run.sh bad; then
    echo "the reset check passed an unknown reset"
    return 1
  fi
}

level_run() {
  local level=$1 jobs=$2
  step signoff-$level signoff run signoff/$level.toml --record -j "$jobs" --out build/signoff/$level
}

make="make --no-print-directory"

# Lane of the project's own checks, at $own_threads threads.
own_checks() {
  step xprop-reset reset_check
  wait_for signoff-ftm_bank signoff-ftm_migrate
  for level in ftm_bank ftm_migrate; do
    short=${level#ftm_}
    if passed build-$level; then
      step scan-sim-$level $make $short-scan-sim NUM_CORES=$own_threads
      step targets-$level $make $short-targets
    else
      not_run scan-sim-$level "build-$level failed"
      not_run targets-$level "build-$level failed"
    fi
  done
  wait_for build-ftm_top
  if passed build-ftm_bank build-ftm_migrate build-ftm_top; then
    step scan-sim-ftm_top $make top-scan-sim NUM_CORES=$own_threads
    step targets-ftm_top $make top-targets
    step pin-order-ftm_top $make top-check
  else
    for name in scan-sim-ftm_top targets-ftm_top pin-order-ftm_top; do
      not_run $name "a level's build failed"
    done
  fi
  # Flat timing and the IR split read what the three runs wrote.
  wait_for signoff-ftm_top
  ran=1
  for level in $levels; do
    [ "$(cut -d' ' -f1 "$log_dir/signoff-$level.status")" = 125 ] && ran=0
  done
  if [ $ran = 1 ]; then
    step targets-ir-split $make ir-split &
    step flat-timing $make flat-timing NUM_CORES=$flat_threads
    wait
  else
    not_run targets-ir-split "a level's sign-off run did not run"
    not_run flat-timing "a level's sign-off run did not run"
  fi
}

# BUILD
# The partitions side by side, then the top on their final views.
echo "signoff: building, logs in $log_dir"
step build-ftm_bank $make bank-views &
step build-ftm_migrate $make migrate-views &
wait

own_checks &
for level in ftm_bank ftm_migrate; do
  if passed build-$level; then
    level_run $level $partition_jobs &
  else
    not_run signoff-$level "build-$level failed"
  fi
done
if passed build-ftm_bank build-ftm_migrate; then
  step build-ftm_top $make top-views
else
  not_run build-ftm_top "a partition's build failed"
fi
# The top's run waits for the partitions' runs as well as its views. Its
# levels check needs their reports; started beside them on a warm build,
# the fourth pass's top run failed levels ("no run of its own has judged
# this GDS") on the bank's report, which its own run was rewriting, and a
# levels run after both had ended passed. The summary still checks that
# they ended before it.
if passed build-ftm_top; then
  wait_for signoff-ftm_bank signoff-ftm_migrate
  level_run ftm_top $top_jobs
else
  not_run signoff-ftm_top "build-ftm_top failed"
fi
wait

# SUMMARY
declare -A pending_rows=()
if [ -f "$pending_file" ]; then
  while read -r key reason; do
    case $key in '' | '#'*) continue ;; esac
    pending_rows[$key]=$reason
  done < "$pending_file"
else
  echo "FAIL pending: $pending_file is missing"
  exit 1
fi

lines=()
report() {
  lines+=("$1 $2 ($3)")
}

status_of() {
  cut -d' ' -f"$2" "$log_dir/$1.status" 2> /dev/null
}

# The last lines of a step's log that say how it went.
detail() {
  local name=$1 pattern=$2 found
  found=$(grep -E "$pattern" "$log_dir/$name.log" 2> /dev/null | tail -4 | cut -c1-110 | paste -sd';' | sed 's/;/; /g')
  [ -n "$found" ] || found=$(grep -v '^\s*$' "$log_dir/$name.log" 2> /dev/null | tail -1 | cut -c1-110)
  echo "${found:-no log}"
}

# Builds
for level in $levels; do
  name=build-$level
  code=$(status_of $name 1)
  seconds=$(( $(status_of $name 3) - $(status_of $name 2) ))
  if [ "$code" = 0 ]; then
    report PASS "$level build" "$(tail -1 "$log_dir/$name.log" | cut -c1-100), $seconds s"
  else
    report FAIL "$level build" "$(detail $name 'failed|not run|dry run'), see $log_dir/$name.log"
  fi
done

# Level runs: signoff's own verdict, from its last line and report.json.
for level in $levels; do
  name=signoff-$level
  json=build/signoff/$level/report.json
  code=$(status_of $name 1)
  if [ "$code" = 125 ]; then
    report FAIL "$level signoff" "$(cat "$log_dir/$name.log")"
    continue
  fi
  if [ -z "$dry" ] && [ -f "$json" ] && [ "$(stat -c %Y "$json")" -lt "$(status_of $name 2)" ]; then
    report FAIL "$level signoff" "exit $code, and $json is older than this run, see $log_dir/$name.log"
    continue
  fi
  if [ ! -f "$json" ]; then
    report FAIL "$level signoff" "exit $code, no $json, see $log_dir/$name.log"
    continue
  fi
  verdict=$(grep -o '^SIGNOFF [A-Z]*' "$log_dir/$name.log" | tail -1 | cut -d' ' -f2)
  [ -n "$verdict" ] || verdict=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['verdict'])" "$json")
  listed=$(python3 - "$json" <<'EOF'
import json, sys
checks = json.load(open(sys.argv[1]))["checks"]
named = lambda *states: ", ".join(name for name, check in checks.items() if check["status"] in states)
print("; ".join(f"{words}: {names}" for words, names in (("failed", named("fail", "error")), ("pending", named("open"))) if names))
EOF
)
  text="SIGNOFF $verdict${listed:+, $listed}${dry:+, dry run: the report as it stands}"
  case $verdict in
    PASS) report PASS "$level signoff" "$text" ;;
    OPEN) report OPEN "$level signoff" "$text" ;;
    *) report FAIL "$level signoff" "$text, see $log_dir/$name.log" ;;
  esac
done

# The top's levels check reads the partitions' reports as its run ends.
if [ -z "$dry" ] && passed build-ftm_top; then
  for level in ftm_bank ftm_migrate; do
    if [ "$(status_of signoff-$level 3)" -gt "$(status_of signoff-ftm_top 3)" ]; then
      report FAIL "ftm_top signoff" "its levels check ran before the $level run ended"
    fi
  done
fi

# Own checks, under their pending keys
declare -A patterns=(
  [xprop-reset]='^XCHECK|passed an unknown'
  [scan-sim-ftm_bank]='^SCAN|^scan:' [scan-sim-ftm_migrate]='^SCAN|^scan:' [scan-sim-ftm_top]='^SCAN|^scan:'
  [targets-ftm_bank]='^FAIL|^TARGET' [targets-ftm_migrate]='^FAIL|^TARGET' [targets-ftm_top]='^FAIL|^TARGET'
  [targets-ir-split]='^FAIL|^IR SPLIT' [pin-order-ftm_top]='pin_order|^FAIL|^FLOORPLAN'
  [flat-timing]='^flat timing|^ERROR|exit [0-9]'
)

# Flat timing's disagreeing groups against those its row names, each as
# "corner mode instance direction ports mark"
flat_log=$log_dir/flat-timing.log
flat_exit=$(sed -n 's/^flat timing: exit \([0-9]*\).*/\1/p' "$flat_log" 2> /dev/null | tail -1)
flat_groups=$(sed -n 's/^DISAGREE //p' "$flat_log" 2> /dev/null | sort -u)
flat_named=$(sed -n 's/^open groups: \([^.]*\)\..*/\1/p' <<< "${pending_rows[flat-timing]:-}" | tr ';' '\n' |
  while read -r instance direction ports mark _ sessions; do
    tr ',' '\n' <<< "$sessions" | while read -r corner mode; do
      echo "$corner $mode $instance $direction $ports $mark"
    done
  done)
flat_unnamed=$(grep -vxF -f <(echo "$flat_named") <<< "$flat_groups" | paste -sd';' | sed 's/;/; /g')

for key in $own_keys; do
  name=$key
  code=$(status_of $name 1)
  text="$(detail $name "^dry run|^not run|${patterns[$key]}")"
  if [ "$code" = 0 ]; then
    report PASS "$key" "$text"
    if [ -n "${pending_rows[$key]+x}" ]; then
      report FAIL "$key" "listed in $pending_file, but nothing failed: remove the row"
    fi
  elif [ "$code" = 125 ] || [ -z "${pending_rows[$key]+x}" ]; then
    report FAIL "$key" "$text, see $log_dir/$name.log"
  elif [ "$key" != flat-timing ]; then
    report OPEN "$key" "$text; pending: ${pending_rows[$key]}"
  elif [ "$flat_exit" = 3 ] && [ -n "$flat_groups" ] && [ -z "$flat_unnamed" ]; then
    report OPEN "$key" "$text; pending: ${pending_rows[$key]}"
  else
    report FAIL "$key" "$text${flat_unnamed:+; not named in $pending_file: $flat_unnamed}, see $log_dir/$name.log"
  fi
done

# Rows that are neither signoff's (LEVEL:CHECK) nor a key above
for key in "${!pending_rows[@]}"; do
  name=${key%%:*}
  if [[ " $levels " != *" $name "* && $name != *'*'* && $name != early/* && " $(echo $own_keys) " != *" $key "* ]]; then
    report FAIL "$key" "a row of $pending_file with no such check"
  fi
done

for line in "${lines[@]}"; do
  echo "$line"
done
failed=$(printf '%s\n' "${lines[@]}" | grep -c '^FAIL')
open=$(printf '%s\n' "${lines[@]}" | grep -c '^OPEN')
seconds=$(( $(date +%s) - started ))
printf 'signoff: %d failed, %d open, wall time %d h %02d min (%d s), logs in %s\n' \
  "$failed" "$open" $((seconds / 3600)) $((seconds % 3600 / 60)) "$seconds" "$log_dir"
[ "$failed" -eq 0 ]
