#!/usr/bin/env python3
"""Utilization, lane gaps and clock arrival at the port registers across levels"""

import argparse
import collections
import json
import os
import re
import statistics
import tomllib

from checklib import CORNERS, LANES, ROOT, Verdict, main, run_tool

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
UTILIZATION = re.compile(rf"^utilization (\S+) {NUMBER} {NUMBER} {NUMBER} (\d+)$")
LANE = re.compile(rf"^lane (u_lane\d) {NUMBER} {NUMBER} (\S+)$")
GAP = re.compile(rf"^gap (u_lane\d) (u_lane\d) {NUMBER}$")
MEAN = re.compile(rf"^mean (top|u_lane\d) {NUMBER} (\d+)$")
CLOCK_PIN = re.compile(rf"^clock_pin (u_lane\d) {NUMBER}$")
REGISTER = re.compile(rf"^register (u_lane\d) (lane|facing) (top|u_lane\d) (\S+) {NUMBER}$")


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
        found = parse(verdict, level, lines, {"utilization": UTILIZATION, "lane": LANE, "gap": GAP})
        if found is None:
            continue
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


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder (layout/final.odb, final.v, parasitics)")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/floorplan_final"))
    parser.add_argument("--max-utilization", type=float, default=70.0, help="percent of the rows")
    parser.add_argument("--max-gap", type=float, default=40.0, help="um between neighbouring lanes")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    verdict = Verdict("floorplan_final")
    if not (verdict.need_tool("openroad") and verdict.need_tool("sta")):
        verdict.finish()
    os.makedirs(arguments.out, exist_ok=True)
    floorplan(verdict, arguments)
    arrivals(verdict, arguments, figures(verdict, arguments.lane), figures(verdict, arguments.top))
    verdict.finish()


if __name__ == "__main__":
    main(body)
