#!/usr/bin/env python3
"""Utilization, lane gaps, clock arrival at the port registers, outline and pins after routing"""

import argparse
import collections
import hashlib
import json
import os
import re
import statistics
import tomllib

import outline_gds
import pin_plan
from checklib import CORNERS, LANES, ROOT, Verdict, main, run_tool

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
UTILIZATION = re.compile(rf"^utilization (\S+) {NUMBER} {NUMBER} {NUMBER} (\d+)$")
LANE = re.compile(rf"^lane (u_lane\d) {NUMBER} {NUMBER} (\S+)$")
GAP = re.compile(rf"^gap (u_lane\d) (u_lane\d) {NUMBER}$")
MEAN = re.compile(rf"^mean (top|u_lane\d) {NUMBER} (\d+)$")
CLOCK_PIN = re.compile(rf"^clock_pin (u_lane\d) {NUMBER}$")
REGISTER = re.compile(rf"^register (u_lane\d) (lane|facing) (top|u_lane\d) (\S+) {NUMBER}$")
DIE = re.compile(rf"^die {NUMBER} {NUMBER} {NUMBER} {NUMBER}$")


def parse(verdict, label, lines, patterns):
    """Lines of the given kinds, split into fields; None if one does not parse"""
    found = collections.defaultdict(list)
    for line in lines:
        kind = line.split(" ", 1)[0]
        if kind not in patterns:
            continue
        match = patterns[kind].match(line)
        if not match:
            verdict.item(f"report/{label}", False, f"unparsed line: {line}")
            return None
        found[kind].append(match.groups())
    return found


def figures(verdict, folder):
    report = os.path.join(folder, "report.json")
    if not verdict.need_file(report, "signoff"):
        return {}
    with open(report) as stream:
        values = json.load(stream).get("figures", {})
    return {name: value.get("value") if isinstance(value, dict) else value for name, value in values.items()}


def floorplan(verdict, arguments):
    die = None
    for level, folder in (("psr_lane", arguments.lane), ("psr_top", arguments.top)):
        database = os.path.join(folder, "layout/final.odb")
        if not verdict.need_file(database):
            continue
        command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/floorplan_final.tcl"]
        env = {"CHECKS_LEVEL": level, "CHECKS_DB": os.path.abspath(database)}
        lines = run_tool(verdict, level, command, os.path.join(arguments.out, f"{level}_floorplan.log"), env,
                         arguments.timeout)
        if lines is None:
            continue
        found = parse(verdict, level, lines, {"utilization": UTILIZATION, "lane": LANE, "gap": GAP, "die": DIE})
        if found is None:
            continue
        if level == "psr_top" and len(found["die"]) == 1:
            die = tuple(float(value) for value in found["die"][0])
        areas = {name: (float(cells), float(rows), float(share), int(count))
                 for name, cells, rows, share, count in found["utilization"]}
        wanted = ["lane"] if level == "psr_lane" else ["region"]
        for name in wanted:
            if name not in areas or areas[name][1] <= 0:
                verdict.item(f"utilization/{name}", False, f"no rows found in {database}")
                continue
            cells, rows, share, count = areas[name]
            verdict.item(f"utilization/{name}", share <= arguments.max_utilization,
                         f"{share:.1f}% ({count} cells, {cells:,.0f} of {rows:,.0f} um2 of rows), "
                         f"at most {arguments.max_utilization:g}%")
        if level == "psr_top":
            for name, (cells, rows, share, count) in sorted(areas.items()):
                if name.endswith("channels"):
                    verdict.say(f"{name}: {count} cells, {cells:,.0f} um2 in {rows:,.0f} um2 of service channel and tie column rows")
            if len(found["lane"]) != 4 or len(found["gap"]) != 2:
                verdict.item("lanes", False, f"{len(found['lane'])} lane instances found in {database}, not 4")
                continue
            verdict.item("lanes", True, ", ".join(f"{name} at x {float(x0):.2f} to {float(x1):.2f} ({orient})"
                                                  for name, x0, x1, orient in found["lane"]))
            for west, east, gap in found["gap"]:
                verdict.item(f"gap/{west}-{east}", float(gap) <= arguments.max_gap,
                             f"{float(gap):.2f} um, at most {arguments.max_gap:g}")
    return die


