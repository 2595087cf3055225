"""Pin plan of the strip and readers of its abstract and DEF"""

import fnmatch
import re

# Rasalgethi-PSR specification, Floorplan, Outline and channels
LANE_SIZE = (1373.76, 1285.20)
LANE_Y = 3.78
LANE_SLOTS = {"u_lane0": (23.04, "R0"), "u_lane1": (1427.04, "R0"), "u_lane2": (3759.84, "MY"),
              "u_lane3": (5163.84, "MY")}
DEF_ORIENTATION = {"R0": "N", "MY": "FN"}

# Rasalgethi-PSR specification, Floorplan, Pins
SITE_WIDTH = 0.48
REGION_CENTRE = 3280.32
PIN_LAYER = "Metal4"
PIN_WIDTH = 0.2
PIN_DEPTH = 1.0
SUPPLY_LAYER = "TopMetal2"
EDGES = {
    "north": {"count": 231, "pitch": 3.36,
              "groups": ["ctl_*", "mgmt_clk", "mgmt_rst_n", "core_clk", "core_rst_n", "test_mode", "scan_en",
                         "scan_in*", "ig_*"]},
    "south": {"count": 139, "pitch": 5.76, "groups": ["eg_*", "scan_out*"]},
}

GRID = 1e-3
SUPPLY_USES = {"POWER", "GROUND"}


def dictionary_key(name):
    """Sort key of Tcl's lsort -dictionary: digit runs by value, letters without case"""
    key = []
    for digits, other in re.findall(r"(\d+)|(\D)", name):
        key.append((ord("0"), int(digits)) if digits else (ord(other.lower()), -1))
    return key, name


def planned_boxes(names, die):
    """Each signal pin's edge, group, place in its row and planned box; the pins in no group or in two"""
    x0, y0, x1, y1 = die
    planned = {}
    strays = []
    for name in names:
        found = [(edge, group) for edge, plan in EDGES.items() for group in plan["groups"]
                 if fnmatch.fnmatchcase(name, group)]
        if len(found) != 1:
            strays.append((name, [group for _, group in found]))
            continue
        planned[name] = found[0]
    rows = {}
    for edge, plan in EDGES.items():
        row = []
        for group in plan["groups"]:
            row += sorted((name for name, place in planned.items() if place == (edge, group)), key=dictionary_key)
        pitch = plan["pitch"]
        first = round((REGION_CENTRE - (len(row) - 1) * pitch / 2) / SITE_WIDTH) * SITE_WIDTH
        bottom, top = (y1 - PIN_DEPTH, y1) if edge == "north" else (y0, y0 + PIN_DEPTH)
        rows[edge] = []
        for index, name in enumerate(row):
            centre = first + index * pitch
            box = (centre - PIN_WIDTH / 2, bottom, centre + PIN_WIDTH / 2, top)
            rows[edge].append((name, planned[name][1], index, centre, box))
    return rows, strays


def rectangle(text):
    match = re.fullmatch(r"\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s*", text)
    if not match:
        raise ValueError(f"not a rectangle: {text}")
    x0, y0, x1, y1 = map(float, match.groups())
    return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)


def read_lef(path, macro):
    """Size, pins and obstructions of one macro of a LEF; ValueError on a statement it cannot read"""
    view = {"size": None, "origin": (0.0, 0.0), "pins": {}, "obs": []}
    inside = False
    section = None
    layer = None
    pin = None
    with open(path) as stream:
        for number, raw in enumerate(stream, 1):
            line = raw.split("#", 1)[0].strip()
            if not line:
                continue
            words = line.rstrip(";").split()
            keyword = words[0]
            where = f"{path}:{number}: {line}"
            if keyword == "MACRO":
                inside = words[1] == macro
                continue
            if not inside:
                continue
            if keyword == "END" and len(words) == 2 and words[1] == macro:
                inside = False
            elif keyword == "SIZE":
                view["size"] = (float(words[1]), float(words[3]))
            elif keyword == "ORIGIN":
                view["origin"] = (float(words[1]), float(words[2]))
            elif keyword in ("FOREIGN", "CLASS", "SYMMETRY", "SITE", "DIRECTION", "SHAPE") or keyword.startswith("ANTENNA"):
                pass
            elif keyword == "USE" and pin is not None:
                pin["use"] = words[1]
            elif keyword == "PIN":
                pin = {"use": "SIGNAL", "rects": []}
                view["pins"][words[1]] = pin
                section = "pin"
            elif keyword == "PORT":
                layer = None
            elif keyword == "OBS":
                section = "obs"
                layer = None
                pin = None
            elif keyword == "LAYER":
                layer = words[1]
            elif keyword == "RECT" and layer is not None and len(words) == 5:
                rect = (layer, *rectangle(" ".join(words[1:])))
                if section == "pin":
                    pin["rects"].append(rect)
                elif section == "obs":
                    view["obs"].append(rect)
                else:
                    raise ValueError(f"rectangle outside a pin or obstruction at {where}")
            elif keyword == "END":
                if len(words) == 2 and pin is not None and words[1] in view["pins"]:
                    pin = None
                    section = None
                elif len(words) == 1 and section == "obs":
                    section = None
            else:
                raise ValueError(f"unparsed statement at {where}")
    if view["size"] is None:
        raise ValueError(f"{path} holds no macro {macro} with a SIZE")
    return view


