#!/usr/bin/env python3
# Per-layer wire resistance and capacitance from extraction

import os
import re
import sys

import numpy

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1"]
SINGLE_LAYER_SHARE = 0.9


def fail(message):
    print(f"layer_rc_fit: FAIL {message}")
    sys.exit(1)


def number(text, where):
    try:
        return float(text)
    except ValueError:
        fail(f"unparsed number '{text}' in {where}")


def read_text(path):
    if not os.path.isfile(path):
        fail(f"missing file {path}")
    with open(path) as handle:
        return handle.read()


def plain(name):
    return name.replace("\\", "")


# Read routed length per layer and via count per cut layer from the DEF
def read_def(path):
    text = read_text(path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not units:
        fail(f"no UNITS in {path}")
    units = number(units.group(1), path)
    start = text.find("\nNETS ")
    end = text.find("\nEND NETS", start)
    if start < 0 or end < 0:
        fail(f"no NETS section in {path}")
    nets = {}
    for record in text[start:end].split("\n    - ")[1:]:
        name = plain(record.split(None, 1)[0])
        use = re.search(r"\+ USE (\w+)", record)
        entry = {"use": use.group(1) if use else "SIGNAL",
                 "length": dict.fromkeys(LAYERS, 0.0), "vias": dict.fromkeys(VIAS, 0)}
        for statement in re.split(r"\+ ROUTED|\bNEW\b", record)[1:]:
            tokens = statement.replace(";", " ").split()
            if not tokens or tokens[0] not in entry["length"]:
                continue
            layer = tokens[0]
            points = []
            index = 1
            while index < len(tokens) and tokens[index] == "(":
                close = tokens.index(")", index)
                points.append(tokens[index + 1:close])
                index = close + 1
            last = None
            for point in points:
                x = last[0] if point[0] == "*" else number(point[0], name)
                y = last[1] if point[1] == "*" else number(point[1], name)
                if last is not None:
                    entry["length"][layer] += (abs(x - last[0]) + abs(y - last[1])) / units
                last = (x, y)
            if index < len(tokens) and tokens[index] not in ("RECT", "MASK", "VIRTUAL"):
                via = re.match(r"(TopVia\d|Via\d)", tokens[index])
                if not via:
                    fail(f"unknown via {tokens[index]} on net {name}")
                entry["vias"][via.group(1)] += 1
        nets[name] = entry
    return nets


# Read total capacitance and resistance per net from the SPEF
def read_spef(path):
    text = read_text(path)
    c_unit = re.search(r"^\*C_UNIT ([0-9.eE+-]+) PF", text, re.M)
    r_unit = re.search(r"^\*R_UNIT ([0-9.eE+-]+) OHM", text, re.M)
    if not c_unit or not r_unit:
        fail(f"no C_UNIT or R_UNIT in PF and OHM in {path}")
    c_scale = number(c_unit.group(1), path)
    r_scale = number(r_unit.group(1), path) * 1e-3
    names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))
    nets = {}
    for block in text.split("\n*D_NET ")[1:]:
        head, body = block.split("\n", 1)
        key, total = head.split()
        name = plain(names.get(key, key))
        resistance = 0.0
        section = body.find("*RES")
        if section >= 0:
            for line in body[section:body.find("*END", section)].split("\n")[1:]:
                fields = line.split()
                if len(fields) == 4:
                    resistance += number(fields[3], name)
                elif fields:
                    fail(f"unparsed resistor '{line}' on net {name}")
        nets[name] = (number(total, name) * c_scale, resistance * r_scale)
    return nets, c_scale


# Read the flow's estimate (kohm/um, pF/um), which set_kit_rc sets for every corner
def read_set_rc(path):
    layer_r, layer_c, via_r = {}, {}, {}
    for line in read_text(path).splitlines():
        fields = line.split()
        if fields[:2] == ["set_layer_rc", "-layer"]:
            layer_r[fields[2]] = number(fields[fields.index("-resistance") + 1], path)
            layer_c[fields[2]] = number(fields[fields.index("-capacitance") + 1], path)
        elif fields[:2] == ["set_layer_rc", "-via"]:
            via_r[fields[2]] = number(fields[fields.index("-resistance") + 1], path)
    if not layer_r or not via_r:
        fail(f"no set_layer_rc in {path}")
    return layer_r, layer_c, via_r


def fit(rows, values, columns):
    matrix = numpy.array([[row[column] for column in columns] for row in rows])
    target = numpy.array(values)
    solution = numpy.linalg.lstsq(matrix, target, rcond=None)[0]
    residual = target - matrix @ solution
    spread = float(numpy.sqrt(numpy.mean(residual ** 2)) / max(numpy.mean(target), 1e-30))
    return dict(zip(columns, solution)), spread


out = os.environ.get("OUT")
stage = os.environ.get("STAGE", "6_final")
corner = os.environ.get("CORNER", "slow")
if not out:
    fail("OUT is not set")
FLOW_R, FLOW_C, FLOW_VIA = read_set_rc(f"{os.environ.get('FLOW_HOME', '/opt/orfs/flow')}/platforms/ihp-sg13g2/setRC.tcl")
print(f"layer_rc_fit: reading {out}/{stage}.def")
routed = read_def(f"{out}/{stage}.def")
print(f"layer_rc_fit: reading {out}/{stage}_{corner}.spef")
extracted, c_scale = read_spef(f"{out}/{stage}_{corner}.spef")
print(f"layer_rc_fit: {len(routed)} routed nets, {len(extracted)} extracted, C_UNIT {c_scale} PF")

