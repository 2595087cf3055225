#!/usr/bin/env python3
"""Lane port budgets met by each instance in the flat top"""

import argparse
import collections
import concurrent.futures
import fnmatch
import os
import re
import tomllib

from checklib import LANES, ROOT, Verdict, main, run_tool

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
PERIOD = re.compile(rf"^period core_clk {NUMBER}$")
MEAN = re.compile(rf"^mean (u_lane\d) {NUMBER} (\d+)$")
PORT = re.compile(rf"^port (u_lane\d) (\S+) (input|output) (arrival|required|tied|open|unconstrained) {NUMBER}$")

# Scan data moves only in shift. In func scan_en holds every scan flop on its functional input, so
# the timer still finds the path into the first flop's scan input but nothing is ever captured.
SCAN_DATA = ("scan_in", "scan_out")
MODES = ("func", "shift")
REASONS = {
    "func": "scan data, judged in shift, because with scan_en at 0 no flop captures from scan_in and nothing takes scan_out",
    "shift": "judged in func, because with scan_en at 1 every scan flop captures from its scan input and no other port carries data",
}


def judged(mode, group):
    return (group in SCAN_DATA) == (mode == "shift")


def budgets(verdict, configuration, mode):
    """The lane's port entries and the setup uncertainty of core_clk in one mode"""
    with open(configuration, "rb") as stream:
        lane = tomllib.load(stream)
    with open(os.path.join(ROOT, "signoff/psr_lane.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    entries = [entry for entry in lane.get("timing", {}).get("port", []) if mode in entry.get("modes", [mode])]
    clocks = [entry for entry in limits.get("timing", {}).get("clock", [])
              if fnmatch.fnmatchcase("core_clk", entry.get("name", "")) and mode in entry.get("modes", [mode])]
    stars = [entry for entry in entries if entry.get("name") == "*" and "input_ns" in entry and "output_ns" in entry]
    if len(stars) != 1 or [entry.get("name") for entry in entries].count("*") != 1 or not clocks:
        shown = os.path.relpath(configuration, ROOT) if configuration.startswith(ROOT + os.sep) else configuration
        verdict.item(f"budgets/{mode}", False, f"{shown} gives no single {mode} budget for every port and core_clk")
        return None
    return entries, clocks[0]["uncertainty_ns"][1]


def port_budget(entries, port, direction):
    """Outside budget of one port: its last matching entry, so a named entry overrides '*'"""
    key = "input_ns" if direction == "input" else "output_ns"
    budget = None
    for entry in entries:
        name = entry.get("name", "")
        if name == "*" or name == port or fnmatch.fnmatchcase(port, name) or fnmatch.fnmatchcase(port.split("[")[0], name):
            if key in entry:
                budget = entry[key][1]
    return budget


def session(verdict, arguments, mode):
    """One sta run; the period, mean arrivals and port lines, or None"""
    env = {"CHECKS_MODE": mode, "CHECKS_CORNER": "slow", "CHECKS_LANE": arguments.lane, "CHECKS_TOP": arguments.top,
           "CHECKS_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0"}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/port_budgets.tcl"]
    log = os.path.join(arguments.out, mode, "sta.log")
    lines = run_tool(verdict, f"{mode}/slow", command, log, env, arguments.timeout)
    if lines is None:
        return None

    period, means, ports, unread = None, {}, [], []
    for line in lines:
        if line.startswith("period"):
            match = PERIOD.match(line)
            period = float(match[1]) if match else None
        elif line.startswith("mean"):
            match = MEAN.match(line)
            if match:
                means[match[1]] = (float(match[2]), int(match[3]))
        elif line.startswith("port"):
            match = PORT.match(line)
            if match:
                ports.append((match[1], match[2], match[3], match[4], float(match[5])))
        else:
            continue
        if not match:
            unread.append(line)
    if unread:
        verdict.item(f"report/{mode}", False, f"unparsed line: {unread[0]}")
        return None
    if period is None or set(means) != set(LANES) or {port[0] for port in ports} != set(LANES):
        verdict.item(f"report/{mode}", False, f"the session gave no period, mean arrival or ports for some lane; see {log}")
        return None
    counts = collections.Counter(port[0] for port in ports)
    if len(set(counts.values())) != 1:
        verdict.item(f"report/{mode}", False, f"the lanes have different port counts: {dict(counts)}")
        return None
    return period, means, ports


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/port_budgets"))
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--budgets", default=os.path.join(ROOT, "signoff/psr_lane.toml"),
                        help="the lane's sign-off configuration to take the budgets from (a tighter copy for the negative run)")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at once, one thread each (1 or 2)")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    arguments.lane, arguments.top = os.path.abspath(arguments.lane), os.path.abspath(arguments.top)
    verdict = Verdict("port_budgets")

    # read the budgets of both modes
    if not verdict.need_file(arguments.budgets, "budgets"):
        verdict.finish()
    limits = {mode: budgets(verdict, os.path.abspath(arguments.budgets), mode) for mode in MODES}
    if None in limits.values() or not verdict.need_tool("sta"):
        verdict.finish()
    for mode, what in (("func", "every port except scan data"), ("shift", "scan data")):
        entries, uncertainty = limits[mode]
        star = next(entry for entry in entries if entry.get("name") == "*")
        named = "".join(f", {entry['name']} input {entry.get('input_ns', ['', '-'])[1]} ns, "
                        f"output {entry.get('output_ns', ['', '-'])[1]} ns"
                        for entry in entries if entry.get("name") != "*")
        verdict.say(f"budgets outside the lane in {mode}, for {what}: input {star['input_ns'][1]} ns, "
                    f"output {star['output_ns'][1]} ns{named}, setup uncertainty {uncertainty} ns, at the slow corner")

    # time both modes at once
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(len(MODES), arguments.jobs))) as pool:
        runs = dict(zip(MODES, pool.map(lambda mode: session(verdict, arguments, mode), MODES)))
    if None in runs.values():
        verdict.finish()

    for lane in LANES:
        means = ", ".join(f"{runs[mode][1][lane][0]:.3f} ns in {mode}" for mode in MODES)
        verdict.say(f"{lane}: mean clock arrival {means}, over {runs['func'][1][lane][1]} registers")

    # turn each port's time into time outside the lane
    table = os.path.join(arguments.out, "ports.tsv")
    groups = collections.defaultdict(list)
    with open(table, "w") as stream:
        stream.write("mode\tlane\tport\tdirection\tstate\toutside_ns\tbudget_ns\tjudged\n")
        for mode in MODES:
            period, means, ports = runs[mode]
            entries, uncertainty = limits[mode]
            for lane, port, direction, state, value in ports:
                mean = means[lane][0]
                budget = port_budget(entries, port, direction)
                if state == "arrival":
                    outside = value - mean
                elif state == "required":
                    outside = period + mean - uncertainty - value
                else:
                    outside = None
                group = port.split("[")[0]
                stream.write(f"{mode}\t{lane}\t{port}\t{direction}\t{state}\t{'' if outside is None else f'{outside:.4f}'}"
                             f"\t{budget}\t{'yes' if judged(mode, group) else 'no'}\n")
                groups[(mode, lane, group, direction)].append((port, state, outside, budget))

    # list what each mode leaves to the other
    for mode in MODES:
        left = collections.defaultdict(list)
        for (other, lane, group, direction), bits in sorted(groups.items()):
            if other == mode and not judged(mode, group):
                left[lane].append((group, bits))
        for lane, lane_groups in left.items():
            if mode == "func":
                for group, bits in lane_groups:
                    timed = [(outside, port) for port, _, outside, _ in bits if outside is not None]
                    worst = f", worst {max(timed)[1]} {max(timed)[0]:.3f} ns outside" if timed else ""
                    verdict.say(f"func: not judged {lane}/{group} ({len(bits)} bits{worst}): {REASONS[mode]}")
            else:
                count = sum(len(bits) for _, bits in lane_groups)
                verdict.say(f"shift: not judged {lane}, {count} ports in {len(lane_groups)} groups: {REASONS[mode]}")

    # judge each port group in its own mode
    for (mode, lane, group, direction), bits in sorted(groups.items(), key=lambda item: item[0][1:]):
        if not judged(mode, group):
            continue
        timed = [(outside, port, budget) for port, state, outside, budget in bits if outside is not None]
        states = collections.Counter(state for _, state, _, _ in bits if state not in ("arrival", "required"))
        untimed = ", ".join(f"{count} {state}" for state, count in sorted(states.items()))
        name = f"budget/{lane}/{group}"
        where = f"in {mode}, " if mode == "shift" else ""
        if states.get("unconstrained"):
            verdict.item(name, False, f"{where}{states['unconstrained']} of {len(bits)} {direction} bits have no timed path")
        elif not timed:
            verdict.item(name, True, f"N/A, {where}{untimed} ({direction})")
        else:
            failing = [(outside - budget, outside, port, budget) for outside, port, budget in timed]
            _, outside, port, budget = max(failing)
            extra = f", also {untimed}" if untimed else ""
            verdict.item(name, outside <= budget,
                         f"{where}{direction} {port} uses {outside:.3f} ns outside, budget {budget} ns "
                         f"({len(timed)} bits timed{extra})")
    verdict.say(f"every port in {os.path.relpath(table, ROOT)}")
    verdict.finish()


if __name__ == "__main__":
    main(body)
