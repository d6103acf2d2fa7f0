#!/usr/bin/env python3
# ============================================================================
# npc_edges.py  Standard cells whose npc layer stops just inside a side
# ============================================================================
# The kit's rule npc.2 asks for 0.27 um between npc shapes. Most cells of
# sky130_fd_sc_hd carry npc up to their sides, where it merges with a
# neighbour's. A cell whose npc has an edge facing outwards within 0.27 um
# of a side can sit beside a neighbour's npc at less than 0.27 um. This
# script reads the kit's cell layouts and prints each such cell with the
# distance and height range (um, from the cell's bottom) of each edge, and
# the list that flow/settings/place.tcl pads. It prints nothing else and
# exits 1 if the layout holds no npc at all, since the layer would then be
# misnumbered.
#
#   $PYTHON_EXE scripts/npc_edges.py [GDS]

import os
import sys

import klayout.db as db

SPACING = 0.27
NPC = (95, 20)
BOUNDARY = (236, 0)
PREFIX = "sky130_fd_sc_hd__"


def main():
    gds = sys.argv[1] if len(sys.argv) > 1 else os.path.join(
        os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/gds/sky130_fd_sc_hd.gds")
    layout = db.Layout()
    layout.read(gds)
    npc = layout.layer(*NPC)
    boundary = layout.layer(*BOUNDARY)
    dbu = layout.dbu
    with_npc = 0
    listed = []
    for cell in layout.each_cell():
        if not cell.name.startswith(PREFIX):
            continue
        shapes = db.Region(cell.begin_shapes_rec(npc)).merged()
        if shapes.is_empty():
            continue
        with_npc += 1
        box = db.Region(cell.begin_shapes_rec(boundary)).bbox()
        sides = {"left": [], "right": []}
        for edge in shapes.edges():
            if edge.dx() != 0:
                continue
            x = edge.p1.x
            y0, y1 = sorted((edge.p1.y, edge.p2.y))
            probe = db.Region(db.Box(x + 1, y0 + 1, x + 2, y1 - 1))
            inside_right = not (shapes & probe).is_empty()
            if inside_right:
                gap = (x - box.left) * dbu
                side = "left"
            else:
                gap = (box.right - x) * dbu
                side = "right"
            if 0 < gap < SPACING:
                sides[side].append((round(gap, 3), round((y0 - box.bottom) * dbu, 3),
                                    round((y1 - box.bottom) * dbu, 3)))
        if sides["left"] or sides["right"]:
            listed.append(cell.name)
            print(cell.name, "left", sides["left"], "right", sides["right"])
    if not with_npc:
        print("no cell carries npc", NPC, "in", gds, file=sys.stderr)
        return 1
    print("padded:", " ".join(sorted(listed)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
