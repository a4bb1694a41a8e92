#!/bin/sh
# Usage: tests/xcheck/run.sh [RTL_DIR]
set -eu

root=$(cd "$(dirname "$0")/../.." && pwd)
rtl=${1:-$root/rtl}
work=$root/build/bench/xcheck
mkdir -p "$work"

# Icarus handles only part of the RTL's SystemVerilog, so yosys writes it out as plain Verilog.
# The memory models read a plusarg, which yosys does not take, so they stay black boxes there
# and Icarus reads them as written.
models="$root/tb/fakeram_256x64.sv $root/tb/fakeram_256x128.sv"
yosys -q -l "$work/convert.log" -p "read_slang --top orchid_top \
  --blackboxed-module fakeram_256x64 --blackboxed-module fakeram_256x128 $(ls "$rtl"/*.sv | tr '\n' ' ') $models; \
  setparam -unset FaultWord t:fakeram_*; proc; bwmuxmap; opt_clean; write_verilog -noattr $work/orchid_top.v"

iverilog -g2012 -o "$work/xcheck.vvp" -s xcheck_tb "$root/tests/xcheck/xcheck_tb.v" "$work/orchid_top.v" $models
vvp -n "$work/xcheck.vvp" | tee "$work/xcheck.log"
grep -qx "XCHECK PASS" "$work/xcheck.log"
