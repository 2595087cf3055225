#!/usr/bin/env python3
"""Lane port budget table"""

import argparse
import re
import sys

NUMBER = r"(-?[0-9.]+)"
CLOCK = re.compile(rf"^create_clock -name (\S+) -period {NUMBER} ")
UNCERTAINTY = re.compile(rf"^set_clock_uncertainty -setup {NUMBER} (\S+)$")
DELAY = re.compile(rf"^set_(input|output)_delay {NUMBER} -clock \[get_clocks \{{(\S+)\}}\]((?: -\S+)*) \[get_ports \{{(.+)\}}\]$")


def fail(text):
    sys.exit(f"budgets: FAIL, {text}")


def read_mode(prefix):
    """Ports, the clock and the delays of each port that the timer wrote for one mode"""
    ports = []
    with open(f"{prefix}.ports") as stream:
        for line in stream:
            name, direction, kind = line.split()
            ports.append((name, direction, kind))
    clocks, uncertainty, delays = {}, {}, {}
    with open(f"{prefix}.sdc") as stream:
        for line in stream:
            line = line.strip()
            if match := CLOCK.match(line):
                clocks[match[1]] = float(match[2])
            elif match := UNCERTAINTY.match(line):
                uncertainty[match[2]] = float(match[1])
            elif line.startswith(("set_input_delay", "set_output_delay")):
                match = DELAY.match(line)
                if not match:
                    fail(f"unparsed line in {prefix}.sdc: {line}")
                options = match[4].split()
                sides = [side for side in ("max", "min") if f"-{side}" in options] or ["max", "min"]
                unknown = set(options) - {"-max", "-min", "-rise", "-fall", "-add_delay"}
                if unknown:
                    fail(f"unexpected {' '.join(sorted(unknown))} in {prefix}.sdc: {line}")
                for side in sides:
                    delays.setdefault((match[5], side), set()).add((match[3], float(match[2])))
    if len(clocks) != 1 or set(uncertainty) != set(clocks):
        fail(f"{prefix}.sdc gives {len(clocks)} clocks, {len(uncertainty)} setup uncertainties; one of each expected")
    return ports, clocks, uncertainty, delays


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("table", help="CSV to write")
    parser.add_argument("modes", nargs="+", help="MODE=PREFIX, PREFIX.sdc and PREFIX.ports as the timer wrote them")
    arguments = parser.parse_args()
    rows = []
    for item in arguments.modes:
        mode, prefix = item.split("=", 1)
        ports, clocks, uncertainty, delays = read_mode(prefix)
        (clock, period), = clocks.items()
        timed = 0
        for port, direction, kind in ports:
            if kind == "clock":
                rows.append((mode, port, direction, clock, "", "", "", period, uncertainty[clock]))
                continue
            values = {}
            for side in ("max", "min"):
                found = delays.get((port, side), set())
                if len(found) != 1:
                    fail(f"{port} has {len(found)} {side} delays in {mode}, one expected")
                (reference, value), = found
                if reference != clock:
                    fail(f"{port} is timed against {reference} in {mode}, not {clock}")
                values[side] = value
            inside = period - uncertainty[clock] - values["max"]
            rows.append((mode, port, direction, clock, f"{values['max']:.3f}", f"{values['min']:.3f}",
                         f"{inside:.3f}", period, uncertainty[clock]))
            timed += 1
        print(f"budgets: {mode}: {timed} ports with budgets against {clock} at {period} ns, "
              f"{len(ports) - timed} clock ports")

    with open(arguments.table, "w") as stream:
        stream.write("mode,port,direction,clock,outside_max_ns,outside_min_ns,inside_ns,period_ns,setup_uncertainty_ns\n")
        for row in rows:
            stream.write(",".join(str(value) for value in row) + "\n")
    print(f"budgets: wrote {len(rows)} rows to {arguments.table}")


if __name__ == "__main__":
    main()
