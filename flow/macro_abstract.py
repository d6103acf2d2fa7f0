# ============================================================================
# macro_abstract.py  Edge obstructions of the SRAM abstract, from its layout
# ============================================================================
# The kit's LEF of the SRAM obstructs a band along each long edge that holds
# no metal in the kit's GDS: a met3 strip 0.62 to 0.76 um inside the edge,
# and met4 from 0.62 to 1.66 um inside it between the data pins. The only
# met4 track inside an east-facing pin then lies too near the met3 strip for
# a via, and the router's jogs at the west-facing pins leave met4 slivers
# (record R027). This script rewrites the run-time copy of the LEF that
# flow/macro_views.tcl wrote: it drops the obstructions of both bands and
# obstructs instead the metal that the GDS draws there, which is the met4 of
# each pin where it runs on inward beyond its LEF pin shape. Every other
# obstruction stays as the kit gives it.
#
# It stops, and leaves no LEF, if the GDS draws any met3 in the met3 band,
# if it draws met4 in the met4 band outside the pins' columns, or if the
# number of dropped or added shapes differs from the kit's macro.
#
# python3 flow/macro_abstract.py LEF GDS

import re
import sys

import klayout.db as db

MET3_BAND = 0.76      # um inside a long edge
MET4_BAND = 1.66
EXPECTED = {"met3": 7, "met4": 118, "added": 107}


def fail(message):
    sys.exit("macro_abstract: " + message)


def microns(box):
    return "%.3f %.3f %.3f %.3f" % (box.left / 1000, box.bottom / 1000,
                                    box.right / 1000, box.top / 1000)


def main(lef_path, gds_path):
    text = open(lef_path).read()
    if "macro_abstract" in text:
        fail(lef_path + " was rewritten before")
    size = re.search(r"\n\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", text)
    width, height = float(size.group(1)), float(size.group(2))
    obs_at = text.index("\n   OBS")
    head, obs = text[:obs_at], text[obs_at:]

    layout = db.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if abs(top.bbox().width() - width * 1000) > 1 or abs(top.bbox().height() - height * 1000) > 1:
        fail("GDS outline %s differs from the LEF size %s by %s" % (top.bbox(), width, height))

    def drawn(gds_layer, y0, y1):
        box = db.Box(0, round(y0 * 1000), round(width * 1000), round(y1 * 1000))
        index = layout.find_layer(gds_layer, 20)
        if index is None:
            fail("GDS has no layer %d/20" % gds_layer)
        return (db.Region(top.begin_shapes_rec_touching(index, box)) & db.Region(box)).merged()

    pins = {"met3": db.Region(), "met4": db.Region()}
    for match in re.finditer(r"LAYER (met[34]) ;\s*\n\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", head):
        pins[match.group(1)].insert(db.Box(*(round(float(v) * 1000) for v in match.groups()[1:])))

    bands = [(0.0, MET4_BAND), (height - MET4_BAND, height)]
    for y0, y1 in [(0.0, MET3_BAND), (height - MET3_BAND, height)]:
        if not drawn(70, y0, y1).is_empty():
            fail("the GDS draws met3 within %.2f um of a long edge" % MET3_BAND)

    # The met4 that the GDS draws in each band, outside the LEF pin shapes.
    added = []
    for y0, y1 in bands:
        rest = drawn(71, y0, y1) - pins["met4"]
        for polygon in rest.each():
            box = polygon.bbox()
            column = pins["met4"].interacting(db.Region(box.enlarged(0, 1)))
            if column.is_empty() or polygon.num_points() != 4:
                fail("the GDS draws met4 at %s, which is no pin's column" % microns(box))
            added.append("      RECT  %s ;" % microns(box))

    kept, layer = [], None
    dropped = {"met3": 0, "met4": 0}
    for line in obs.split("\n"):
        match = re.match(r"\s*LAYER\s+(\S+)", line)
        if match:
            layer = match.group(1)
        match = re.match(r"\s*RECT\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)", line)
        if match and layer in dropped:
            band = MET3_BAND if layer == "met3" else MET4_BAND
            y0, y1 = float(match.group(2)), float(match.group(4))
            if y1 <= band or y0 >= height - band:
                dropped[layer] += 1
                continue
        kept.append(line)
        if re.match(r"\s*LAYER\s+met4\s*;", line):
            kept.append("      # macro_abstract: drawn met4 of the pin columns in the edge bands")
            kept.extend(added)

    found = {"met3": dropped["met3"], "met4": dropped["met4"], "added": len(added)}
    if found != EXPECTED:
        fail("expected %s, found %s" % (EXPECTED, found))
    with open(lef_path, "w") as target:
        target.write(head + "\n".join(kept))
    print("macro_abstract: dropped %d met3 and %d met4 edge obstructions, added %d pin column shapes"
          % (dropped["met3"], dropped["met4"], len(added)))


if __name__ == "__main__":
    if len(sys.argv) != 3:
        fail("usage: macro_abstract.py LEF GDS")
    main(*sys.argv[1:])
