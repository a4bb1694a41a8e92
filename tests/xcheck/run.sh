#!/bin/sh
# Usage: tests/xcheck/run.sh [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/bench/xcheck
mkdir -p "$work"

# Icarus handles only part of the RTL's SystemVerilog, so yosys writes it out as plain Verilog.
yosys -q -l "$work/convert.log" -p "read_slang --top orchid_top $(ls "$rtl"/*.sv | tr '\n' ' ') \
  $root/tb/fakeram_256x64.sv $root/tb/fakeram_256x128.sv; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/orchid_top.v"

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$root/tests/xcheck/xcheck_tb.v" "$work/orchid_top.v"
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -qx "XCHECK PASS" "$work/xcheck.log"
