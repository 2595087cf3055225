#!/usr/bin/env python3
"""TopMetal2 spacing of wide lines (TM2.bR) in a GDS"""

import argparse
import os

from checklib import Verdict, main

# Layers of the kit's layer map: TopMetal2 drawing and pin, and the inductor region that the rule leaves out
TOPMETAL2 = [(134, 0), (134, 2)]
INDUCTOR = (27, 0)

# TM2.bR: lines wider than 5 um keep 5 um apart where they run side by side for more than 50 um
WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0


def region(layout, cell, layers):
    import klayout.db as db

    found = db.Region()
    for number, datatype in layers:
        index = layout.find_layer(number, datatype)
        if index is not None:
            found.insert(cell.begin_shapes_rec(index))
    found.merge()
    return found


def judge(verdict, path, top_name, markers):
    import klayout.db as db

    label = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    if not verdict.need_file(path, "gds"):
        return
    verdict.say(f"{label}: reading")
    layout = db.Layout()
    layout.read(path)
    tops = [cell for cell in layout.top_cells() if top_name in (None, cell.name)]
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in layout.top_cells())
        verdict.item(f"TM2.bR/{label}", False, f"not one top cell{'' if top_name is None else ' named ' + top_name}: {names}")
        return
    top = tops[0]
    unit = layout.dbu

    # Find the wide parts outside inductors and measure them against all TopMetal2, as the kit's
    # deck does, but without shielding. Each wide part lies inside its own line, which shields every
    # edge, so the deck's shielded check finds nothing even where two 6 um lines run 4 um apart.
    metal = region(layout, top, TOPMETAL2)
    inductor = region(layout, top, [INDUCTOR])
    half = round(WIDE_UM / 2 / unit)
    wide = (metal - inductor).sized(-half).sized(half)
    pairs = metal.separation_check(wide, round(SPACE_UM / unit), min_projection=round(RUN_UM / unit) + 1,
                                   shielded=False)
    verdict.say(f"{label}: top cell {top.name}, {metal.count()} TopMetal2 polygons, {wide.count()} wider than {WIDE_UM:g} um")

    worst = None
    places = []
    for pair in pairs.each():
        space = pair.distance() * unit
        box = pair.bbox()
        place = (space, box.left * unit, box.bottom * unit, box.right * unit, box.top * unit)
        if place not in places:
            places.append(place)
        worst = space if worst is None else min(worst, space)
    places.sort()
    if markers:
        os.makedirs(markers, exist_ok=True)
        with open(os.path.join(markers, f"{label.replace(os.sep, '_')}.tm2br.txt"), "w") as stream:
            stream.write("space_um\tx0\ty0\tx1\ty1\n")
            for place in places:
                stream.write("\t".join(f"{value:.3f}" for value in place) + "\n")
    if places:
        space, x0, y0, x1, y1 = places[0]
        verdict.item(f"TM2.bR/{label}", False, f"{len(places)} markers, closest {space:.3f} um at "
                     f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), at least {SPACE_UM:g} um")
    else:
        verdict.item(f"TM2.bR/{label}", True, f"no TopMetal2 line over {WIDE_UM:g} um wide within {SPACE_UM:g} um "
                     f"of another over {RUN_UM:g} um")


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="final GDS of a level, power grid included")
    parser.add_argument("--top", help="top cell, when the file has several")
    parser.add_argument("--markers", help="folder for a list of markers of each GDS")
    arguments = parser.parse_args()
    verdict = Verdict("topmetal2_spacing")
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        verdict.item("tool/klayout", False, "the klayout Python module is not installed for this interpreter")
        verdict.finish()
    for path in arguments.gds:
        judge(verdict, path, arguments.top, arguments.markers)
    verdict.finish()


if __name__ == "__main__":
    main(body)