report = []
fits = {}
for use in ("SIGNAL", "CLOCK"):
    rows = []
    capacitance = []
    resistance = []
    for name, entry in routed.items():
        if entry["use"] != use or name not in extracted:
            continue
        if sum(entry["length"].values()) < 1.0:
            continue
        rows.append({**entry["length"], **entry["vias"]})
        capacitance.append(extracted[name][0])
        resistance.append(extracted[name][1])
    if len(rows) < 20:
        fail(f"only {len(rows)} {use} nets to fit")
    used = [layer for layer in LAYERS if sum(row[layer] for row in rows) > 0]
    vias = [via for via in VIAS if sum(row[via] for row in rows) > 0]
    c_fit, c_spread = fit(rows, capacitance, used)
    r_fit, r_spread = fit(rows, resistance, used + vias)
    fits[use] = c_fit

    # Cross-check on nets almost all on one layer, via resistance taken off at its fit
    single = {}
    for row, cap, res in zip(rows, capacitance, resistance):
        total = sum(row[layer] for layer in used)
        for layer in used:
            if row[layer] >= SINGLE_LAYER_SHARE * total and row[layer] >= 20.0:
                wire_res = res - sum(r_fit[via] * row[via] for via in vias)
                single.setdefault(layer, []).append((cap / total, wire_res / total))

    report.append(f"{use} nets: {len(rows)}, fit spread (rms over mean) C {c_spread:.3f} R {r_spread:.3f}")
    report.append(f"{'layer':10} {'nets':>6} {'length um':>11} {'R fit':>10} {'R flow':>10} {'ratio':>6}"
                  f" {'C fit':>10} {'C flow':>10} {'ratio':>6} {'single':>6} {'R med':>10} {'C med':>10}")
    for layer in used:
        nets = sum(1 for row in rows if row[layer] > 0)
        length = sum(row[layer] for row in rows)
        pairs = single.get(layer, [])
        c_single = float(numpy.median([pair[0] for pair in pairs])) if pairs else float("nan")
        r_single = float(numpy.median([pair[1] for pair in pairs])) if pairs else float("nan")
        flow_r = FLOW_R.get(layer, float("nan"))
        flow_c = FLOW_C.get(layer, float("nan"))
        report.append(f"{layer:10} {nets:6d} {length:11.0f} {r_fit[layer]:10.3e} {flow_r:10.3e}"
                      f" {r_fit[layer] / flow_r:6.2f} {c_fit[layer]:10.3e} {flow_c:10.3e}"
                      f" {c_fit[layer] / flow_c:6.2f} {len(pairs):6d} {r_single:10.3e} {c_single:10.3e}")
    for via in vias:
        count = sum(row[via] for row in rows)
        report.append(f"{via:10} {count:6d} cuts, R fit {r_fit[via]:.3e} kohm, flow {FLOW_VIA[via]:.3e} kohm")
    total_length = sum(sum(row[layer] for layer in used) for row in rows)
    report.append(f"mean wire C {sum(capacitance) / total_length:.3e} pF/um,"
                  f" mean R {sum(resistance) / total_length:.3e} kohm/um over {total_length:.0f} um")
    report.append("")

# Compare the global route's guide length per layer with the routed length
guides_path = os.environ.get("GUIDES")
if guides_path:
    guided = {}
    for line in read_text(guides_path).splitlines():
        fields = line.split()
        if len(fields) < 4 or len(fields) % 2:
            fail(f"unparsed line '{line}' in {guides_path}")
        guided[plain(fields[0])] = (fields[1], {fields[index]: number(fields[index + 1], guides_path) / 1000.0
                                                for index in range(2, len(fields), 2)})
    common = [name for name, entry in routed.items()
              if entry["use"] == "SIGNAL" and name in guided and name in extracted
              and sum(entry["length"].values()) >= 1.0]
    guide_total = dict.fromkeys(LAYERS, 0.0)
    routed_total = dict.fromkeys(LAYERS, 0.0)
    for name in common:
        for layer in LAYERS:
            guide_total[layer] += guided[name][1].get(layer, 0.0)
            routed_total[layer] += routed[name]["length"][layer]
    report.append(f"Global route against routed length, {len(common)} signal nets in both")
    report.append(f"{'layer':10} {'guides um':>11} {'share':>6} {'routed um':>11} {'share':>6} {'ratio':>6}")
    guide_sum = sum(guide_total.values())
    routed_sum = sum(routed_total.values())
    for layer in LAYERS:
        if guide_total[layer] == 0 and routed_total[layer] == 0:
            continue
        ratio = routed_total[layer] / guide_total[layer] if guide_total[layer] else float("nan")
        report.append(f"{layer:10} {guide_total[layer]:11.0f} {guide_total[layer] / guide_sum:6.3f}"
                      f" {routed_total[layer]:11.0f} {routed_total[layer] / routed_sum:6.3f} {ratio:6.2f}")
    report.append(f"{'total':10} {guide_sum:11.0f} {1:6.3f} {routed_sum:11.0f} {1:6.3f} {routed_sum / guide_sum:6.2f}")

    # Wire capacitance of the same nets on the guides, with the flow's values and the fitted ones
    signal_c = fits["SIGNAL"]
    extracted_c = sum(extracted[name][0] for name in common)
    flow_on_guides = sum(FLOW_C.get(layer, 0.0) * length for name in common
                         for layer, length in guided[name][1].items())
    fit_on_guides = sum(signal_c.get(layer, 0.0) * length for name in common
                        for layer, length in guided[name][1].items())
    report.append(f"wire C of these nets: extracted {extracted_c:.1f} pF, flow values on the guides"
                  f" {flow_on_guides:.1f} pF ({flow_on_guides / extracted_c:.2f}), fitted values on the guides"
                  f" {fit_on_guides:.1f} pF ({fit_on_guides / extracted_c:.2f})")

print("\n".join(report))
