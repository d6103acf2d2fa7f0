#!/bin/sh
# ============================================================================
# xcheck.sh  Four-state reset check of the RTL under Icarus
# ============================================================================

set -eu
: "${PDK_ROOT:?PDK_ROOT is not set}"

root=$(cd "$(dirname "$0")/.." && pwd)
out=${XCHECK_OUT:-$root/build/xcheck}
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p "$out"
cd "$root"

# SRAM model
# The kit model reads mem before declaring it, which Icarus rejects, so a
# copy with the declaration moved up and access printing off is compiled.
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
     { print }
     /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' \
  "$kit/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > "$out/sram.v"
grep -q 'reg \[DATA_WIDTH-1:0\] mem' "$out/sram.v"

# Build
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -s psf_xcheck_tb -o "$out/xcheck.vvp" \
  "$kit/sky130_fd_sc_hd/verilog/primitives.v" \
  "$kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v" \
  "$out/sram.v" $rtl tb/psf_xcheck_tb.v

# Runs
# The run without a core reset must fail, which shows that the check can.
timeout 600 vvp -n "$out/xcheck.vvp" > "$out/reset.log" 2>&1 || true
timeout 600 vvp -n "$out/xcheck.vvp" +skip_core_reset > "$out/no_reset.log" 2>&1 || true
grep '^XCHECK' "$out/reset.log" | tail -6
grep '^XCHECK' "$out/no_reset.log" | tail -1 | sed 's/^XCHECK/XCHECK without core reset:/'

if grep -q '^XCHECK PASS' "$out/reset.log" && grep -q '^XCHECK FAIL' "$out/no_reset.log"; then
  echo "XCHECK PASS"
else
  echo "XCHECK FAIL"
  exit 1
fi
