#!/usr/bin/env python3
"""Lane port budgets met by each instance in the flat top"""

import argparse
import collections
import os
import re
import tomllib

from checklib import LANES, ROOT, Verdict, main, run_tool

NUMBER = r"(-?[0-9.]+(?:e[-+]?\d+)?)"
PERIOD = re.compile(rf"^period core_clk {NUMBER}$")
MEAN = re.compile(rf"^mean (u_lane\d) {NUMBER} (\d+)$")
PORT = re.compile(rf"^port (u_lane\d) (\S+) (input|output) (arrival|required|tied|open|unconstrained) {NUMBER}$")

# Scan ports may have no timed path in func, where case analysis holds scan_en at 0.
UNTIMED_IN_FUNC = ("scan_in", "scan_out")


def budgets(verdict):
    """Outside budgets of the lane's inputs and outputs and the setup uncertainty, in ns"""
    with open(os.path.join(ROOT, "signoff/psr_lane.toml"), "rb") as stream:
        lane = tomllib.load(stream)
    with open(os.path.join(ROOT, "signoff/psr_lane.limits.toml"), "rb") as stream:
        limits = tomllib.load(stream)
    ports = [entry for entry in lane.get("timing", {}).get("port", [])
             if entry.get("name") == "*" and "func" in entry.get("modes", ["func"])]
    clocks = [entry for entry in limits.get("timing", {}).get("clock", [])
              if entry.get("name") == "core_clk" and "func" in entry.get("modes", ["func"])]
    if len(ports) != 1 or len(clocks) != 1:
        verdict.item("budgets", False, "signoff/psr_lane.toml gives no single func budget for every port and core_clk")
        return None
    return ports[0]["input_ns"][1], ports[0]["output_ns"][1], clocks[0]["uncertainty_ns"][1]


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lane", help="the lane's sign-off folder")
    parser.add_argument("top", help="the top's sign-off folder")
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/port_budgets"))
    parser.add_argument("--ideal-clocks", action="store_true", help="for a level placed without a clock tree")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    verdict = Verdict("port_budgets")
    limits = budgets(verdict)
    if limits is None or not verdict.need_tool("sta"):
        verdict.finish()
    input_budget, output_budget, uncertainty = limits
    verdict.say(f"budgets outside the lane: input {input_budget} ns, output {output_budget} ns, "
                f"setup uncertainty {uncertainty} ns, func mode at the slow corner")

    env = {"CHECKS_MODE": "func", "CHECKS_CORNER": "slow", "CHECKS_LANE": os.path.abspath(arguments.lane),
           "CHECKS_TOP": os.path.abspath(arguments.top), "CHECKS_IDEAL_CLOCKS": "1" if arguments.ideal_clocks else "0"}
    command = ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/port_budgets.tcl"]
    lines = run_tool(verdict, "func/slow", command, os.path.join(arguments.out, "sta.log"), env, arguments.timeout)
    if lines is None:
        verdict.finish()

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
        verdict.item("report", False, f"unparsed line: {unread[0]}")
        verdict.finish()
    if period is None or set(means) != set(LANES) or {port[0] for port in ports} != set(LANES):
        verdict.item("report", False, f"the session gave no period, mean arrival or ports for some lane; see {arguments.out}/sta.log")
        verdict.finish()
    counts = collections.Counter(port[0] for port in ports)
    if len(set(counts.values())) != 1:
        verdict.item("report", False, f"the lanes have different port counts: {dict(counts)}")
        verdict.finish()

    for lane in LANES:
        verdict.say(f"{lane}: mean clock arrival {means[lane][0]:.3f} ns over {means[lane][1]} registers")

    table = os.path.join(arguments.out, "ports.tsv")
    groups = collections.defaultdict(list)
    with open(table, "w") as stream:
        stream.write("lane\tport\tdirection\tstate\toutside_ns\tbudget_ns\n")
        for lane, port, direction, state, value in ports:
            mean = means[lane][0]
            if state == "arrival":
                outside, budget = value - mean, input_budget
            elif state == "required":
                outside, budget = period + mean - uncertainty - value, output_budget
            else:
                outside, budget = None, input_budget if direction == "input" else output_budget
            stream.write(f"{lane}\t{port}\t{direction}\t{state}\t{'' if outside is None else f'{outside:.4f}'}\t{budget}\n")
            groups[(lane, port.split("[")[0], direction)].append((port, state, outside, budget))

    for (lane, group, direction), bits in sorted(groups.items()):
        timed = [(outside, port, budget) for port, state, outside, budget in bits if outside is not None]
        states = collections.Counter(state for _, state, _, _ in bits if state not in ("arrival", "required"))
        untimed = ", ".join(f"{count} {state}" for state, count in sorted(states.items()))
        name = f"budget/{lane}/{group}"
        if states.get("unconstrained") and not group.startswith(UNTIMED_IN_FUNC):
            verdict.item(name, False, f"{states['unconstrained']} of {len(bits)} {direction} bits have no timed path")
        elif not timed:
            verdict.item(name, True, f"N/A, {untimed} ({direction})")
        else:
            outside, port, budget = max(timed)
            extra = f", also {untimed}" if untimed else ""
            verdict.item(name, outside <= budget,
                         f"{direction} {port} uses {outside:.3f} ns outside, budget {budget} ns ({len(timed)} bits timed{extra})")
    verdict.say(f"every port in {os.path.relpath(table, ROOT)}")
    verdict.finish()


if __name__ == "__main__":
    main(body)
