#!/bin/sh
# Four-state reset check with Icarus

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out="$root/build/tb/xprop"
mkdir -p "$out"
cd "$root"

echo "xprop: compiling rtl, macro models and the four-state testbench"
iverilog -g2012 -o "$out/hpp_xprop.vvp" -s hpp_xprop_tb \
  rtl/hpp_pkg.sv $(ls rtl/*.sv | grep -v '^rtl/hpp_pkg.sv$') sim/*.v tests/xprop/hpp_xprop_tb.sv

echo "xprop: simulating"
vvp -n "$out/hpp_xprop.vvp" | tee "$out/xprop.log"

grep -q '^XPROP PASS' "$out/xprop.log"
