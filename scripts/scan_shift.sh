#!/bin/bash
# ============================================================================
# scan_shift.sh  Shift simulation through every scan chain
# ============================================================================

set -euo pipefail

netlist=${1:-build/flow/final.v}
listing=${2:-build/flow/reports/scan_chains.txt}
broken_chain=${BREAK_CHAIN:-}
work=build/scan_shift

cells=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
sram_model=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v

for file in "$netlist" "$listing" "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" "$sram_model"; do
    if [ ! -f "$file" ]; then
        echo "scan_shift: FAIL, $file is missing"
        exit 1
    fi
done
mkdir -p $work

# ----------------------------------------------------------------------------
# Chain lengths
# ----------------------------------------------------------------------------
# Every scan flop of the netlist must sit on exactly one listed chain.
read -r -a lengths <<< "$(awk '{ count[$1]++ } END { for (c = 0; c < 8; c++) printf "%d ", count[c] }' "$listing")"
listed=$(awk 'END { print NR }' "$listing")
unique=$(awk '{ print $3 }' "$listing" | sort -u | wc -l)
flops=$(grep -cE '^\s*sky130_fd_sc_hd__sdf[a-z]+_[0-9]+ ' "$netlist" || true)

echo "scan_shift: chains of ${lengths[*]} flops, $listed listed, $flops scan flops in $netlist"
if [ "$listed" -ne "$flops" ] || [ "$unique" -ne "$listed" ]; then
    echo "scan_shift: FAIL, the listing holds $unique distinct of $listed entries for $flops scan flops"
    exit 1
fi

# ----------------------------------------------------------------------------
# Deliberately broken chain
# ----------------------------------------------------------------------------
# BREAK_CHAIN=n ties the scan input of the middle flop of chain n low in a
# copy of the netlist, to show that the bench catches a broken chain.
if [ -n "$broken_chain" ]; then
    middle=$((lengths[broken_chain] / 2))
    victim=$(awk -v chain="$broken_chain" -v position="$middle" \
        '$1 == chain && $2 == position { gsub(/\\/, "", $3); print $3 }' "$listing")
    awk -v victim="\\\\$victim" '
        index($0, victim " ") { inside = 1 }
        inside && /\.SCD\(/ { sub(/\.SCD\([^)]*\)/, ".SCD(1'"'"'b0)"); broken = 1 }
        inside && /\);/ { inside = 0 }
        { print }
        END { if (!broken) exit 1 }' "$netlist" > $work/broken.v
    echo "scan_shift: chain $broken_chain broken at flop $middle, $victim"
    netlist=$work/broken.v
fi

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
# The kit's SRAM model reads its memory before declaring it, which Icarus
# rejects. A copy with the declaration moved to the top and the access
# messages off is compiled instead.
awk '/^reg \[DATA_WIDTH-1:0\] +mem \[0:RAM_DEPTH-1\];/ { next }
     { print }
     /parameter T_HOLD/ { print "  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];" }' "$sram_model" \
    | sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' > $work/sram.v
grep -q '^  reg \[DATA_WIDTH-1:0\] mem' $work/sram.v || { echo "scan_shift: FAIL, SRAM model not adapted"; exit 1; }

iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY=#1 -s psf_scan_tb -o $work/psf_scan.vvp \
    "$cells/primitives.v" "$cells/sky130_fd_sc_hd.v" $work/sram.v "$netlist" tb/psf_scan_tb.v \
    > $work/compile.log 2>&1 || { tail -20 $work/compile.log; echo "scan_shift: FAIL, compile"; exit 1; }

plusargs=()
for chain in 0 1 2 3 4 5 6 7; do
    plusargs+=("+length$chain=${lengths[chain]}")
done
vvp -n $work/psf_scan.vvp "${plusargs[@]}" > $work/simulation.log 2>&1 || true

grep '^SCAN' $work/simulation.log || true
if grep -q '^SCAN PASS' $work/simulation.log && ! grep -q '^SCAN FAIL' $work/simulation.log; then
    echo "scan_shift: PASS"
else
    echo "scan_shift: FAIL, see $work/simulation.log"
    exit 1
fi