def arrivals(verdict, arguments, lane_figures, top_figures):
    # Hold both sides to the bar that sign-off sets for port registers in a level with macros.
    with open(os.path.join(ROOT, "signoff/psr_lane.limits.toml"), "rb") as stream:
        clocks = tomllib.load(stream)["timing"]["clock"]
    period = next(clock["period_ns"] for clock in clocks if clock["name"] == "core_clk")
    bar = max(0.03 * period, 0.5)
    for corner in arguments.corners:
        label = f"func/{corner}"
        env = {"CHECKS_MODE": "func", "CHECKS_CORNER": corner, "CHECKS_LANE": os.path.abspath(arguments.lane),
               "CHECKS_TOP": os.path.abspath(arguments.top), "CHECKS_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0"}
        command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/port_registers.tcl"]
        lines = run_tool(verdict, label, command, os.path.join(arguments.out, f"registers_{CORNERS[corner]}.log"), env,
                         arguments.timeout)
        if lines is None:
            continue
        found = parse(verdict, label, lines, {"mean": MEAN, "clock_pin": CLOCK_PIN, "register": REGISTER})
        if found is None:
            continue
        means = {level: float(value) for level, value, _ in found["mean"]}
        pins = {lane: float(value) for lane, value in found["clock_pin"]}
        groups = collections.defaultdict(dict)
        for lane, group, level, name, value in found["register"]:
            groups[(lane, group)][name] = (level, float(value))
        if set(LANES) - set(means) or set(LANES) - set(pins) or "top" not in means:
            verdict.item(f"report/{label}", False, "no mean arrival or clock pin arrival for some level")
            continue
        table = os.path.join(arguments.out, f"registers_{CORNERS[corner]}.tsv")
        with open(table, "w") as stream:
            stream.write("lane\tgroup\tlevel\tregister\tarrival_ns\n")
            for (lane, group), members in sorted(groups.items()):
                for name, (level, value) in sorted(members.items()):
                    stream.write(f"{lane}\t{group}\t{level}\t{name}\t{value:.4f}\n")
        name = f"clock_arrival_core_clk_func_{CORNERS[corner]}_ns"
        own_top = top_figures.get(name)
        verdict.say(f"{label}: the top's registers at {means['top']:.3f} ns"
                    + (f", {own_top:.3f} ns when the top is timed alone" if own_top is not None else ""))
        for lane in LANES:
            inside = [value for _, value in groups[(lane, "lane")].values()]
            facing = [value for _, value in groups[(lane, "facing")].values()]
            levels = collections.Counter(level for level, _ in groups[(lane, "facing")].values())
            if not inside or not facing:
                verdict.item(f"port_arrival/{lane}/{corner}", False,
                             f"{len(inside)} lane and {len(facing)} facing registers found on port paths")
                continue
            lane_mean, facing_mean = statistics.mean(inside), statistics.mean(facing)
            where = ", ".join(f"{count} in {level}" for level, count in sorted(levels.items()))
            verdict.item(f"port_arrival/{lane}/{corner}", abs(lane_mean - facing_mean) <= bar,
                         f"lane's port registers {lane_mean:.3f} ns ({len(inside)}, spread {max(inside) - min(inside):.3f}), "
                         f"facing registers {facing_mean:.3f} ns ({where}, spread {max(facing) - min(facing):.3f}), "
                         f"apart {lane_mean - facing_mean:+.3f} ns, at most {bar:.3f}")
            insertion = means[lane] - pins[lane]
            own_lane = lane_figures.get(name)
            if own_lane is None:
                verdict.item(f"insertion/{lane}/{corner}", False,
                             f"{insertion:.3f} ns from the lane's clock pin flat; the lane's report.json has no {name}")
            else:
                verdict.item(f"insertion/{lane}/{corner}", True,
                             f"{insertion:.3f} ns from the lane's clock pin flat, {own_lane:.3f} ns when the lane is "
                             f"timed alone ({insertion - own_lane:+.3f}); the pin at {pins[lane]:.3f} ns")
        verdict.say(f"{label}: every port register in {os.path.relpath(table, ROOT)}")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 22), b""):
            digest.update(block)
    return digest.hexdigest()


def digests(verdict, arguments, paths):
    """Hold each view to the file that the top's sign-off read, where it read one"""
    report = os.path.join(arguments.top, "report.json")
    if not verdict.need_file(report, "signoff"):
        return
    with open(report) as stream:
        inputs = json.load(stream).get("inputs", {})
    for label, path in paths.items():
        keys = [key for key in inputs if key == label or key.endswith("/" + label)]
        if len(keys) != 1:
            verdict.say(f"inputs: {label} is not an input of the top's sign-off, so its digest is not compared")
            continue
        digest = sha256(path)
        verdict.item(f"inputs/{label}", digest == inputs[keys[0]],
                     f"sha256 {digest[:16]}, the top's sign-off read {inputs[keys[0]][:16]} ({keys[0]})")


