"""Outline and lane pins of the strip's GDS"""

import collections
import os
import re

from pin_plan import DEF_ORIENTATION, LANE_SIZE, LANE_SLOTS, LANE_Y, beyond, rect_text


def layer_names(path):
    """Layer names of the kit's layer properties, by (layer, datatype)"""
    with open(path) as stream:
        text = stream.read()
    names = {}
    for name, layer, datatype in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+)/(\d+)[^<]*</source>", text, re.S):
        names.setdefault((int(layer), int(datatype)), name)
    return names


def pin_layers(path):
    """GDS layers of each routing layer's pins and labels, as the flow's layer map writes them"""
    shapes = collections.defaultdict(list)
    labels = {}
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].split()
            if len(words) != 4 or not (words[2].isdigit() and words[3].isdigit()):
                continue
            name, purposes, layer, datatype = words[0], words[1].split(","), int(words[2]), int(words[3])
            if name == "NAME" and purposes[0].endswith("/PIN"):
                labels[purposes[0].split("/")[0]] = (layer, datatype)
            elif "LEFPIN" in purposes:
                shapes[name].append((layer, datatype))
    return {name: (shapes[name], labels.get(name)) for name in shapes}


def load(path):
    import klayout.db as db

    layout = db.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise ValueError(f"{path} has {len(tops)} top cells")
    return layout, tops[0]


def outline(verdict, layout, top, die, names):
    """One item for each layer: every shape of the flattened top lies inside the die"""
    import klayout.db as db

    verdict.say(f"outline: top cell {top.name} spans {rect_text(_rect(top.dbbox()))} um, the die "
                f"{rect_text(die)} um")
    die_box = db.DBox(*die)
    for index in sorted(layout.layer_indexes(), key=lambda index: (layout.get_info(index).layer,
                                                                  layout.get_info(index).datatype)):
        info = layout.get_info(index)
        label = f"{info.layer}/{info.datatype}"
        name = names.get((info.layer, info.datatype), "no name in the kit")
        box = top.dbbox_per_layer(index)
        if box.empty():
            verdict.say(f"outline: layer {label} ({name}) holds no shape")
            continue
        reach = beyond(_rect(box), die)
        if not reach:
            verdict.item(f"outline/{label}", True, f"{name}, {rect_text(_rect(box))} um, inside the die")
            continue

        # Find the shapes beyond the die, and the cells that hold them
        region = db.Region(box.to_itype(layout.dbu)) - db.Region(die_box.to_itype(layout.dbu))
        shapes = db.RecursiveShapeIterator(layout, top, index, region, False)
        count = 0
        cells = collections.Counter()
        while not shapes.at_end():
            if beyond(_rect(shapes.shape().dbbox().transformed(shapes.dtrans())), die):
                count += 1
                cells[shapes.cell().name] += 1
            shapes.next()
        where = ", ".join(f"{value:.3f} um {edge}" for edge, value in sorted(reach.items(), key=lambda pair: -pair[1]))
        held = ", ".join(f"{cell} {number}" for cell, number in cells.most_common(4))
        more = len(cells) - 4
        verdict.item(f"outline/{label}", False,
                     f"{name}, {rect_text(_rect(box))} um, {count} shape{'s' if count != 1 else ''} beyond the die by up to {where} "
                     f"(in {held}{f' and {more} more cells' if more > 0 else ''})")


def _rect(box):
    return box.left, box.bottom, box.right, box.top


def slot_transform(name):
    import klayout.db as db

    x, orientation = LANE_SLOTS[name]
    if orientation == "R0":
        return db.DCplxTrans(1.0, 0.0, False, x, LANE_Y)
    return db.DCplxTrans(1.0, 180.0, True, x + LANE_SIZE[0], LANE_Y)


