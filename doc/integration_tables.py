#!/usr/bin/env python3
"""Run tables of the integration notes"""

import argparse
import collections
import hashlib
import json
import os
import re
import statistics
import sys
import textwrap

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
NOTES = os.path.join(ROOT, "doc", "integration.rst")
SCRIPT = "doc/integration_tables.py"

CORNERS = {"slow": "slow_1p08V_125C", "typ": "typ_1p20V_25C", "fast": "fast_1p32V_m40C"}
DEF_ORIENTATIONS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MX90",
                    "FE": "MY90"}
LANES = ["u_lane0", "u_lane1", "u_lane2", "u_lane3"]
STORE_MACRO = "RM_IHPSG13_1P_512x64_c2_bm_bist"


class Missing(Exception):
    pass


def say(text):
    print(f"integration_tables: {text}", flush=True)


def need(path, what):
    if not os.path.isfile(path):
        raise Missing(f"{what}: {path} does not exist")
    return path


def read_lines(path, what):
    with open(need(path, what), errors="replace") as stream:
        return stream.read().splitlines()


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


# Number formats

def fixed(value, digits=2):
    return f"{value:.{digits}f}"


def short(value):
    text = f"{value:.3f}".rstrip("0")
    return text + "0" if text.endswith(".") else text


def significant(value, digits=4):
    if value == 0:
        return "0"
    places = max(0, digits - 1 - int(f"{abs(value):e}".split("e")[1]))
    return f"{value:.{places}f}"


def size_text(count):
    if count < 1000:
        return f"{count} bytes"
    if count < 1000 ** 2:
        return f"{significant(count / 1000, 3)} kB"
    return f"{significant(count / 1000 ** 2, 3)} MB"


def span(values, digits=3, unit=""):
    low, high = min(values), max(values)
    if abs(high - low) < 0.5 * 10 ** -digits:
        return f"{fixed(low, digits)}{unit}"
    return f"{fixed(low, digits)} to {fixed(high, digits)}{unit}"


def most_common_step(values):
    steps = [round(b - a, 3) for a, b in zip(values, values[1:]) if b - a > 1e-6]
    if not steps:
        return None
    return collections.Counter(steps).most_common(1)[0][0]


def bus_text(name, bits):
    if not bits:
        return f"``{name}``"
    return f"``{name}[{max(bits)}:{min(bits)}]``"


# Build readers

class Build:
    def __init__(self, folder):
        self.folder = os.path.abspath(folder)
        if not os.path.isdir(self.folder):
            raise Missing(f"build folder {self.folder} does not exist")
        self._cache = {}

    def path(self, *parts):
        return os.path.join(self.folder, *parts)

    def cached(self, key, loader):
        if key not in self._cache:
            self._cache[key] = loader()
        return self._cache[key]

    def report(self, level):
        def load():
            with open(need(self.path("signoff", level, "report.json"), f"sign-off report of {level}")) as stream:
                return json.load(stream)
        return self.cached(("report", level), load)

    def figure(self, level, name):
        figures = self.report(level).get("figures", {})
        if name not in figures:
            raise Missing(f"figure {name} is not in {self.path('signoff', level, 'report.json')}")
        value = figures[name]
        return value.get("value") if isinstance(value, dict) else value

    def item(self, level, check, name):
        items = self.report(level).get("checks", {}).get(check, {}).get("items", [])
        for entry in items:
            if entry.get("name") == name:
                return entry.get("text", "")
        raise Missing(f"item {check}/{name} is not in {self.path('signoff', level, 'report.json')}")

    def top_def(self):
        return self.cached("def", lambda: read_def(self.path("psr_top", "6_final.def")))

    def lef_size(self, path, macro):
        def load():
            inside = False
            for line in read_lines(path, f"abstract of {macro}"):
                words = line.split()
                if words[:2] == ["MACRO", macro]:
                    inside = True
                elif inside and words[:1] == ["SIZE"]:
                    return float(words[1]), float(words[3])
            raise Missing(f"no SIZE of {macro} in {path}")
        return self.cached(("lef", path, macro), load)

    def lane_size(self):
        return self.lef_size(self.path("psr_lane", "psr_lane.lef"), "psr_lane")

    def timing(self, mode, corner):
        return self.cached(("sta", mode, corner), lambda: read_sta(
            self.path("signoff", "psr_top", "timing", mode, CORNERS[corner], "sta.tsv")))

    def check_log(self, name):
        return read_lines(self.path("checks", "run_all", f"{name}.log"), f"log of the own check {name}")

    def manifest(self):
        def load():
            files = {}
            for line in read_lines(self.path("handoff", "MANIFEST.txt"), "the kit's manifest"):
                words = line.split()
                if len(words) == 3 and words[1].isdigit():
                    files[words[2]] = (words[0], int(words[1]))
            if not files:
                raise Missing(f"no file listed in {self.path('handoff', 'MANIFEST.txt')}")
            return files
        return self.cached("manifest", load)


