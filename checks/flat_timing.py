#!/usr/bin/env python3
"""Flat timing of the top with its four lanes"""

import argparse
import concurrent.futures
import json
import os
import re

from checklib import CORNERS, ROOT, Verdict, main, run_tool

RESULT = re.compile(r"^result (annotation|setup|hold)((?: -?[0-9.]+(?:e[-+]?\d+)?)+)$")
PATH = re.compile(r"^path (setup|hold) (-?[0-9.]+(?:e[-+]?\d+)?) (\S+) (\S+)$")


def session(verdict, arguments, mode, corner):
    """One sta run; its results and worst paths, or None"""
    folder = os.path.join(arguments.out, f"{mode}_{CORNERS[corner]}")
    env = {"CHECKS_MODE": mode, "CHECKS_CORNER": corner, "CHECKS_LANE": arguments.lane, "CHECKS_TOP": arguments.top,
           "CHECKS_REPORTS": folder, "CHECKS_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0"}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/flat_timing.tcl"]
    lines = run_tool(verdict, f"{mode}/{corner}", command, os.path.join(folder, "sta.log"), env, arguments.timeout)
    if lines is None:
        return None
    results, paths, unread = {}, [], []
    for line in lines:
        if line.startswith("result"):
            match = RESULT.match(line)
            if not match:
                unread.append(line)
                continue
            results[match[1]] = [float(value) for value in match[2].split()]
        elif line.startswith("path"):
            match = PATH.match(line)
            if not match:
                unread.append(line)
                continue
            paths.append((match[1], float(match[2]), match[3], match[4]))
    if unread:
        verdict.item(f"report/{mode}/{corner}", False, f"unparsed line: {unread[0]}")
        return None
    missing = [name for name in ("annotation", "setup", "hold") if name not in results]
    if missing:
        verdict.item(f"report/{mode}/{corner}", False, f"no {', '.join(missing)} in {folder}/sta.log")
        return None
    return results, paths, folder


def top_figures(verdict, top):
    report = os.path.join(top, "report.json")
    if not verdict.need_file(report, "signoff"):
        return None
    with open(report) as stream:
        figures = json.load(stream).get("figures", {})
    return {name: value.get("value") if isinstance(value, dict) else value for name, value in figures.items()}


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder (layout/final.v, parasitics/CORNER.spef)")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/flat_timing"))
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"], choices=list(CORNERS))
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--jobs", type=int, default=4, help="sessions at once, one thread each (at most 4)")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    arguments = parser.parse_args()
    arguments.lane, arguments.top = os.path.abspath(arguments.lane), os.path.abspath(arguments.top)
    verdict = Verdict("flat_timing")
    if not verdict.need_tool("sta"):
        verdict.finish()
    os.makedirs(arguments.out, exist_ok=True)
    if arguments.ideal_clocks:
        verdict.say("clocks are ideal: the levels have no clock tree yet")

    pairs = [(mode, corner) for mode in arguments.modes for corner in arguments.corners]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, min(4, arguments.jobs))) as pool:
        runs = dict(zip(pairs, pool.map(lambda pair: session(verdict, arguments, *pair), pairs)))

    figures = top_figures(verdict, arguments.top)
    summary = open(os.path.join(arguments.out, "summary.tsv"), "w")
    summary.write("mode\tcorner\tcheck\twns_ns\ttns_ns\tfailing_endpoints\ttop_alone_wns_ns\n")
    for (mode, corner), outcome in runs.items():
        if outcome is None:
            continue
        results, paths, folder = outcome
        label = f"{mode}/{corner}"
        counts = list(map(int, results["annotation"]))
        if len(counts) != 3:
            verdict.item(f"annotation/{label}", False, f"the annotation report gave {len(counts)} counts, not 3")
        else:
            unannotated, partial, unloaded = counts
            verdict.item(f"annotation/{label}", unannotated == 0 and partial == 0,
                         f"{unannotated} loaded drivers without parasitics, {partial} partly without "
                         f"({unloaded} drivers of unloaded nets left out)")
        for check in ("setup", "hold"):
            worst, total, failing = results[check]
            ends = [path for path in paths if path[0] == check]
            where = min(ends, key=lambda path: path[1]) if ends else None
            detail = f"WNS {worst:.3f} ns, TNS {total:.3f} ns, {int(failing)} endpoints failing"
            if where:
                detail += f", worst {where[2]} to {where[3]}"
            verdict.item(f"{check}/{label}", worst >= 0, detail)
            name = f"{check}_slack_{mode}_{CORNERS[corner]}_ns"
            own = figures.get(name) if figures else None
            summary.write(f"{mode}\t{CORNERS[corner]}\t{check}\t{worst:.4f}\t{total:.4f}\t{int(failing)}\t"
                          f"{'' if own is None else f'{own:.4f}'}\n")
            if figures is None:
                continue
            if own is None:
                verdict.item(f"compare/{check}/{label}", False, f"the top's report.json has no {name}")
            else:
                verdict.item(f"compare/{check}/{label}", True,
                             f"flat {worst:.3f} ns, the top alone {own:.3f} ns, {worst - own:+.3f} ns flat")
        verdict.say(f"{label}: worst paths in {os.path.relpath(folder, ROOT)}/setup_paths.txt and hold_paths.txt")
    summary.close()
    verdict.finish()


if __name__ == "__main__":
    main(body)
