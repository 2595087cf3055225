#!/usr/bin/env python3
"""Slew at the clock network pins of the flat top, at every corner and mode"""

import argparse
import collections
import concurrent.futures
import glob
import os
import re

from checklib import CORNERS, ROOT, Verdict, main, run_tool

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
SLEW = re.compile(rf"^slew (\S+) (\S+) (\S+) (input|output) {NUMBER}$")
LIBERTY = re.compile(r"^liberty (\S+)$")
GROUP = re.compile(r"^\s*(library|cell|pin|bus|bundle)\s*\(\s*\"?([^\"\)]*)\"?\s*\)\s*\{")
ATTRIBUTE = re.compile(r"^\s*(default_max_transition|max_transition)\s*:\s*\"?([0-9.eE+-]+)\"?\s*;")


def liberty_limits(path):
    """Default max_transition of the library and each cell pin's own, in the library's time unit (ns)"""
    default, pins = None, {}
    stack = []
    with open(path) as stream:
        for line in stream:
            group = GROUP.match(line)
            opens, closes = line.count("{"), line.count("}")
            if group:
                stack.append((group[1], group[2]))
                opens -= 1
            else:
                attribute = ATTRIBUTE.match(line)
                if attribute and attribute[1] == "default_max_transition":
                    default = float(attribute[2])
                elif attribute and stack and stack[-1][0] == "pin":
                    cell = next((name for kind, name in reversed(stack) if kind == "cell"), None)
                    pins[(cell, stack[-1][1])] = float(attribute[2])
            stack.extend([("", "")] * opens)
            del stack[len(stack) - min(closes, len(stack)):]
    return default, pins


def sdc_clock_limits(verdict):
    """set_max_transition -clock_path values in the constraints, in ns"""
    found = []
    for path in sorted(glob.glob(os.path.join(ROOT, "constraints/*/*.sdc"))):
        with open(path) as stream:
            for number, line in enumerate(stream, 1):
                words = line.split("#", 1)[0].split()
                if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                    values = [word for word in words[1:] if re.fullmatch(r"[0-9.]+", word)]
                    if not values:
                        verdict.item("sdc", False, f"unparsed set_max_transition at {path}:{number}")
                        continue
                    found.append((float(values[0]), f"{os.path.relpath(path, ROOT)}:{number}"))
    return found


def session(verdict, arguments, mode, corner):
    folder = os.path.join(arguments.out, f"{mode}_{CORNERS[corner]}")
    env = {"CHECKS_MODE": mode, "CHECKS_CORNER": corner, "CHECKS_LANE": os.path.abspath(arguments.lane),
           "CHECKS_TOP": os.path.abspath(arguments.top), "CHECKS_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0"}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/clock_slew.tcl"]
    lines = run_tool(verdict, f"{mode}/{corner}", command, os.path.join(folder, "sta.log"), env, arguments.timeout)
    if lines is None:
        return None
    libraries, slews = [], []
    for line in lines:
        if line.startswith("liberty "):
            libraries.append(LIBERTY.match(line)[1])
        elif line.startswith("slew"):
            match = SLEW.match(line)
            if not match:
                verdict.item(f"report/{mode}/{corner}", False, f"unparsed line: {line}")
                return None
            slews.append((match[1], match[2], match[3], match[4], float(match[5])))
    if not libraries or not slews:
        verdict.item(f"report/{mode}/{corner}", False, f"no Liberty files or clock pins in {folder}/sta.log")
        return None
    return libraries, slews, folder


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/clock_slew"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast", "typ"], choices=list(CORNERS))
    parser.add_argument("--limit", type=float, help="a clock slew limit in ns in place of the SDC's or Liberty's")
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each (at most 4)")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    verdict = Verdict("clock_slew")
    if not verdict.need_tool("sta"):
        verdict.finish()

    sdc = sdc_clock_limits(verdict)
    if arguments.limit is not None:
        verdict.say(f"every clock pin is held to {arguments.limit} ns, given on the command line")
    elif sdc:
        verdict.say("the SDC limits clock slew: " + ", ".join(f"{value} ns at {site}" for value, site in sdc))
    else:
        verdict.say("no SDC sets a clock slew limit (set_max_transition -clock_path), so each clock network pin "
                    "is held to its Liberty max_transition, or the library's default_max_transition")

    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        runs = dict(zip(pairs, pool.map(lambda pair: session(verdict, arguments, *pair), pairs)))

    parsed = {}
    for (mode, corner), outcome in runs.items():
        if outcome is None:
            continue
        libraries, slews, folder = outcome
        defaults, limits = [], {}
        for library in libraries:
            if library not in parsed:
                parsed[library] = liberty_limits(library)
            default, pins = parsed[library]
            limits.update(pins)
            defaults.append(default)
        label = f"{mode}/{corner}"
        over, worst, missing = [], None, []
        with open(os.path.join(folder, "slews.tsv"), "w") as table:
            table.write("pin\tcell\tport\tdirection\tslew_ns\tlimit_ns\n")
            for pin, cell, port, direction, slew in slews:
                limit = limits.get((cell, port))
                if limit is None:
                    library_defaults = [value for value in defaults if value is not None]
                    limit = min(library_defaults) if library_defaults else None
                if arguments.limit is not None:
                    limit = arguments.limit
                elif sdc:
                    limit = min([value for value, _ in sdc] + ([limit] if limit is not None else []))
                if limit is None:
                    missing.append(pin)
                    continue
                table.write(f"{pin}\t{cell}\t{port}\t{direction}\t{slew:.4f}\t{limit:.4f}\n")
                if slew > limit:
                    over.append(pin)
                if worst is None or slew / limit > worst[0] / worst[1]:
                    worst = (slew, limit, pin, cell, port)
        if missing:
            verdict.item(f"slew/{label}", False, f"{len(missing)} pins with no limit in the Liberty files, such as {missing[0]}")
            continue
        kinds = collections.Counter(cell for _, cell, _, _, _ in slews)
        slew, limit, pin, cell, port = worst
        verdict.item(f"slew/{label}", not over,
                     f"{len(slews)} clock network pins ({len(kinds)} cell types), {len(over)} over their limit; "
                     f"worst {1000 * slew:.0f} ps against {1000 * limit:.0f} ps at {pin} ({cell} {port})")
    verdict.finish()


if __name__ == "__main__":
    main(body)