def lane_slots(verdict, layout, top, top_def, lane_size):
    """One item for each lane: its place and orientation in the DEF and the GDS against the plan"""
    import klayout.db as db

    instances = {}
    for instance in top.each_inst():
        if instance.cell.name == "psr_lane":
            instances[instance.property(1)] = instance
    if abs(lane_size[0] - LANE_SIZE[0]) > 1e-3 or abs(lane_size[1] - LANE_SIZE[1]) > 1e-3:
        verdict.item("lane_slot/size", False, f"the lane's abstract is {lane_size[0]:.2f} x {lane_size[1]:.2f} um, "
                                              f"the plan {LANE_SIZE[0]:.2f} x {LANE_SIZE[1]:.2f}")
    for name, (x, orientation) in LANE_SLOTS.items():
        problems = []
        placed = top_def["blocks"].get(name)
        if placed is None:
            problems.append("not placed in the DEF")
        elif abs(placed[0] - x) > 1e-3 or abs(placed[1] - LANE_Y) > 1e-3 or placed[2] != DEF_ORIENTATION[orientation]:
            problems.append(f"the DEF places it at {placed[0]:.2f} {placed[1]:.2f} {placed[2]}")
        instance = instances.get(name)
        expected = slot_transform(name)
        if instance is None:
            problems.append("no psr_lane instance of this name in the GDS")
        else:
            actual = instance.dcplx_trans
            probes = [db.DPoint(0, 0), db.DPoint(1000, 0), db.DPoint(0, 1000)]
            if any((actual * probe).distance(expected * probe) > 1e-3 for probe in probes):
                problems.append(f"the GDS places it {actual}, planned {expected}")
            outline_box = db.DBox(0, 0, *LANE_SIZE).transformed(expected)
            verdict.say(f"lane_slot: {name} planned at x {outline_box.left:.2f} to {outline_box.right:.2f} um")
        detail = f"lower-left corner at {x:.2f} {LANE_Y:.2f} um, {orientation}"
        if problems:
            verdict.item(f"lane_slot/{name}", False, f"{detail} planned; " + ", ".join(problems))
        else:
            verdict.item(f"lane_slot/{name}", True, f"{detail} in the DEF ({DEF_ORIENTATION[orientation]}) and in the GDS")
    unplanned = sorted(set(instances) - set(LANE_SLOTS))
    if unplanned:
        verdict.item("lane_slot/others", False, f"psr_lane instances the plan does not hold: {', '.join(unplanned)}")


def lane_pins(verdict, layout, top, lane_lef, layers, table, shown=8):
    """One item for each lane: every pin of the lane's abstract, moved to its slot, is in the top's GDS"""
    import klayout.db as db

    def found_box(layer, box):
        index = layout.find_layer(*layer)
        if index is None:
            return False
        shapes = db.RecursiveShapeIterator(layout, top, index, box, False)
        shapes.shape_flags = db.Shapes.SBoxes | db.Shapes.SPolygons | db.Shapes.SPaths
        while not shapes.at_end():
            if shapes.shape().bbox().transformed(shapes.trans()) == box:
                return True
            shapes.next()
        return False

    def found_label(layer, name, boxes):
        index = layout.find_layer(*layer)
        if index is None:
            return False
        for box in boxes:
            shapes = db.RecursiveShapeIterator(layout, top, index, box, False)
            shapes.shape_flags = db.Shapes.STexts
            while not shapes.at_end():
                if shapes.shape().text_string == name:
                    return True
                shapes.next()
        return False

    rows = []
    for slot in LANE_SLOTS:
        transform = slot_transform(slot)
        missing = []
        for name, pin in sorted(lane_lef["pins"].items()):
            boxes = []
            problems = []
            for layer, *rect in pin["rects"]:
                if layer not in layers:
                    problems.append(f"{layer} has no pin layer in the map")
                    continue
                box = db.DBox(*rect).transformed(transform).to_itype(layout.dbu)
                boxes.append((layer, box))
                for gds_layer in layers[layer][0]:
                    if not found_box(gds_layer, box):
                        problems.append(f"no {layer} shape {gds_layer[0]}/{gds_layer[1]} at {box.to_dtype(layout.dbu)}")
            label_layers = {layers[layer][1] for layer, _ in boxes if layers[layer][1] is not None}
            if not pin["rects"]:
                problems.append("no shape in the abstract")
            elif not any(found_label(layer, name, [box for _, box in boxes]) for layer in label_layers):
                problems.append("no label of its name on its shapes")
            first = boxes[0][1].to_dtype(layout.dbu) if boxes else None
            rows.append((slot, name, len(pin["rects"]), f"{first.left:.3f} {first.bottom:.3f}" if first else "",
                         "; ".join(problems) or "found"))
            if problems:
                missing.append(f"{name} ({problems[0]})")
        total = len(lane_lef["pins"])
        detail = f"{total - len(missing)} of {total} pins of the lane's abstract found with shapes and label in the GDS"
        if missing:
            detail += f"; missing: {', '.join(missing[:shown])}" + (f" and {len(missing) - shown} more" if len(missing) > shown else "")
        verdict.item(f"lane_pins/{slot}", not missing and total > 0, detail)
    os.makedirs(os.path.dirname(table), exist_ok=True)
    with open(table, "w") as stream:
        stream.write("slot\tpin\tshapes\tfirst_shape_lower_left_um\tresult\n")
        for row in rows:
            stream.write("\t".join(str(value) for value in row) + "\n")
