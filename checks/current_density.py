#!/usr/bin/env python3
"""DC current density of the supply grids against the technology LEF"""

import argparse
import collections
import csv
import math
import os
import re

from checklib import ROOT, Verdict, main, run_tool

BUCKET_UM = 10.0
NEAR_UM = 0.002
VIA_REACH_UM = 1.0
HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
          "Node1 Y location", "Current"]


def limits(verdict, lef):
    """DCCURRENTDENSITY AVERAGE of each layer: mA per um of width, or per cut"""
    with open(lef) as stream:
        text = stream.read()
    found, kinds = {}, {}
    for match in re.finditer(r"^LAYER (\S+)\s*\n(.*?)^END \1\b", text, re.MULTILINE | re.DOTALL):
        layer, lines = match[1], match[2]
        kind = re.search(r"^\s*TYPE\s+(\w+)", lines, re.MULTILINE)
        density = re.search(r"^\s*DCCURRENTDENSITY\s+AVERAGE\s+([0-9.]+)", lines, re.MULTILINE)
        if kind:
            kinds[layer] = kind[1]
        if density:
            found[layer] = float(density[1])
    if not found:
        verdict.item("lef", False, f"no DCCURRENTDENSITY in {lef}")
    return found, kinds


class Shapes:
    """Boxes of one net on each layer, found by point"""

    def __init__(self):
        self.buckets = collections.defaultdict(list)

    def add(self, layer, box, payload):
        x0, y0, x1, y1 = box
        for i in range(math.floor(x0 / BUCKET_UM), math.floor(x1 / BUCKET_UM) + 1):
            for j in range(math.floor(y0 / BUCKET_UM), math.floor(y1 / BUCKET_UM) + 1):
                self.buckets[(layer, i, j)].append((box, payload))

    def near(self, pair, segment):
        """Vias between two layers nearest a segment's box; the solver puts their nodes on its own grid"""
        x0, y0, x1, y1 = segment
        found = {}
        for key in (pair, pair[::-1]):
            for i in range(math.floor(x0 / BUCKET_UM) - 1, math.floor(x1 / BUCKET_UM) + 2):
                for j in range(math.floor(y0 / BUCKET_UM) - 1, math.floor(y1 / BUCKET_UM) + 2):
                    for box, payload in self.buckets.get((key, i, j), ()):
                        found[box] = (apart(box, segment), payload)
        if not found:
            return []
        least = min(distance for distance, _ in found.values())
        if least > VIA_REACH_UM:
            return []
        return [payload for distance, payload in found.values() if distance <= least + NEAR_UM]

    def at(self, layer, x, y):
        key = (layer, math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM))
        return [(box, payload) for box, payload in self.buckets.get(key, ())
                if box[0] - NEAR_UM <= x <= box[2] + NEAR_UM and box[1] - NEAR_UM <= y <= box[3] + NEAR_UM]


def apart(first, second):
    """Distance between two boxes in um, 0 where they touch or overlap"""
    dx = max(first[0] - second[2], second[0] - first[2], 0.0)
    dy = max(first[1] - second[3], second[1] - first[3], 0.0)
    return math.hypot(dx, dy)


def read_shapes(path):
    """Grid shapes of each net, and standard-cell outlines under the key None"""
    nets = collections.defaultdict(Shapes)
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "cell":
                nets[None].add("cell", tuple(map(float, row[1:5])), "cell")
            elif row[0] in ("wire", "pin"):
                box = tuple(map(float, row[3:7]))
                nets[row[1]].add(row[2], box, row[0])
            elif row[0] == "via":
                cut, bottom, top, cuts = row[2], row[3], row[4], int(row[5])
                box = tuple(map(float, row[6:10]))
                nets[row[1]].add((bottom, top), box, (cut, cuts))
            elif row[0] != "net":
                raise ValueError(f"unparsed line in {path}: {row}")
    return nets


