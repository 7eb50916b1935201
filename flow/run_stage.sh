#!/bin/sh
# Runs a flow stage unless the content of its inputs is unchanged since its
# last good run. Usage: run_stage.sh STAMP OUTPUT "INPUTS" COMMAND [ARGS...]
set -e
stamp=$1
output=$2
inputs=$3
shift 3

for input in $inputs; do
  if [ ! -f "$input" ]; then
    echo "run_stage: missing input $input" >&2
    exit 1
  fi
done

digest=$( (sha256sum $inputs | awk '{print $1}'; echo "$*") | sha256sum | awk '{print $1}')
if [ -f "$output" ] && [ -f "$stamp.sha" ] && [ "$(cat "$stamp.sha")" = "$digest" ]; then
  echo "$(basename "$stamp"): inputs unchanged"
  exit 0
fi

mkdir -p "$(dirname "$stamp")"
rm -f "$stamp.sha"
start=$(date +%s)
if ! "$@" > "$stamp.log" 2>&1; then
  tail -20 "$stamp.log" >&2
  echo "$(basename "$stamp"): failed, see $stamp.log" >&2
  exit 1
fi
echo "$digest" > "$stamp.sha"
echo "$(basename "$stamp"): done in $(( $(date +%s) - start )) s"
