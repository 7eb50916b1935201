#!/bin/sh
# Builds and runs the four-state reset check in Icarus. Pass "bad" to run it
# from an unknown reset, which must fail.
set -eu
cd "$(dirname "$0")/../.."
out=build/xprop
mkdir -p $out
iverilog -g2012 -o $out/reset.vvp -s ftm_reset_tb rtl/ftm_pkg.sv \
  $(ls rtl/*.sv | grep -v ftm_pkg) tb/models/*.v tests/xprop/ftm_reset_tb.sv 2> $out/build.log || {
  cat $out/build.log
  exit 1
}
plusarg=
if [ "${1:-}" = bad ]; then
  plusarg=+bad_reset
fi
vvp -n $out/reset.vvp $plusarg | tee $out/run.log
grep -q "^XCHECK PASS" $out/run.log
