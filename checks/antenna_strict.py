#!/usr/bin/env python3
"""Antenna ratios with the stricter deck"""

import argparse
import os
import subprocess

from checklib import ROOT, Verdict, main, run_tool

# Metal ratio that may stand, against the kit's Ant.b limit of 200
MAX_RATIO = 220.0

# Pin the deck's threads, because KLayout's tiling takes every core by default.
THREADS = 4

# Instances this large are hardened blocks or macros, and name the place of a marker.
MACRO_UM = 100.0

# Transistor gates of one cell input lie within a row of each other and carry the same figures.
INPUT_SPAN_UM = 4.0

# rules of the kit's antenna deck
METALS = [("Metal1", "m1_ratio"), ("Metal2", "sum_m1_m2"), ("Metal3", "sum_m1_m3"), ("Metal4", "sum_m1_m4"),
          ("Metal5", "sum_m1_m5"), ("TopMetal1", "sum_m1_tm1"), ("TopMetal2", "sum_m1_tm2")]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
METAL_RULES = {f"Ant.b_{layer}": (position, figure) for position, (layer, figure) in enumerate(METALS)}
RULES = (["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + list(METAL_RULES)
         + [f"Ant.e_{layer}" for layer, _ in METALS] + [f"Ant.{rule}_{via}" for rule in "df" for via in VIAS])
LAYER_RATIOS = ["m1_ratio", "m2_ratio", "m3_ratio", "m4_ratio", "m5_ratio", "tm1_ratio", "tm2_ratio",
                "v1_ratio", "v2_ratio", "v3_ratio", "v4_ratio", "tv1_ratio", "tv2_ratio"]

# The recipe of the sign-off command's notes for ihp-sg13g2. It counts a layer's area only while no
# diffusion is joined at that layer, so a driver that only a higher metal joins protects nothing.
RECIPE = [
    "s/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ \"d\" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/",
    "s|^ *script_dir = .*|script_dir = '{kit}'|",
]


def make_deck(verdict, out):
    """Write the stricter copy of the kit's deck; its path, or None"""
    if not os.environ.get("PDK_ROOT"):
        verdict.item("deck", False, "PDK_ROOT is not set")
        return None
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc", "rule_decks")
    source = os.path.join(kit, "antenna.drc")
    if not verdict.need_file(source, "deck") or not verdict.need_tool("sed"):
        return None
    deck = os.path.join(out, "strict_antenna.drc")
    command = ["sed", "-e", RECIPE[0], "-e", RECIPE[1].replace("{kit}", kit), source]
    with open(deck, "w") as stream:
        process = subprocess.run(command, stdout=stream, stderr=subprocess.PIPE, text=True)
    if process.returncode != 0:
        verdict.item("deck", False, f"sed exit {process.returncode}: {process.stderr.strip()}")
        return None

    # Check that every edit took, since a changed kit deck would keep its own rule without a word.
    with open(deck) as stream:
        text = stream.read()
    edits = {
        "diode flag": "put('has_diode', 0)" in text and "area(d) > 0.16 ? 1 : 0" not in text,
        "diode input": '{ "d" => diode, var =>' in text,
        "layer ratio": "area(d) > 0.16 ? 0 : area(#{var}) / area" in text,
        "rule values": f"script_dir = '{kit}'" in text,
    }
    missed = [name for name, done in edits.items() if not done]
    if missed:
        verdict.item("deck", False, f"the recipe did not apply to {source}: {', '.join(missed)}")
        return None
    verdict.say(f"deck: {os.path.relpath(deck, ROOT)} from {source}")
    return deck


def read_layout(verdict, path, label):
    """Top cell and macro outlines of a GDS; (name, outlines), or None"""
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        names = ", ".join(cell.name for cell in tops)
        verdict.item(f"antenna/{label}", False, f"not one top cell: {names}")
        return None
    top = tops[0]
    outlines = []
    for instance in top.each_inst():
        box = instance.dbbox()
        if box.width() >= MACRO_UM and box.height() >= MACRO_UM:
            name = instance.property(1) or f"{instance.cell.name} at ({box.left:.2f}, {box.bottom:.2f})"
            outlines.append((str(name), box))
    return top.name, outlines


def place_of(point, top, outlines):
    """The macro instance and its nearest edge, or the level's own area and the nearest macro"""
    for name, box in outlines:
        if box.contains(point):
            edges = [(point.x - box.left, "west"), (box.right - point.x, "east"),
                     (point.y - box.bottom, "south"), (box.top - point.y, "north")]
            distance, side = min(edges)
            return f"in {name}, {distance:.2f} um inside its {side} edge"
    outside = []
    for name, box in outlines:
        edges = [(box.left - point.x, "west"), (point.x - box.right, "east"),
                 (box.bottom - point.y, "south"), (point.y - box.top, "north")]
        distance, side = max(edges)
        outside.append((distance, side, name))
    if not outside:
        return f"in {top}"
    distance, side, name = min(outside)
    return f"in {top}'s own area, {distance:.2f} um {side} of {name}"


def read_markers(verdict, label, report, top):
    """Each marked transistor gate once, with its rules and figures; a list, or None"""
    import klayout.db as db
    import klayout.rdb as rdb

    database = rdb.ReportDatabase("antenna")
    database.load(report)
    if database.top_cell_name != top:
        verdict.item(f"antenna/{label}", False, f"the report's top cell is {database.top_cell_name}, not {top}")
        return None
    found = {category.name() for category in database.each_category()}
    missing = [rule for rule in RULES if rule not in found]
    if missing:
        verdict.item(f"antenna/{label}", False, f"the report lacks {len(missing)} rules: {', '.join(missing[:6])}")
        return None

    # Take a marker in a child cell to the top once for each placement.
    def placements(cell_id, depth=0):
        cell = database.cell_by_id(cell_id)
        if cell.name() == top:
            return [db.DCplxTrans()]
        if depth > 20:
            return []
        return [above * reference.trans for reference in cell.each_reference()
                for above in placements(reference.parent_cell_id, depth + 1)]

    gates = {}
    unparsed = []
    for item in database.each_item():
        category = database.category_by_id(item.category_id()).name()
        shapes = []
        figures = {}
        for value in item.each_value():
            if value.is_polygon():
                shapes.append(value.polygon())
            elif value.is_box():
                shapes.append(db.DPolygon(value.box()))
            elif value.is_float() and value.tag_id:
                figures[database.tag_name(value.tag_id)] = value.float()
        position, figure = METAL_RULES.get(category, (None, None))
        transforms = placements(item.cell_id())
        if len(shapes) != 1 or not transforms or (figure is not None and figure not in figures):
            unparsed.append(category)
            continue
        for transform in transforms:
            box = (transform * shapes[0]).bbox()
            key = tuple(round(value, 3) for value in (box.left, box.bottom, box.right, box.top))
            gate = gates.setdefault(key, {"box": box, "ratio": 0.0, "first": None, "rules": set(), "figures": figures})
            gate["rules"].add(category)
            if figure is None:
                continue
            gate["ratio"] = max(gate["ratio"], figures[figure])
            if figures[figure] > MAX_RATIO and (gate["first"] is None or position < gate["first"]):
                gate["first"] = position
    if unparsed:
        verdict.item(f"antenna/{label}", False, f"{len(unparsed)} markers do not parse, the first of {unparsed[0]}")
        return None
    return list(gates.values())


def group_inputs(gates):
    """Join the transistor gates of each cell input"""
    inputs = []
    for gate in sorted(gates, key=lambda gate: (gate["box"].left, gate["box"].bottom)):
        signature = tuple(round(gate["figures"].get(name, 0.0), 3) for name in LAYER_RATIOS)
        for group in inputs:
            near = group["box"].enlarged(INPUT_SPAN_UM, INPUT_SPAN_UM).overlaps(gate["box"])
            if near and group["signature"] == signature and group["rules"] == gate["rules"]:
                group["box"] = group["box"] + gate["box"]
                group["count"] += 1
                break
        else:
            inputs.append(dict(gate, signature=signature, count=1))
    return inputs


def judge(verdict, deck, path, out, timeout):
    label = os.path.join(os.path.basename(os.path.dirname(os.path.abspath(path))), os.path.basename(path))
    if not verdict.need_file(path, "gds"):
        return
    verdict.say(f"{label}: reading")
    layout = read_layout(verdict, path, label)
    if layout is None:
        return
    top, outlines = layout

    # Run the deck in batch, into a fresh report
    stem = label.replace(os.sep, "_").removesuffix(".gds")
    report = os.path.join(out, f"{stem}.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(path)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={THREADS}"]
    lines = run_tool(verdict, f"{label}: deck", command, os.path.join(out, f"{stem}.log"), timeout=timeout)
    if lines is None:
        return
    errors = [line for line in lines if "ERROR" in line]
    if errors:
        verdict.item(f"antenna/{label}", False, f"KLayout reported {errors[0]}")
        return
    if not verdict.need_file(report, "lyrdb"):
        return
    gates = read_markers(verdict, label, report, top)
    if gates is None:
        return
    inputs = group_inputs(gates)
    inputs.sort(key=lambda gate: (-gate["ratio"], gate["box"].left, gate["box"].bottom))

    # Judge each input. A metal ratio up to the bar may stand, and any other rule's marker fails.
    table = ["ratio\tover_from\tx_um\ty_um\ttransistor_gates\trules\tplace"]
    over = 0
    standing = 0
    for gate in inputs:
        centre = gate["box"].center()
        place = place_of(centre, top, outlines)
        first = METALS[gate["first"]][0] if gate["first"] is not None else "-"
        table.append(f"{gate['ratio']:.1f}\t{first}\t{centre.x:.3f}\t{centre.y:.3f}\t{gate['count']}\t"
                     f"{','.join(sorted(gate['rules']))}\t{place}")
        name = f"antenna/{label}/{centre.x:.2f},{centre.y:.2f}"
        others = sorted(rule for rule in gate["rules"] if rule not in METAL_RULES)
        if others:
            over += 1
            verdict.item(name, False, f"marked by {', '.join(others)} {place}")
        elif gate["ratio"] > MAX_RATIO:
            over += 1
            verdict.item(name, False, f"ratio {gate['ratio']:.1f} from {first} on, {place} "
                                      f"({gate['count']} transistor gate{'s' if gate['count'] > 1 else ''})")
        else:
            standing += 1
            verdict.say(f"{label}: ratio {gate['ratio']:.1f} stands at ({centre.x:.2f}, {centre.y:.2f}) {place}")
    with open(os.path.join(out, f"{stem}.gates.tsv"), "w") as stream:
        stream.write("\n".join(table) + "\n")

    worst = max((gate["ratio"] for gate in inputs), default=0.0)
    counts = f"{standing} between 200 and {MAX_RATIO:g}"
    if over:
        verdict.item(f"antenna/{label}", False, f"{over} gates over {MAX_RATIO:g} or marked otherwise, "
                                                f"worst ratio {worst:.1f}, {counts}")
    else:
        verdict.item(f"antenna/{label}", True, f"no gate over {MAX_RATIO:g} in {top}, {counts}"
                                               + (f", worst {worst:.1f}" if standing else ""))


def run():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds", nargs="+", help="final GDS of a level")
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "checks", "antenna_strict"))
    parser.add_argument("--timeout", type=int, default=7200, help="seconds for each run of the deck")
    arguments = parser.parse_args()

    verdict = Verdict("antenna_strict")
    os.makedirs(arguments.out, exist_ok=True)
    if not verdict.need_tool("klayout"):
        verdict.finish()
    try:
        import klayout.db  # noqa: F401
        import klayout.rdb  # noqa: F401
    except ImportError as error:
        verdict.item("tool/klayout-python", False, str(error))
        verdict.finish()
    deck = make_deck(verdict, arguments.out)
    if deck is not None:
        for path in arguments.gds:
            judge(verdict, deck, path, arguments.out, arguments.timeout)
    verdict.finish()


if __name__ == "__main__":
    main(run)