def die_views(verdict, die, top_def, top_lef):
    lef_die = (top_lef["origin"][0], top_lef["origin"][1], top_lef["origin"][0] + top_lef["size"][0],
               top_lef["origin"][1] + top_lef["size"][1])
    agree = all(max(abs(a - b) for a, b in zip(die, other)) < 1e-3 for other in (top_def["die"], lef_die))
    verdict.item("die", agree, f"{pin_plan.rect_text(die)} um in the database, "
                               f"{pin_plan.rect_text(top_def['die'])} in the DEF, SIZE {top_lef['size'][0]:.2f} BY "
                               f"{top_lef['size'][1]:.2f} in the abstract")
    return lef_die


def abstract(verdict, top_lef, lef_die):
    """One item for each layer of the abstract's obstructions and of its pins: inside its SIZE"""
    kinds = {"obs": [tuple(rect) for rect in top_lef["obs"]],
             "pins": [rect for pin in top_lef["pins"].values() for rect in pin["rects"]]}
    for kind, rects in kinds.items():
        if not rects:
            verdict.item(f"abstract/{kind}", False, f"the abstract holds no {kind} rectangle")
            continue
        for layer in sorted({rect[0] for rect in rects}):
            shapes = [rect[1:] for rect in rects if rect[0] == layer]
            span = (min(r[0] for r in shapes), min(r[1] for r in shapes), max(r[2] for r in shapes),
                    max(r[3] for r in shapes))
            over = [pin_plan.beyond(rect, lef_die) for rect in shapes]
            over = [reach for reach in over if reach]
            detail = f"{len(shapes)} rectangle{'s' if len(shapes) != 1 else ''}, {pin_plan.rect_text(span)} um"
            if over:
                worst = collections.defaultdict(float)
                for reach in over:
                    for edge, value in reach.items():
                        worst[edge] = max(worst[edge], value)
                detail += f", {len(over)} beyond the SIZE by up to " + ", ".join(
                    f"{value:.3f} um {edge}" for edge, value in sorted(worst.items()))
            verdict.item(f"abstract/{kind}/{layer}", not over, detail)


def pins(verdict, arguments, views, die, shown=8):
    """The top's pins in the DEF and the abstract against the pin plan, one by one"""
    table = []
    for source, view in views.items():
        signals = [name for name, pin in view["pins"].items() if pin["use"] not in pin_plan.SUPPLY_USES]
        supplies = [name for name in view["pins"] if name not in signals]
        rows, strays = pin_plan.planned_boxes(signals, die)
        verdict.item(f"pins/{source}/groups", not strays,
                     f"{len(signals) - len(strays)} of {len(signals)} signal pins in exactly one group"
                     + (": " + ", ".join(f"{name} in {groups or 'none'}" for name, groups in strays[:shown]) if strays else ""))
        for edge, row in rows.items():
            plan = pin_plan.EDGES[edge]
            wrong = []
            for name, group, index, centre, box in row:
                pin = view["pins"][name]
                rects = pin["rects"]
                if pin.get("unplaced"):
                    problem = "not placed"
                elif len(rects) != 1:
                    problem = f"{len(rects)} shapes"
                elif rects[0][0] != pin_plan.PIN_LAYER:
                    problem = f"on {rects[0][0]}"
                elif max(abs(a - b) for a, b in zip(rects[0][1:], box)) > 1e-3:
                    problem = f"at {pin_plan.rect_text(rects[0][1:])}"
                else:
                    problem = ""
                table.append((source, edge, group, index, name, f"{centre:.3f}", pin_plan.rect_text(box),
                              problem or "in place"))
                if problem:
                    wrong.append(f"{name} {problem}, planned {pin_plan.rect_text(box)}")
            detail = (f"{len(row) - len(wrong)} of {len(row)} pins in place ({plan['count']} planned), "
                      f"{plan['pitch']:.2f} um apart on {pin_plan.PIN_LAYER}")
            if row:
                detail += f", x {row[0][3]:.2f} to {row[-1][3]:.2f} um"
            if wrong:
                detail += "; " + "; ".join(wrong[:shown]) + (f" and {len(wrong) - shown} more" if len(wrong) > shown else "")
            verdict.item(f"pins/{source}/{edge}", not wrong and len(row) == plan["count"], detail)
        supply_rects = [rect for name in supplies for rect in view["pins"][name]["rects"]]
        off = [rect for rect in supply_rects if rect[0] != pin_plan.SUPPLY_LAYER or pin_plan.beyond(rect[1:], die)]
        verdict.item(f"pins/{source}/supply", bool(supply_rects) and not off,
                     f"{', '.join(sorted(supplies)) or 'no supply pin'}: {len(supply_rects)} straps, "
                     f"{len(off)} off {pin_plan.SUPPLY_LAYER} or beyond the die"
                     + (f" (first {off[0][0]} {pin_plan.rect_text(off[0][1:])})" if off else ""))

    # Compare the two views pin by pin
    def shapes(pin):
        return sorted((rect[0], *(round(value, 3) for value in rect[1:])) for rect in pin["rects"])

    def_pins, lef_pins = views["def"]["pins"], views["lef"]["pins"]
    differ = sorted(name for name in set(def_pins) | set(lef_pins)
                    if name not in def_pins or name not in lef_pins or shapes(def_pins[name]) != shapes(lef_pins[name]))
    verdict.item("pins/def_lef", not differ,
                 f"{len(set(def_pins) | set(lef_pins)) - len(differ)} pins with the same shapes in the DEF and the "
                 f"abstract, {len(differ)} differ or lie in one alone"
                 + (": " + ", ".join(differ[:shown]) if differ else ""))
    path = os.path.join(arguments.out, "pins.tsv")
    with open(path, "w") as stream:
        stream.write("view\tedge\tgroup\tindex\tpin\tplanned_centre_um\tplanned_box_um\tresult\n")
        for row in table:
            stream.write("\t".join(str(value) for value in row) + "\n")
    verdict.say(f"pins: every pin in {os.path.relpath(path, ROOT)}")


