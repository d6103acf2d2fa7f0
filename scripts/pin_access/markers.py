#!/usr/bin/env python3
# ============================================================================
# markers.py  Counts the router's markers of the pin access test by edge
# ============================================================================
# Usage: markers.py REPORT.drc WEST_X
# Sorts each marker of the router's report to the macro's west edge, its
# east edge (within 3 um of either) or elsewhere, by type and layer.
# A report that cannot be read, or a marker that cannot be parsed, is an
# error, never a count of zero.
import collections
import re
import sys

WIDTH = 416.54  # the SRAM's width in R90 and MYR90, um


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: markers.py REPORT.drc WEST_X")
    west = float(sys.argv[2])
    east = west + WIDTH
    text = open(sys.argv[1]).read()
    heads = len(re.findall(r"violation type:", text))
    markers = re.findall(
        r"violation type: (.*?)\n\s*srcs: .*?\n\s*bbox = \(([-\d.]+), ([-\d.]+)\)"
        r" - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)", text)
    if len(markers) != heads:
        sys.exit(f"markers.py: parsed {len(markers)} of {heads} markers")
    count = collections.Counter()
    for kind, x0, _, x1, _, layer in markers:
        x = (float(x0) + float(x1)) / 2
        edge = "east" if abs(x - east) < 3 else "west" if abs(x - west) < 3 else "elsewhere"
        count[(edge, kind, layer)] += 1
    print(f"{sys.argv[1]}: {len(markers)} markers")
    for (edge, kind, layer), n in sorted(count.items()):
        print(f"  {edge:10s} {kind:15s} {layer:5s} {n:5d}")


if __name__ == "__main__":
    main()