def judge_net(verdict, level, net, csv_path, shapes, cells, density, report, scale):
    """Worst use of the limit on each layer of one net"""
    worst = {}
    unmatched = collections.Counter()
    in_cells = 0
    rows = 0
    with open(csv_path) as stream:
        reader = csv.reader(stream)
        if next(reader, None) != HEADER:
            verdict.item(f"current/{level}/{net}", False, f"{csv_path} does not start with the solver's header")
            return
        for row in reader:
            if len(row) != 7:
                verdict.item(f"current/{level}/{net}", False, f"unparsed line in {csv_path}: {','.join(row)}")
                return
            rows += 1
            layer0, x0, y0, layer1, x1, y1, amperes = row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), float(row[6])
            milliamperes = abs(amperes) * 1e3 * scale
            if layer0 == layer1:
                found = [box for box, _ in shapes.at(layer0, x0, y0)
                         if box[0] - NEAR_UM <= x1 <= box[2] + NEAR_UM and box[1] - NEAR_UM <= y1 <= box[3] + NEAR_UM]
                if not found and layer0 == "Metal1" and cells.at("cell", x0, y0) and cells.at("cell", x1, y1):
                    in_cells += 1
                    continue
                if not found:
                    unmatched[layer0] += 1
                    continue
                # A segment along x flows through the height of its wire, one along y through the width.
                along_x = abs(x1 - x0) >= abs(y1 - y0)
                width = max((box[3] - box[1]) if along_x else (box[2] - box[0]) for box in found)
                limit = density[layer0] * width
                key, place = layer0, f"({x0:.2f}, {y0:.2f}) to ({x1:.2f}, {y1:.2f}), {width:.2f} um wide"
            else:
                pair = (layer0, layer1)
                found = shapes.near(pair, (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
                if not found:
                    unmatched[f"{layer0}-{layer1}"] += 1
                    continue
                cut, cuts = min(found, key=lambda payload: payload[1])
                limit = density[cut] * cuts
                key, place = cut, f"({x0:.2f}, {y0:.2f}), {cuts} cuts"
            share = milliamperes / limit
            report.write(f"{level}\t{net}\t{key}\t{milliamperes:.5f}\t{limit:.5f}\t{share:.4f}\t{place}\n")
            if key not in worst or share > worst[key][0]:
                worst[key] = (share, milliamperes, limit, place)
    verdict.say(f"{level}/{net}: {rows} segments and vias read from {os.path.relpath(csv_path, ROOT)}, "
                f"{in_cells} of them on the cells' own Metal1 pins and not judged")
    if unmatched:
        where = ", ".join(f"{count} on {layer}" for layer, count in sorted(unmatched.items()))
        verdict.item(f"current/{level}/{net}/shapes", False, f"segments on no wire, pin or via of the database: {where}")
    if not worst:
        verdict.item(f"current/{level}/{net}", False, f"no segment judged in {csv_path}")
    for key, (share, milliamperes, limit, place) in sorted(worst.items()):
        verdict.item(f"current/{level}/{net}/{key}", share <= 1.0,
                     f"{milliamperes:.4f} mA against {limit:.4f} mA ({100 * share:.1f}%) at {place}")


def body():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="sign-off folders (layout/final.odb, ir/NET.current.csv)")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--lef", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                      "platforms/ihp-sg13g2/lef/sg13g2_tech.lef"))
    parser.add_argument("--out", default=os.path.join(ROOT, "build/checks/current_density"))
    parser.add_argument("--current-scale", type=float, default=1.0, help="factor on every current, for margins")
    parser.add_argument("--timeout", type=int, default=1800)
    arguments = parser.parse_args()
    verdict = Verdict("current_density")
    if arguments.current_scale != 1.0:
        verdict.say(f"every current is scaled by {arguments.current_scale:g}")
    if not (verdict.need_tool("openroad") and verdict.need_file(arguments.lef, "lef")):
        verdict.finish()
    density, kinds = limits(verdict, arguments.lef)
    verdict.say("limits: " + ", ".join(f"{layer} {value:g} mA/{'cut' if kinds.get(layer) == 'CUT' else 'um'}"
                                     for layer, value in density.items()))
    os.makedirs(arguments.out, exist_ok=True)
    with open(os.path.join(arguments.out, "segments.tsv"), "w") as report:
        report.write("level\tnet\tlayer\tcurrent_ma\tlimit_ma\tshare\tplace\n")
        for folder in arguments.levels:
            level = os.path.basename(os.path.normpath(folder))
            database = os.path.join(folder, "layout/final.odb")
            currents = {net: os.path.join(folder, "ir", f"{net}.current.csv") for net in arguments.nets}
            if not all([verdict.need_file(database)] + [verdict.need_file(path, f"{level}/ir") for path in currents.values()]):
                continue
            table = os.path.join(arguments.out, f"{level}_shapes.tsv")
            command = ["openroad", "-no_init", "-no_splash", "-threads", "1", "-exit", "checks/supply_shapes.tcl"]
            env = {"CHECKS_DB": os.path.abspath(database), "CHECKS_SHAPES": table}
            if run_tool(verdict, level, command, os.path.join(arguments.out, f"{level}_shapes.log"), env,
                        arguments.timeout) is None:
                continue
            shapes = read_shapes(table)
            for net, path in currents.items():
                if net not in shapes:
                    verdict.item(f"current/{level}/{net}", False, f"{database} has no supply net {net}")
                    continue
                judge_net(verdict, level, net, path, shapes[net], shapes[None], density, report,
                          arguments.current_scale)
    verdict.finish()


if __name__ == "__main__":
    main(body)