def layout(verdict, arguments, die):
    """Outline, abstract, pins and lane pins of the top's final views"""
    views = {label: os.path.join(arguments.build, label)
             for label in ("psr_top/6_final.gds", "psr_top/6_final.def", "psr_top/psr_top.lef", "psr_lane/psr_lane.lef")}
    platform = os.path.join(os.environ.get("FLOW_HOME", "FLOW_HOME"), "platforms", "ihp-sg13g2")
    kit = {"map": os.path.join(platform, "sg13g2.map"), "layers": os.path.join(platform, "sg13g2.lyp")}
    present = [verdict.need_file(path, "view") for path in views.values()]
    present += [verdict.need_file(path, "kit") for path in kit.values()]
    if not all(present):
        return
    if die is None:
        verdict.item("die", False, "no die read from the top's database")
        return
    try:
        import klayout.db  # noqa: F401
    except ImportError:
        verdict.item("tool/klayout", False, "the klayout Python module is not installed for this interpreter")
        return
    digests(verdict, arguments, views)

    verdict.say(f"layout: reading the views in {arguments.build}")
    try:
        top_def = pin_plan.read_def(views["psr_top/6_final.def"], "psr_lane")
        top_lef = pin_plan.read_lef(views["psr_top/psr_top.lef"], "psr_top")
        lane_lef = pin_plan.read_lef(views["psr_lane/psr_lane.lef"], "psr_lane")
        layers = outline_gds.pin_layers(kit["map"])
        layout, top = outline_gds.load(views["psr_top/6_final.gds"])
    except (ValueError, OSError, RuntimeError) as error:
        verdict.item("views", False, str(error))
        return
    lef_die = die_views(verdict, die, top_def, top_lef)

    verdict.say("layout: every layer of the flattened GDS against the die")
    outline_gds.outline(verdict, layout, top, die, outline_gds.layer_names(kit["layers"]))
    verdict.say("layout: the abstract's obstructions and pins against its SIZE")
    abstract(verdict, top_lef, lef_die)
    verdict.say("layout: the top's pins against the pin plan")
    pins(verdict, arguments, {"def": top_def, "lef": top_lef}, die)
    verdict.say("layout: the lanes' places and pins in the GDS")
    outline_gds.lane_slots(verdict, layout, top, top_def, lane_lef["size"])
    outline_gds.lane_pins(verdict, layout, top, lane_lef, layers, os.path.join(arguments.out, "lane_pins.tsv"))


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder (layout/final.odb, final.v, parasitics)")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/floorplan_final"))
    parser.add_argument("--max-utilization", type=float, default=70.0, help="percent of the rows")
    parser.add_argument("--max-gap", type=float, default=40.0, help="um between neighbouring lanes")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--build", help="folder of the level folders psr_lane/ and psr_top/ (final GDS, DEF and "
                                        "abstracts), by default two levels above the top's sign-off folder")
    parser.add_argument("--layout-only", action="store_true", help="leave out the clock arrivals and their sta sessions")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    if arguments.build is None:
        arguments.build = os.path.dirname(os.path.dirname(os.path.abspath(arguments.top)))
    verdict = Verdict("floorplan_final")
    if not (verdict.need_tool("openroad") and verdict.need_tool("sta")):
        verdict.finish()
    os.makedirs(arguments.out, exist_ok=True)
    die = floorplan(verdict, arguments)
    layout(verdict, arguments, die)
    if arguments.layout_only:
        verdict.say("clock arrivals left out (--layout-only)")
    else:
        arrivals(verdict, arguments, figures(verdict, arguments.lane), figures(verdict, arguments.top))
    verdict.finish()


if __name__ == "__main__":
    main(body)
