#!/usr/bin/env bash
set -euo pipefail
root=$(cd "$(dirname "$0")/.." && pwd)
build=${BUILD:-$root/build}
out=${HANDOFF_OUT:-$build/handoff}
export PROJECT_ROOT=$root
export FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
levels="ftm_bank ftm_migrate ftm_top"
corners="slow typical fast"
modes="func shift"
pin_order=$root/flow/pin_order/match_action.txt

fail() {
  echo "handoff: $*" >&2
  exit 1
}

# SOURCES
missing=0
for level in $levels; do
  views=$build/$level/views
  for file in $level.gds $level.lef $level.v $level.spef; do
    if [ ! -s "$views/$file" ]; then
      echo "handoff: $views/$file is missing or empty" >&2
      missing=$((missing + 1))
    fi
  done
done
if [ ! -s "$pin_order" ]; then
  echo "handoff: $pin_order is missing or empty" >&2
  missing=$((missing + 1))
fi
if [ "$missing" -ne 0 ]; then
  fail "$missing source files missing or empty, nothing written"
fi

# OUTPUT FOLDER
# The hand-off is built beside its folder and moved in at the end. A folder
# that holds anything but an earlier hand-off is left alone.
if [ -d "$out" ] && [ -n "$(ls -A "$out")" ] && [ ! -f "$out/MANIFEST" ]; then
  fail "$out holds files but no MANIFEST, so it is not replaced"
fi
work=$out.partial
rm -rf "$work"
mkdir -p "$work/logs"

session() {
  local level=$1 name=$2
  shift 2
  local log=$work/logs/${level}_$name.log
  if ! env BUILD="$build" LEVEL="$level" HANDOFF_OUT="$work" "$@" \
      nice openroad -exit -no_init -threads 2 "$root/flow/scripts/handoff.tcl" > "$log" 2>&1; then
    tail -20 "$log" >&2
    fail "$level $name failed, see $log"
  fi
  echo "handoff: $level $name written"
}

# LAYOUT, NETLIST AND PARASITICS
# ASAP7 has one RC set, so every corner gets the same SPEF.
for level in $levels; do
  views=$build/$level/views
  mkdir -p "$work/$level"
  cp "$views/$level.gds" "$views/$level.lef" "$views/$level.v" "$work/$level/"
  cp "$views/$level.spef" "$work/$level/${level}_slow.spef"
  ln "$work/$level/${level}_slow.spef" "$work/$level/${level}_typical.spef"
  ln "$work/$level/${level}_slow.spef" "$work/$level/${level}_fast.spef"
done
echo "handoff: layouts, netlists and parasitics copied"

# LIBERTY
# The views' own Liberty is timed without wire parasitics: the timer does
# not see what that session extracts until it is read back from a SPEF. So
# every level is written again here from its netlist and SPEF, partitions
# first, because the top reads them.
for level in $levels; do
  for corner in $corners; do
    session "$level" "liberty_$corner" VIEW_CORNER="$corner"
  done
done

# MODE SDC
for level in $levels; do
  for mode in $modes; do
    session "$level" "sdc_$mode" HANDOFF_MODE="$mode"
  done
done

# PIN ORDER
cp "$pin_order" "$work/match_action.txt"

# CHECK
expected=""
for level in $levels; do
  expected="$expected $level/$level.gds $level/$level.lef $level/$level.v"
  for corner in $corners; do
    expected="$expected $level/${level}_$corner.lib $level/${level}_$corner.spef"
  done
  for mode in $modes; do
    expected="$expected $level/${level}_$mode.sdc"
  done
done
expected="$expected match_action.txt"
empty=0
for file in $expected; do
  if [ ! -s "$work/$file" ]; then
    echo "handoff: $file was not written or is empty" >&2
    empty=$((empty + 1))
  fi
done
if [ "$empty" -ne 0 ]; then
  fail "$empty hand-off files missing or empty, see $work"
fi

# MANIFEST
commit=$(git -C "$root" rev-parse HEAD)
if [ -n "$(git -C "$root" status --porcelain --untracked-files=no)" ]; then
  commit="$commit with uncommitted changes"
fi
{
  echo "commit $commit"
  printf '%-64s  %12s  %s\n' sha256 bytes file
  for file in $expected; do
    printf '%-64s  %12s  %s\n' "$(sha256sum "$work/$file" | cut -d' ' -f1)" "$(stat -c %s "$work/$file")" "$file"
  done
} > "$work/MANIFEST"

rm -rf "$out"
mv "$work" "$out"
count=$(echo $expected | wc -w)
echo "handoff: $count files in $out, listed in $out/MANIFEST"