def read_def(path):
    design = {"die": None, "rows": [], "components": {}, "pins": {}}
    scale = 1000.0
    section = None
    pin = None
    for line in read_lines(path, "the top's final DEF"):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            scale = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            design["die"] = tuple(numbers[:4])
        elif words[0] == "ROW":
            count, step = int(words[7]), float(words[11]) / scale
            x, y = float(words[3]) / scale, float(words[4]) / scale
            design["rows"].append((x, y, x + count * step))
        elif words[0] in ("COMPONENTS", "PINS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-":
            match = re.search(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                name = words[1].replace("\\", "")
                design["components"][name] = (words[2], float(match.group(1)) / scale,
                                              float(match.group(2)) / scale, match.group(3))
        elif section == "PINS":
            if words[0] == "-":
                pin = {"name": words[1], "special": "SPECIAL" in words, "rects": [], "place": None,
                       "use": words[words.index("USE") + 1] if "USE" in words else ""}
                design["pins"][words[1]] = pin
            if pin is None:
                continue
            match = re.search(r"LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", line)
            if match:
                pin["rects"].append((match.group(1),) + tuple(float(match.group(i)) / scale for i in range(2, 6)))
            match = re.search(r"(?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if match:
                pin["place"] = (float(match.group(1)) / scale, float(match.group(2)) / scale, match.group(3))
    if design["die"] is None or not design["rows"] or not design["pins"]:
        raise Missing(f"no die, rows or pins read from {path}")
    return design


def read_sta(path):
    timing = {"ports": {}, "sinks": [], "slack": {"max": {}, "min": {}}}
    for line in read_lines(path, "the top's sign-off timing table"):
        fields = line.split("\t")
        kind = fields[0]
        if kind == "port":
            timing["ports"][fields[1]] = fields[2]
        elif kind == "sink":
            timing["sinks"].append((fields[1], fields[2], float(fields[3])))
        elif kind == "slack" and len(fields) >= 6:
            slack = float(fields[4])
            for name in fields[5:7]:
                worst = timing["slack"][fields[1]]
                if name not in worst or slack < worst[name]:
                    worst[name] = slack
    if not timing["sinks"] or not timing["slack"]["max"]:
        raise Missing(f"no clock sink or slack line in {path}")
    return timing


def pin_centre(pin):
    layer, x0, y0, x1, y1 = pin["rects"][0]
    x, y, _ = pin["place"]
    return layer, x + (x0 + x1) / 2, y + (y0 + y1) / 2


# Tables

class Table:
    def __init__(self, caption, header, widths, rows):
        self.caption, self.header, self.widths, self.rows = caption, header, widths, rows


def lane_places(build):
    design = build.top_def()
    places = {}
    for name in LANES:
        if name not in design["components"]:
            raise Missing(f"{name} is not placed in {build.path('psr_top', '6_final.def')}")
        _, x, y, orientation = design["components"][name]
        places[name] = (x, y, DEF_ORIENTATIONS.get(orientation, orientation))
    return places


def table_runs(build, run):
    rows = [
        [run.lane, f"the release run of {run.commit}, lane",
         "sign-off folder ``build/signoff/psr_lane`` and layout in ``build/psr_lane``"],
        [run.top, f"the release run of {run.commit}, top, on {run.lane}'s views",
         "sign-off folder ``build/signoff/psr_top``, layout and logs in ``build/psr_top``"],
        ["own checks", f"``checks/run_all.sh`` on {run.lane} and {run.top}", "``build/checks``"],
        ["hand-off kit", f"``flow/handoff.sh`` on {run.lane} and {run.top}", "``build/handoff``"],
    ]
    for label in ("signoff/psr_lane", "signoff/psr_top", "checks/run_all", "handoff"):
        if not os.path.isdir(build.path(label)):
            raise Missing(f"folder {build.path(label)} does not exist")
    return Table("Runs and folders that the figures come from", ["Run", "Content", "Folder"], [16, 44, 40], rows)


def table_top_figures(build, run):
    arrivals = [build.figure("psr_top", f"clock_arrival_core_clk_func_{CORNERS[corner]}_ns")
                for corner in ("slow", "typ", "fast")]
    ir = {rail: ir_percent(build, "psr_top", rail) for rail in ("VDD", "VSS")}
    highest = max(dc_items(build), key=lambda entry: entry["share"])
    flat = flat_summary(build)
    region = utilization(build, "region")
    rows = [
        ["workload power, whole strip, typical corner", f"{fixed(build.figure('psr_top', 'power_mw'), 1)} mW"],
        ["static IR drop in the top, VDD and VSS", f"{fixed(ir['VDD'], 3)}%, {fixed(ir['VSS'], 3)}%"],
        [f"highest share of the DC limit ({highest['level']} {highest['rail']}, {highest['layer']})",
         f"{fixed(highest['share'], 1)}%"],
        ["``core_clk`` mean arrival at the top's registers, slow, typical, fast",
         ", ".join(fixed(value, 3) for value in arrivals) + " ns"],
        ["port registers of the top, largest distance from their mean, slow",
         f"{fixed(port_skew(build, 'slow'), 3)} ns"],
        ["clock-pin slew at the typical corner, worst", f"{fixed(build.figure('psr_top', 'clock_slew_ps'), 1)} ps"],
        ["setup at the slow corner, func; hold at the fast corner",
         f"{signed(build.figure('psr_top', 'setup_slack_func_slow_1p08V_125C_ns'))} ns; "
         f"{signed(build.figure('psr_top', 'hold_slack_func_fast_1p32V_m40C_ns'))} ns"],
        ["flat timing with four lanes, setup (slow) and hold (fast)",
         f"{signed(flat[('func', 'slow', 'setup')])} ns; {signed(flat[('func', 'fast', 'hold')])} ns"],
        ["region utilization after routing", f"{fixed(region, 1)}%"],
    ]
    return Table(f"Sign-off figures of the top ({run.top} of {run.commit}, ``build/signoff/psr_top`` and "
                 f"``build/checks``)", ["Item", run.top], [60, 40], rows)


def signed(value, digits=3):
    return f"{value:+.{digits}f}"


def table_outline(build, run):
    design = build.top_def()
    x0, y0, x1, y1 = design["die"]
    width, height = x1 - x0, y1 - y0
    lane_width, lane_height = build.lane_size()
    places = lane_places(build)

    # Core and tie columns from the rows
    core_x0 = min(row[0] for row in design["rows"])
    core_x1 = max(row[2] for row in design["rows"])
    heights = sorted({row[1] for row in design["rows"]})
    row_height = most_common_step(heights)
    core_y0, core_y1 = heights[0], heights[-1] + row_height
    west_tie = max(row[2] for row in design["rows"] if abs(row[0] - core_x0) < 1e-3 and row[2] < places["u_lane0"][0] + 1e-3)
    east_tie = min(row[0] for row in design["rows"] if abs(row[2] - core_x1) < 1e-3
                   and row[0] > places["u_lane3"][0] + lane_width - 1e-3)

    lane_y = {place[1] for place in places.values()}
    lanes = ", ".join(f"``{name}`` at x = {fixed(places[name][0])} um ({places[name][2]})" for name in LANES)
    lanes += f", all at y = {fixed(lane_y.pop())} um" if len(lane_y) == 1 else \
        ", at y = " + ", ".join(fixed(places[name][1]) for name in LANES) + " um"
    gaps = [places["u_lane1"][0] - places["u_lane0"][0] - lane_width,
            places["u_lane3"][0] - places["u_lane2"][0] - lane_width]
    region = (places["u_lane1"][0] + lane_width, places["u_lane2"][0])

    # Replacement stores from their macro instances
    macro_width, macro_height = build.lef_size(build.path("psr_top", f"{STORE_MACRO}_route.lef"), STORE_MACRO)
    stores = sorted((x, y, orientation) for _, (master, x, y, orientation) in design["components"].items()
                    if master == STORE_MACRO)
    if len(stores) != 2:
        raise Missing(f"{len(stores)} instances of {STORE_MACRO} in {build.path('psr_top', '6_final.def')}, not 2")
    boxes = []
    for x, y, orientation in stores:
        turned = orientation in ("W", "E", "FW", "FE")
        boxes.append((x, y, x + (macro_height if turned else macro_width), y + (macro_width if turned else macro_height)))
    store_text = (f"x = {fixed(min(box[0] for box in boxes))} to {fixed(max(box[2] for box in boxes))} um, "
                  f"y = {fixed(min(box[1] for box in boxes))} to {fixed(max(box[3] for box in boxes))} um, "
                  f"west store {DEF_ORIENTATIONS[stores[0][2]]}, east store {DEF_ORIENTATIONS[stores[1][2]]}")

    lane_top = max(place[1] for place in places.values()) + lane_height
    ends = (core_x0 - x0, x1 - core_x1)
    ties = (west_tie - core_x0, core_x1 - east_tie)
    halos = (places["u_lane0"][0] - west_tie, east_tie - places["u_lane3"][0] - lane_width)
    if abs(ends[0] - ends[1]) < 1e-3 and abs(ties[0] - ties[1]) < 1e-3 and abs(halos[0] - halos[1]) < 1e-3:
        end_text = (f"{fixed(ends[0])} um outside the core, then a tie column of {fixed(ties[0])} um and "
                    f"{fixed(halos[0])} um of halo before lane 0 and after lane 3")
    else:
        end_text = (f"west: {fixed(ends[0])} um outside the core, a tie column of {fixed(ties[0])} um and "
                    f"{fixed(halos[0])} um before lane 0; east: {fixed(ends[1])} um, {fixed(ties[1])} um and "
                    f"{fixed(halos[1])} um after lane 3")
    rows = [
        ["die", f"{fixed(width)} x {fixed(height)} um ({fixed(width / height)}:1)"],
        ["core", f"x = {fixed(core_x0)} to {fixed(core_x1)} um, y = {fixed(core_y0)} to {fixed(core_y1)} um "
                 f"(rows of {fixed(row_height)} um)"],
        [f"lanes, {fixed(lane_width)} x {fixed(lane_height)} um each", lanes],
        ["gaps between neighbouring lanes", span(gaps, 2, " um")],
        ["top's region", f"x = {fixed(region[0])} to {fixed(region[1])} um"],
        ["replacement stores", store_text],
        ["service channel", f"y = {fixed(lane_top)} to {fixed(y1)} um, above the lanes"],
        ["each end", end_text],
    ]
    return Table(f"Outline ({run.top} of {run.commit}, ``build/psr_top``)", ["Item", "Size or place"], [30, 70],
                 rows)


OUTLINE_ITEM = re.compile(r"^(?:PASS|FAIL) outline/(\d+)/(\d+): ([^,]+), x (\S+) to (\S+), y (\S+) to (\S+) um")
OUTLINE_DIE = re.compile(r"the die x (\S+) to (\S+), y (\S+) to (\S+) um")


def table_edge_shapes(build, run):
    die = None
    layers = collections.OrderedDict()
    for line in build.check_log("floorplan_final"):
        match = OUTLINE_DIE.search(line)
        if match and line.startswith("floorplan_final: outline:"):
            die = tuple(float(value) for value in match.groups())
        match = OUTLINE_ITEM.match(line)
        if match and die:
            number, _, name, _, _, bottom, top = match.groups()
            entry = layers.setdefault((int(number), name.split(".")[0]), [float("inf"), float("inf")])
            entry[0] = min(entry[0], die[3] - float(top))
            entry[1] = min(entry[1], float(bottom) - die[2])
    if die is None or not layers:
        raise Missing(f"no outline items of the GDS in {build.path('checks', 'run_all', 'floorplan_final.log')} "
                      "(the floorplan check after routing must read the top's GDS)")

    def distance(value):
        return f"{fixed(-value, 3)} beyond" if value < -0.0005 else f"{fixed(max(value, 0.0), 3)}"

    rows = [[layer, distance(north), distance(south)] for (_, layer), (north, south) in sorted(layers.items())]
    return Table(f"Shapes nearest the north and south edges, in um ({run.top} of {run.commit}, GDS read by the "
                 f"own floorplan check, ``build/checks``)", ["Layer", "North edge", "South edge"], [40, 30, 30], rows)


def signal_pins(build):
    design = build.top_def()
    x0, y0, x1, y1 = design["die"]
    edges = collections.defaultdict(list)
    for name, pin in design["pins"].items():
        if pin["special"] or pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["rects"] or pin["place"] is None:
            raise Missing(f"pin {name} has no shape in {build.path('psr_top', '6_final.def')}")
        layer, x, y = pin_centre(pin)
        edge = ("north" if abs(y - y1) < 2 else "south" if abs(y - y0) < 2 else
                "west" if abs(x - x0) < 2 else "east" if abs(x - x1) < 2 else "inside")
        edges[edge].append((x if edge in ("north", "south") else y, name, layer))
    for pins in edges.values():
        pins.sort()
    return edges


CONTENT = [(r"^ctl_", "control port"), (r"_clk$", "clocks"), (r"_rst_n$", "resets"), (r"^test_mode$", "``test_mode``"),
           (r"^scan_en$", "``scan_en``"), (r"^scan_in\[", "``scan_in``"), (r"^ig_", "ingress stream"),
           (r"^eg_", "egress stream"), (r"^scan_out\[", "``scan_out``")]


def table_signal_pins(build, run):
    edges = signal_pins(build)
    if "inside" in edges:
        raise Missing(f"pins away from the die edge: {', '.join(name for _, name, _ in edges['inside'][:4])}")
    rows = []
    for edge in ("north", "south"):
        pins = edges.get(edge, [])
        if not pins:
            rows.append([edge, "0", "", "", "", ""])
            continue
        content = []
        for _, name, _ in pins:
            label = next((text for pattern, text in CONTENT if re.search(pattern, name)), f"``{name}``")
            if label not in content:
                content.append(label)
        step = most_common_step([place for place, _, _ in pins])
        rows.append([edge, str(len(pins)), "/".join(sorted({layer for _, _, layer in pins})),
                     f"{short(step)} um" if step else "", f"x = {fixed(pins[0][0])} to {fixed(pins[-1][0])} um",
                     ", ".join(content)])
    ends = sum(len(edges.get(edge, [])) for edge in ("east", "west"))
    rows.append(["east, west", str(ends), "", "", "", "the ends abut other blocks" if ends == 0 else
                 ", ".join(f"``{name}``" for edge in ("east", "west") for _, name, _ in edges.get(edge, []))])
    return Table(f"Signal pins by edge ({run.top} of {run.commit}, ``build/psr_top``)",
                 ["Edge", "Pins", "Layer", "Pitch", "Pin centres", "Content"], [12, 8, 10, 10, 26, 34], rows)


def interface(name):
    return next((prefix for prefix in ("ctl_", "ig_", "eg_") if name.startswith(prefix)), "")


def table_pin_groups(build, run):
    edges = signal_pins(build)
    rows = []
    for edge in ("north", "south", "east", "west"):
        runs = []
        for place, name, _ in edges.get(edge, []):
            match = re.fullmatch(r"(.+)\[(\d+)\]", name)
            base, bit = (match.group(1), int(match.group(2))) if match else (name, None)
            last = runs[-1] if runs else None
            if last and bit is not None and last["base"] == base:
                last["bits"].append(bit)
            elif last and bit is None and last["base"] is None and interface(last["names"][-1]) == interface(name):
                last["names"].append(name)
            else:
                runs.append({"base": base if bit is not None else None, "bits": [bit] if bit is not None else [],
                             "names": [] if bit is not None else [name], "places": []})
            runs[-1]["places"].append(place)
        for group in runs:
            label = bus_text(group["base"], group["bits"]) if group["base"] else \
                ", ".join(f"``{name}``" for name in group["names"])
            places = group["places"]
            rows.append([edge, label, str(len(places)), fixed(places[0]), fixed(places[-1]) if len(places) > 1 else ""])
    return Table(f"Pin groups from west to east ({run.top} of {run.commit}, ``build/psr_top``)",
                 ["Edge", "Group", "Pins", "First centre (x, um)", "Last centre (x, um)"], [12, 30, 10, 24, 24], rows)


def supply_straps(build):
    design = build.top_def()
    nets = {}
    for name, pin in design["pins"].items():
        if not (pin["special"] and pin["use"] in ("POWER", "GROUND")):
            continue
        x, y, _ = pin["place"]
        nets[name] = sorted((layer, x + a, y + b, x + c, y + d) for layer, a, b, c, d in pin["rects"])
    if not nets:
        raise Missing(f"no supply pin in {build.path('psr_top', '6_final.def')}")
    return nets


def table_supply_pins(build, run):
    rows = []
    nets = supply_straps(build)
    for name, straps in sorted(nets.items(), key=lambda pair: min(strap[2] for strap in pair[1])):
        straps = sorted(straps, key=lambda strap: strap[2])
        widths = {round(strap[4] - strap[2], 3) for strap in straps}
        first = straps[0]
        step = most_common_step([strap[2] for strap in straps])
        rows.append([name, str(len(straps)), "/".join(sorted({strap[0] for strap in straps})),
                     "/".join(f"{short(width)} um" for width in sorted(widths)),
                     f"{fixed(first[2])} to {fixed(first[4])} um", f"{short(step)} um" if step else "",
                     f"{fixed(min(strap[1] for strap in straps))} to {fixed(max(strap[3] for strap in straps))} um"])
    return Table(f"Supply pins ({run.top} of {run.commit}, ``build/psr_top``)",
                 ["Net", "Straps", "Layer", "Width", "First strap (y)", "Pitch", "Extent (x)"],
                 [10, 10, 14, 12, 24, 12, 18], rows)


def power_voltage(build, level):
    text = build.item(level, "power", "total")
    match = re.search(r"([0-9.]+) mW .*corner \w+_(\d+)p(\d+)V", text)
    if not match:
        raise Missing(f"no power and corner in the power item of {level}: {text}")
    return float(match.group(1)), float(f"{match.group(2)}.{match.group(3)}")


def table_supply_current(build, run):
    strip = build.figure("psr_top", "power_mw")
    lane = build.figure("psr_lane", "power_mw")
    _, voltage = power_voltage(build, "psr_top")
    _, lane_voltage = power_voltage(build, "psr_lane")
    if abs(voltage - lane_voltage) > 1e-6:
        raise Missing(f"the levels' power runs are at {voltage} V and {lane_voltage} V")
    lanes = len(lane_places(build))
    straps = min(len(straps) for straps in supply_straps(build).values())
    own = strip - lanes * lane
    rows = [
        ["whole strip", f"{significant(strip)} mW", f"{significant(strip / voltage)} mA",
         f"{run.top}, ``build/signoff/psr_top``"],
        ["each lane, within that", f"{significant(lane)} mW", f"{significant(lane / voltage)} mA",
         f"{run.lane}, ``build/signoff/psr_lane``"],
        ["the top's own cells and stores", f"{significant(own)} mW", f"{significant(own / voltage)} mA",
         f"{run.top} less {lanes} lanes"],
        [f"each {supply_layer(build)} strap, on average", "", f"{significant(strip / voltage / straps)} mA",
         f"{run.top}, {significant(strip / voltage)} mA over {straps} straps"],
    ]
    return Table(f"Supply current of the workload at {fixed(voltage)} V ({run.lane} and {run.top} of {run.commit})",
                 ["Part", "Power", "Current per rail", "Run and folder"], [36, 16, 18, 30], rows)


def supply_layer(build):
    layers = {strap[0] for straps in supply_straps(build).values() for strap in straps}
    return "/".join(sorted(layers))


def ir_percent(build, level, rail):
    text = build.item(level, "ir", f"drop/{rail}")
    match = re.match(r"([0-9.]+) % \(at most ([0-9.]+)\)", text)
    if not match:
        raise Missing(f"no drop in the IR item {rail} of {level}: {text}")
    return float(match.group(1))


def ir_limit(build, level, rail):
    return float(re.match(r"[0-9.]+ % \(at most ([0-9.]+)\)", build.item(level, "ir", f"drop/{rail}")).group(1))


def table_ir_drop(build, run):
    _, voltage = power_voltage(build, "psr_top")
    millivolts = voltage * 10

    def both(percent):
        return f"{fixed(percent, 3)}% ({fixed(percent * millivolts, 2)} mV)"

    total = ir_limit(build, "psr_lane", "VDD") + ir_limit(build, "psr_top", "VDD")
    rows = []
    for rail in ("VDD", "VSS"):
        lane, top = ir_percent(build, "psr_lane", rail), ir_percent(build, "psr_top", rail)
        left = total - lane - top
        rows.append([rail, both(lane), both(top), both(lane + top),
                     f"{fixed(left, 3)}% ({fixed(left * millivolts, 1)} mV)"])
    return Table(f"Static IR drop at {fixed(voltage)} V ({run.lane}, ``build/signoff/psr_lane``, and {run.top}, "
                 f"``build/signoff/psr_top``, of {run.commit})",
                 ["Rail", "Inside a lane", "In the top", "Strip, sum",
                  f"Left of {total:g}% ({fixed(total * millivolts, 0)} mV)"], [10, 20, 20, 24, 26], rows)


DC_ITEM = re.compile(r"^(?:PASS|FAIL) current/(psr_lane|psr_top)/(VDD|VSS)/(\S+): ([0-9.]+) mA against ([0-9.]+) mA "
                     r"\(([0-9.]+)%\)")
DC_GROUPS = {"Via1": "Via1 to Via4", "Via2": "Via1 to Via4", "Via3": "Via1 to Via4", "Via4": "Via1 to Via4",
             "Metal2": "Metal2 to Metal5", "Metal3": "Metal2 to Metal5", "Metal4": "Metal2 to Metal5",
             "Metal5": "Metal2 to Metal5"}


def dc_items(build):
    def load():
        found = []
        for line in build.check_log("current_density"):
            match = DC_ITEM.match(line)
            if match:
                level, rail, layer, current, limit, _ = match.groups()
                found.append({"level": level.replace("psr_", ""), "rail": rail, "layer": layer,
                              "current": float(current), "limit": float(limit),
                              "share": 100 * float(current) / float(limit)})
        if not found:
            raise Missing(f"no current item in {build.path('checks', 'run_all', 'current_density.log')}")
        return found
    return build.cached("dc", load)


def table_dc_share(build, run):
    # Keep the worst rail of each layer group, and both rails on Metal1
    worst = {}
    for entry in dc_items(build):
        group = DC_GROUPS.get(entry["layer"], entry["layer"])
        key = (entry["level"], group, entry["rail"] if group == "Metal1" else "")
        if key not in worst or entry["share"] > worst[key]["share"] + 1e-9:
            worst[key] = dict(entry, group=group, rails={entry["rail"]})
        elif abs(entry["share"] - worst[key]["share"]) < 1e-9:
            worst[key]["rails"].add(entry["rail"])
    rows = []
    for level in ("top", "lane"):
        entries = sorted((entry for (name, _, _), entry in worst.items() if name == level),
                         key=lambda entry: -entry["share"])
        for entry in entries:
            pinned = entry["group"] == "TopMetal2" and level == "top"
            if entry["share"] < 1.0 and not pinned:
                continue
            share = f"{fixed(entry['share'], 1)}%"
            if pinned and entry["current"] == 0:
                share += ", because the analysis feeds the straps as pins"
            rows.append([level, "both" if len(entry["rails"]) == 2 else entry["rail"], entry["group"],
                         f"{significant(entry['current'], 3)} mA", f"{significant(entry['limit'], 3)} mA", share])
    return Table(f"Highest share of the DC limit, every layer group at 1% or more (own checks on {run.lane} and "
                 f"{run.top} of {run.commit}, ``build/checks``)",
                 ["Level", "Rail", "Layer", "Current", "Limit", "Share"], [10, 10, 18, 16, 16, 30], rows)


LANE_ARRIVAL = re.compile(r"^PASS port_arrival/(u_lane\d)/(\w+): lane's port registers ([0-9.]+) ns \((\d+), "
                          r"spread ([0-9.]+)\)")
LANE_PIN = re.compile(r"^PASS insertion/(u_lane\d)/(\w+): .*the pin at ([0-9.]+) ns")
FLOORPLAN_ITEM = re.compile(r"^(PASS|FAIL) (port_arrival|insertion)/")


def port_skew(build, corner):
    text = build.item("psr_top", "clocks", f"port_skew/func/{CORNERS[corner]}/core_clk")
    return float(text.split()[0])


def table_clock_arrivals(build, run):
    corners = ("slow", "typ", "fast")
    sinks = {corner: build.timing("func", corner)["sinks"] for corner in corners}

    def select(corner, clock, test=lambda name: True):
        values = [arrival for sink_clock, name, arrival in sinks[corner] if sink_clock == clock and test(name)]
        if not values:
            raise Missing(f"no {clock} sink in the top's {corner} timing table matches")
        return values

    def head(name):
        return ".u_buffer.head[" in name

    def egress(name):
        return name.startswith("eg_")

    core_count = len(select("slow", "core_clk"))
    heads = len(select("slow", "core_clk", head))
    egresses = len(select("slow", "core_clk", egress))
    mgmt_count = len(select("slow", "mgmt_clk"))
    folder = f"{run.top}, ``build/signoff/psr_top``"
    rows = [
        [f"``core_clk`` to the top's {core_count:,} registers, mean (the reference of the port budgets)"] +
        [fixed(statistics.fmean(select(corner, "core_clk")), 3) for corner in corners] + [folder],
        ["same, earliest to latest"] + [span(select(corner, "core_clk")) for corner in corners] + [folder],
        ["same without the head registers"] +
        [span(select(corner, "core_clk", lambda name: not head(name))) for corner in corners] + [folder],
        [f"the collector's {heads:,} head registers"] +
        [span(select(corner, "core_clk", head)) for corner in corners] + [folder],
        [f"the {egresses:,} egress registers"] + [span(select(corner, "core_clk", egress)) for corner in corners] +
        [folder],
        ["port registers of the top, largest distance from their mean"] +
        [fixed(port_skew(build, corner), 3) for corner in corners] + [folder],
    ]

    # Lane figures from the own floorplan check, which times the slow and fast corners
    pins, means, spreads = (collections.defaultdict(dict) for _ in range(3))
    for line in build.check_log("floorplan_final"):
        match = LANE_ARRIVAL.match(line)
        if match:
            lane, corner, mean, _, spread = match.groups()
            means[corner][lane], spreads[corner][lane] = float(mean), float(spread)
        match = LANE_PIN.match(line)
        if match:
            pins[match.group(2)][match.group(1)] = float(match.group(3))
        if FLOORPLAN_ITEM.match(line) and line.startswith("FAIL"):
            raise Missing(f"the own floorplan check failed an arrival item: {line[:120]}")
    for corner in ("slow", "fast"):
        if set(pins[corner]) != set(LANES) or set(means[corner]) != set(LANES):
            raise Missing(f"no {corner} lane arrivals for every lane in "
                          f"{build.path('checks', 'run_all', 'floorplan_final.log')}")
    checks = f"own checks on {run.lane} and {run.top}, ``build/checks``"

    def lane_row(values, text):
        return [text(values[corner].values()) if values.get(corner) else "not measured" for corner in corners]

    rows += [
        ["the lanes' clock pins"] + lane_row(pins, span) + [checks],
        ["the lanes' port registers, mean of each lane"] + lane_row(means, span) + [checks],
        ["spread of a lane's port registers"] + lane_row(spreads, lambda values: fixed(max(values), 3)) + [checks],
        [f"``mgmt_clk`` to its {mgmt_count:,} registers, mean"] +
        [fixed(statistics.fmean(select(corner, "mgmt_clk")), 3) for corner in corners] + [folder],
        ["same, earliest to latest"] + [span(select(corner, "mgmt_clk")) for corner in corners] + [folder],
    ]
    return Table(f"Clock arrival after the edge at the pin, in ns ({run.lane} and {run.top} of {run.commit})",
                 ["Item", "Slow, 1.08 V, 125 C", "Typical, 1.20 V, 25 C", "Fast, 1.32 V, -40 C", "Run and folder"],
                 [34, 14, 14, 14, 24], rows)


PORT_GROUPS = [
    ("ingress words (``ig_valid``, ``ig_sop``, ``ig_eop``, ``ig_tag``, ``ig_offset``, ``ig_bytes``, ``ig_data``)",
     "``core_clk``", "in", "3.8 ns, 0", ["ig_valid", "ig_sop", "ig_eop", "ig_tag", "ig_offset", "ig_bytes", "ig_data"]),
    ("ingress ready and credits (``ig_ready``, ``ig_cr_valid``, ``ig_cr_last``, ``ig_cr_tag``)",
     "``core_clk``", "out", "3.4 ns, 0", ["ig_ready", "ig_cr_valid", "ig_cr_last", "ig_cr_tag"]),
    ("egress words (``eg_valid``, ``eg_sop``, ``eg_eop``, ``eg_tag``, ``eg_offset``, ``eg_bytes``, ``eg_data``, "
     "``eg_csum``)", "``core_clk``", "out", "3.4 ns, 0",
     ["eg_valid", "eg_sop", "eg_eop", "eg_tag", "eg_offset", "eg_bytes", "eg_data", "eg_csum"]),
    ("egress ready (``eg_ready``)", "``core_clk``", "in", "3.8 ns, 0", ["eg_ready"]),
    ("control requests (``ctl_req``, ``ctl_we``, ``ctl_addr``, ``ctl_wdata``)", "``mgmt_clk``", "in", "9.0 ns, 0",
     ["ctl_req", "ctl_we", "ctl_addr", "ctl_wdata"]),
    ("control answers (``ctl_ack``, ``ctl_err``, ``ctl_rdata``)", "``mgmt_clk``", "out", "9.0 ns, 0",
     ["ctl_ack", "ctl_err", "ctl_rdata"]),
    ("``scan_in[18:0]``, ``scan_en``, ``test_mode``, and ``scan_in[19]`` on ``mgmt_clk`` at 9.0 ns", "``core_clk``",
     "in", "3.8 ns, 0", ["scan_in", "scan_en", "test_mode"]),
    ("``scan_out[18:0]``, and ``scan_out[19]`` on ``mgmt_clk`` at 9.0 ns", "``core_clk``", "out", "3.4 ns, 0",
     ["scan_out"]),
]


def table_port_slack(build, run):
    setup = build.timing("func", "slow")
    hold = build.timing("func", "fast")

    def worst(timing, kind, bases, exclude=()):
        found = [(slack, name) for name, slack in timing["slack"][kind].items()
                 if name in timing["ports"] and re.sub(r"\[\d+\]$", "", name) in bases and name not in exclude]
        if not found:
            raise Missing(f"no {kind} slack of the ports {', '.join(bases)} in the top's timing table")
        return min(found)

    def named(pair, alone):
        return f"{fixed(pair[0], 3)} ns" if alone else f"{fixed(pair[0], 3)} ns (``{pair[1]}``)"

    rows = []
    for ports, clock, direction, budget, bases in PORT_GROUPS:
        alone = len(bases) == 1 and not any(re.fullmatch(rf"{bases[0]}\[\d+\]", name) for name in setup["ports"])
        late = worst(setup, "max", bases)
        setup_text = named(late, alone)
        if "eg_valid" in bases and late[1] == "eg_valid":
            setup_text += f", {fixed(worst(setup, 'max', bases, {'eg_valid'})[0], 3)} ns on the others"
        rows.append([ports, clock, direction, budget, setup_text, named(worst(hold, "min", bases), alone)])
    resets = [f"{fixed(worst(setup, 'max', [name])[0], 3)} ns" for name in ("core_rst_n", "mgmt_rst_n")]
    rows.append(["``core_rst_n``, ``mgmt_rst_n``", "own clock", "in",
                 "8.51 ns to the first synchronizer stage, hold not checked", ", ".join(resets), "not checked"])
    return Table(f"Port budgets and slack in functional mode ({run.top} of {run.commit}, ``build/signoff/psr_top``)",
                 ["Ports", "Clock", "Dir", "Budget, max and min", "Setup slack, slow", "Hold slack, fast"],
                 [28, 11, 7, 12, 21, 21], rows)


SCAN_CHAIN = re.compile(r"^scan: chain (\d+) on (\S+), (\d+) flops$")


def scan_chains(build, level):
    path = build.path(level, "logs", "3_place.log")
    chains = {}
    for line in read_lines(path, f"placement log of {level}"):
        match = SCAN_CHAIN.match(line)
        if match:
            chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        raise Missing(f"no scan chain reported in {path}")
    return chains


def table_scan_chains(build, run):
    lane = scan_chains(build, "psr_lane")
    top = scan_chains(build, "psr_top")
    lane_clocks = {clock for clock, _ in lane.values()}
    lane_flops = {flops for _, flops in lane.values()}
    count = len(lane)
    if len(lane_clocks) != 1:
        raise Missing(f"the lane's chains run on {', '.join(sorted(lane_clocks))}")
    flops = f"{lane_flops.pop():,} each" if len(lane_flops) == 1 else \
        ", ".join(f"{lane[index][1]:,}" for index in sorted(lane))
    lane_clock = next(iter(lane_clocks))
    rows = []
    for index, name in enumerate(LANES):
        rows.append([f"{index * count} to {index * count + count - 1}", f"``{name}``, chains 0 to {count - 1}",
                     f"``{lane_clock}``", flops if index == 0 else "as lane 0",
                     f"{run.lane}, ``build/psr_lane/logs``"])
    for index in sorted(top):
        clock, number = top[index]
        rows.append([str(index), "top", f"``{clock}``", f"{number:,}", f"{run.top}, ``build/psr_top/logs``"])
    return Table(f"Scan chains ({run.lane} and {run.top} of {run.commit})",
                 ["``scan_in``, ``scan_out`` bit", "Chain", "Clock", "Flops", "Run and folder"], [20, 22, 14, 24, 20],
                 rows)


KIT_ROWS = [
    ("``psr_lane/psr_lane.gds``, ``psr_lane.lef``, ``psr_lane.v``",
     "lane layout, the abstract that all four slots use, netlist",
     [r"psr_lane/psr_lane\.gds", r"psr_lane/psr_lane\.lef", r"psr_lane/psr_lane\.v"], "list"),
    ("``psr_lane/psr_lane_{slow,typ,fast}.lib``",
     "lane timing views, each written in a session of its own without a driving cell on the clock",
     [r"psr_lane/psr_lane_(slow|typ|fast)\.lib"], "each"),
    ("``psr_lane/psr_lane_{slow,typ,fast}.spef``", "lane parasitics at each corner",
     [r"psr_lane/psr_lane_(slow|typ|fast)\.spef"], "each"),
    ("``psr_lane/psr_lane_{func,budgets,shift}_{slow,typ,fast}.sdc``",
     "lane constraints of each mode and corner: functional, functional with the sign-off budget split, scan shift",
     [r"psr_lane/psr_lane_(func|budgets|shift)_(slow|typ|fast)\.sdc"], "each"),
    ("``psr_top/psr_top.gds``, ``psr_top.v``", "strip layout with the four lanes merged, top netlist",
     [r"psr_top/psr_top\.gds", r"psr_top/psr_top\.v"], "list"),
    ("``psr_top/psr_top.lef``, ``psr_top/psr_top_{slow,typ,fast}.lib``",
     "the strip's abstract and timing views, written from the final layout, each view in a session of its own at "
     "its corner", [r"psr_top/psr_top\.lef", r"psr_top/psr_top_(slow|typ|fast)\.lib"], "first and each"),
    ("``psr_top/psr_top_{slow,typ,fast}.spef``", "top parasitics at each corner",
     [r"psr_top/psr_top_(slow|typ|fast)\.spef"], "each"),
    ("``psr_top/psr_top_{func,shift}_{slow,typ,fast}.sdc``", "top constraints of each mode and corner",
     [r"psr_top/psr_top_(func|shift)_(slow|typ|fast)\.sdc"], "each"),
    ("``CONSTRAINTS.txt``", "how the SDC files are read, the reference pin of each with its early and late arrival, "
     "and the worst slack of each", [r"CONSTRAINTS\.txt"], "list"),
    ("``budgets/psr_lane_budgets.csv``", "every lane port's budget, outside and inside, by mode",
     [r"budgets/psr_lane_budgets\.csv"], "list"),
    ("``budgets/psr_lane_{func,budgets,shift}_{slow,typ,fast}.sdc``", "copies of the lane's constraints",
     [r"budgets/psr_lane_(func|budgets|shift)_(slow|typ|fast)\.sdc"], "each"),
    ("``budgets/port_budgets/``", "the port-budget check's figures for each instance (``ports.tsv``), its log and "
     "the timer's logs", [r"budgets/port_budgets/.+"], "total"),
    ("``flat_timing/MODE_CORNER/``", "setup and hold of the top with four lanes at the slow and fast corners in "
     "``func`` and ``shift``: every violating endpoint and the worst paths", [r"flat_timing/[^/]+/.+"], "folder"),
    ("``flat_timing/summary.tsv``", "worst and total slack and failing endpoints of each mode and corner",
     [r"flat_timing/summary\.tsv"], "list"),
    ("``logs/``", "session logs, among them the writing and the reading of every SDC file and the two planted "
     "faults", [r"logs/.+"], "total"),
]


def table_handoff(build, run):
    files = build.manifest()
    used = set()
    rows = []
    for label, content, patterns, style in KIT_ROWS:
        groups = []
        for pattern in patterns:
            matched = sorted(name for name in files if re.fullmatch(pattern, name))
            if not matched:
                raise Missing(f"no file of the kit matches {pattern} in {build.path('handoff', 'MANIFEST.txt')}")
            used.update(matched)
            groups.append(matched)
        sizes = [[files[name][1] for name in matched] for matched in groups]
        if style == "list":
            text = ", ".join(size_text(size) for group in sizes for size in group)
        elif style == "each":
            text = f"{range_text(sizes[0])} each"
        elif style == "first and each":
            text = f"{size_text(sizes[0][0])}, {range_text(sizes[1])} each"
        elif style == "total":
            text = size_text(sum(sizes[0]))
        else:
            folders = collections.defaultdict(int)
            for name in groups[0]:
                folders[name.split("/")[1]] += files[name][1]
            text = f"{range_text(list(folders.values()))} a folder"
        rows.append([label, content, text])
    manifest = build.path("handoff", "MANIFEST.txt")
    rows.append(["``MANIFEST.txt``", "the list of files", size_text(os.path.getsize(manifest))])
    left = sorted(set(files) - used)
    if left:
        raise Missing(f"files of the kit in no row of the table: {', '.join(left[:6])}")
    return Table(f"Hand-off kit ({run.lane}, {run.top} of {run.commit}, sizes from ``MANIFEST.txt``)",
                 ["Files", "Content", "Size"], [40, 40, 20], rows)


def range_text(sizes):
    low, high = size_text(min(sizes)), size_text(max(sizes))
    if low == high:
        return low
    if low.split()[-1] == high.split()[-1]:
        return f"{low.split()[0]} to {high}"
    return f"{low} to {high}"


def flat_summary(build):
    path = build.path("checks", "flat_timing", "summary.tsv")
    found = {}
    for line in read_lines(path, "summary of the own flat timing check")[1:]:
        fields = line.split("\t")
        if len(fields) >= 4:
            corner = next((name for name, label in CORNERS.items() if label == fields[1]), fields[1])
            found[(fields[0], corner, fields[2])] = float(fields[3])
    for key in (("func", "slow", "setup"), ("func", "fast", "hold")):
        if key not in found:
            raise Missing(f"no {' '.join(key)} row in {path}")
    return found


def utilization(build, name):
    for line in build.check_log("floorplan_final"):
        match = re.match(rf"^(?:PASS|FAIL) utilization/{name}: ([0-9.]+)%", line)
        if match:
            return float(match.group(1))
    raise Missing(f"no utilization/{name} item in {build.path('checks', 'run_all', 'floorplan_final.log')}")


TABLES = [
    ("runs", table_runs),
    ("top-figures", table_top_figures),
    ("outline", table_outline),
    ("edge-shapes", table_edge_shapes),
    ("signal-pins", table_signal_pins),
    ("pin-groups", table_pin_groups),
    ("supply-pins", table_supply_pins),
    ("supply-current", table_supply_current),
    ("ir-drop", table_ir_drop),
    ("dc-share", table_dc_share),
    ("clock-arrivals", table_clock_arrivals),
    ("port-slack", table_port_slack),
    ("scan-chains", table_scan_chains),
    ("handoff-kit", table_handoff),
]


# One release run

def same_run(build):
    """Hold the sign-off reports and the kit to the layouts of this build"""
    pairs = [("psr_lane", "build/psr_lane/6_final.gds", "psr_lane/6_final.gds"),
             ("psr_top", "build/psr_top/6_final.gds", "psr_top/6_final.gds")]
    digests = {}
    for level, key, local in pairs:
        inputs = build.report(level).get("inputs", {})
        if key not in inputs:
            raise Missing(f"the sign-off of {level} names no input {key}")
        digests[local] = sha256(need(build.path(local), f"final GDS of {level}"))
        if digests[local] != inputs[key]:
            raise Missing(f"{build.path(local)} is not the layout that the sign-off of {level} read")
    files = build.manifest()
    kit = {"psr_lane/psr_lane.gds": "psr_lane/6_final.gds", "psr_top/psr_top.gds": "psr_top/6_final.gds",
           "psr_lane/psr_lane.lef": "psr_lane/psr_lane.lef", "psr_top/psr_top.lef": "psr_top/psr_top.lef",
           "psr_lane/psr_lane.v": "psr_lane/6_final.v", "psr_top/psr_top.v": "psr_top/6_final.v"}
    for name, local in kit.items():
        if name not in files:
            raise Missing(f"the kit's manifest lists no {name}")
        digest = digests.get(local) or sha256(need(build.path(local), local))
        if digest != files[name][0]:
            raise Missing(f"the kit's {name} is not {build.path(local)}")


# Rendering

def cell_lines(text, first, rest, width=79):
    if not text:
        return [first.rstrip()]
    return textwrap.wrap(text, width, initial_indent=first, subsequent_indent=rest, break_long_words=False,
                         break_on_hyphens=False)


def render(name, table, run):
    lines = [f".. generated: {name}",
             f"   This table is generated by {SCRIPT} from {run.lane} and {run.top} of {run.commit}.",
             "",
             f".. list-table:: {table.caption}",
             "   :header-rows: 1",
             f"   :widths: {' '.join(str(width) for width in table.widths)}",
             ""]
    for row in [table.header] + table.rows:
        if len(row) != len(table.header):
            raise ValueError(f"table {name}: a row of {len(row)} cells under {len(table.header)} columns")
        for index, cell in enumerate(row):
            lines += cell_lines(cell, "   * - " if index == 0 else "     - ", "       ")
    lines += ["", f".. end generated: {name}"]
    return "\n".join(lines)


def replace_blocks(text, blocks):
    for name, block in blocks.items():
        pattern = re.compile(rf"^\.\. generated: {re.escape(name)}\n.*?^\.\. end generated: {re.escape(name)}$",
                             re.S | re.M)
        found = pattern.findall(text)
        if len(found) != 1:
            raise Missing(f"{len(found)} marked blocks named {name} in the notes, not 1")
        text = pattern.sub(lambda match: block, text)
    unknown = set(re.findall(r"^\.\. generated: (\S+)$", text, re.M)) - set(blocks)
    if unknown:
        raise Missing(f"marked blocks that the generator does not know: {', '.join(sorted(unknown))}")
    return text


class Run:
    def __init__(self, names, commit):
        parts = [part.strip() for part in names.split(",") if part.strip()]
        if len(parts) != 2:
            raise Missing(f"--run needs the lane's and the top's run, as \"lane-c10, top-34\", not {names!r}")
        lanes = [part for part in parts if part.startswith("lane")]
        tops = [part for part in parts if part.startswith("top")]
        self.lane, self.top = (lanes[0], tops[0]) if len(lanes) == 1 and len(tops) == 1 else parts
        if not re.fullmatch(r"[0-9a-f]{7,40}", commit):
            raise Missing(f"--commit needs a commit hash, not {commit!r}")
        self.commit = commit


def main():
    parser = argparse.ArgumentParser(description="Write the run tables of the integration notes from one build")
    parser.add_argument("--build", required=True, help="build folder of the release run")
    parser.add_argument("--run", required=True, help="run names of the lane and the top, as \"lane-c10, top-34\"")
    parser.add_argument("--commit", required=True, help="commit that the run built")
    parser.add_argument("--notes", default=NOTES, help="the integration notes to read")
    parser.add_argument("--out", help="file to write, by default the notes themselves")
    parser.add_argument("--check", action="store_true", help="compare the tables only, and fail if one differs")
    arguments = parser.parse_args()

    try:
        run = Run(arguments.run, arguments.commit)
        build = Build(arguments.build)
        say(f"build {build.folder}, runs {run.lane} and {run.top} of {run.commit}")

        # Check that the parts are one run
        same_run(build)
        say("sign-off reports and kit read the layouts of this build")

        # Make every table
        blocks = {}
        for name, maker in TABLES:
            blocks[name] = render(name, maker(build, run), run)
            say(f"table {name}: done")

        with open(arguments.notes) as stream:
            original = stream.read()
        updated = replace_blocks(original, blocks)
    except Missing as error:
        say(f"FAIL: {error}")
        return 1

    # Compare or write
    if arguments.check:
        changed = [name for name in blocks if block_of(original, name) != blocks[name]]
        if changed:
            say(f"FAIL: {len(changed)} of {len(blocks)} tables differ from the build: {', '.join(changed)}")
            return 1
        say(f"PASS: {len(blocks)} tables match the build")
        return 0
    target = arguments.out or arguments.notes
    with open(target, "w") as stream:
        stream.write(updated)
    say(f"wrote {len(blocks)} tables to {target}")
    return 0


def block_of(text, name):
    match = re.search(rf"^\.\. generated: {re.escape(name)}\n.*?^\.\. end generated: {re.escape(name)}$", text,
                      re.S | re.M)
    return match.group(0) if match else None


if __name__ == "__main__":
    sys.exit(main())