# DEF orientations as (mirror x, quarter turns counter-clockwise), mirror first
DEF_TURNS = {"N": (False, 0), "W": (False, 1), "S": (False, 2), "E": (False, 3),
             "FN": (True, 0), "FW": (True, 1), "FS": (True, 2), "FE": (True, 3)}


def orient_rect(rect, orientation, x, y):
    mirror, turns = DEF_TURNS[orientation]
    points = [(rect[0], rect[1]), (rect[2], rect[3])]
    moved = []
    for px, py in points:
        if mirror:
            px = -px
        for _ in range(turns):
            px, py = -py, px
        moved.append((px + x, py + y))
    (ax, ay), (bx, by) = moved
    return min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)


NUMBER = r"-?\d+"
POINT = re.compile(rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)")


def read_def(path, block_master):
    """Die, pins and the placements of one master from a DEF; ValueError on what it cannot read"""
    with open(path) as stream:
        text = stream.read()
    units = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+([^;]*);", text, re.M)
    pins = re.search(r"^PINS \d+\s*;(.*?)^END PINS", text, re.M | re.S)
    if not (units and die and pins):
        raise ValueError(f"{path} lacks UNITS, DIEAREA or a PINS section")
    scale = float(units.group(1))
    corners = [(int(a) / scale, int(b) / scale) for a, b in POINT.findall(die.group(1))]
    if len(corners) != 2:
        raise ValueError(f"{path}: the die is not a rectangle ({len(corners)} points)")
    view = {"die": (*corners[0], *corners[1]), "pins": {}, "blocks": {}}

    for statement in pins.group(1).split(";"):
        statement = " ".join(statement.split())
        if not statement:
            continue
        if not statement.startswith("- "):
            raise ValueError(f"{path}: unparsed pin statement: {statement[:120]}")
        parts = [part.strip() for part in statement[2:].split("+")]
        name = parts[0]
        pin = {"use": "SIGNAL", "rects": [], "unplaced": 0}
        pending = []
        for part in parts[1:]:
            words = part.split()
            if not words:
                continue
            if words[0] == "USE":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                points = POINT.findall(part)
                if len(points) != 2:
                    raise ValueError(f"{path}: pin {name}: unparsed shape: {part}")
                (ax, ay), (bx, by) = [(int(a) / scale, int(b) / scale) for a, b in points]
                pending.append((words[1], min(ax, bx), min(ay, by), max(ax, bx), max(ay, by)))
            elif words[0] in ("FIXED", "PLACED", "COVER"):
                points = POINT.findall(part)
                orientation = part.rsplit(")", 1)[1].strip()
                if len(points) != 1 or orientation not in DEF_TURNS:
                    raise ValueError(f"{path}: pin {name}: unparsed placement: {part}")
                x, y = (int(value) / scale for value in points[0])
                pin["rects"] += [(rect[0], *orient_rect(rect[1:], orientation, x, y)) for rect in pending]
                pending = []
            elif words[0] in ("POLYGON", "VIA"):
                raise ValueError(f"{path}: pin {name}: {words[0]} shapes are not read by this check")
            elif words[0] in ("NET", "SPECIAL", "DIRECTION", "PORT"):
                pass
            else:
                raise ValueError(f"{path}: pin {name}: unparsed part: {part}")
        pin["unplaced"] = len(pending)
        view["pins"][name] = pin

    placement = re.compile(rf"^\s*-\s+(\S+)\s+{re.escape(block_master)}\s[^;]*?\+\s*(FIXED|PLACED)\s*"
                           rf"\(\s*({NUMBER})\s+({NUMBER})\s*\)\s*(\w+)", re.M)
    for name, _, x, y, orientation in placement.findall(text):
        view["blocks"][name] = (int(x) / scale, int(y) / scale, orientation)
    return view


def outside(rect, die):
    """How far a rectangle reaches beyond each edge of the die, in um"""
    x0, y0, x1, y1 = die
    return {"west": x0 - rect[0], "south": y0 - rect[1], "east": rect[2] - x1, "north": rect[3] - y1}


def beyond(rect, die):
    return {edge: value for edge, value in outside(rect, die).items() if value > GRID / 2}


def rect_text(rect):
    return f"x {rect[0]:.3f} to {rect[2]:.3f}, y {rect[1]:.3f} to {rect[3]:.3f}"
