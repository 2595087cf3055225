# Stream a routed level to GDS
#
# klayout -zz -r flow/gds.py -rd def_file=... -rd design=... -rd lef_files="..." -rd gds_files="..." -rd out=...

import os
import re
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")


# Stop with a message and status 1, because KLayout prints nothing and exits with 0 on
# sys.exit with a message.
def fail(message):
    print(message, file=sys.stderr)
    sys.stderr.flush()
    os._exit(1)


# Read the DEF with every LEF given by absolute path, because the technology's own LEF paths
# count from the DEF's folder and a miss there drops the vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
options.lefdef_config.map_file = os.path.join(platform, "sg13g2.map")
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_blockages = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    fail(f"gds: {def_file} holds no cell {design}")
print(f"gds: read {def_file}")

# Empty every cell that the GDS files give, and mark it a ghost so that the first GDS that
# holds it fills it. A hardened level's GDS comes first, so that its vias and cells win.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        cell.ghost_cell = True
streams = pya.LoadLayoutOptions()
streams.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
for path in gds_files.split():
    layout.read(path, streams)
    print(f"gds: merged {path}")

# Place each hardened block where the DEF puts its outline. KLayout mirrors a block's
# instance (FN, a lane at MY) about the block's origin without shifting it by the block's
# width, which put the two mirrored lanes one lane width west of their places.
blocks = globals().get("blocks", "").split()
if blocks:
    with open(def_file) as handle:
        text = handle.read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    places = {}
    for name, master, x, y in re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.M):
        if master in blocks:
            places[name] = (float(x) / units, float(y) / units)
    moved = 0
    for instance in top.each_inst():
        name = instance.property(1)
        if instance.cell.name not in blocks:
            continue
        if name not in places:
            fail(f"gds: block instance {name} is not placed in {def_file}")
        box = instance.dbbox()
        dx = places[name][0] - box.left
        dy = places[name][1] - box.bottom
        if abs(dx) > 1e-6 or abs(dy) > 1e-6:
            instance.transform(pya.DTrans(dx, dy))
            moved += 1
        print(f"gds: block {name} at {places[name][0]:.2f} {places[name][1]:.2f}")
    print(f"gds: {moved} of {len(places)} block instances moved to their DEF places")

# Check that the GDS files filled every cell under the top. Some of the SRAMs' own cells are
# empty in the kit's GDS, so only a cell still marked a ghost counts as missing.
errors = 0
for index in top.called_cells():
    cell = layout.cell(index)
    if cell.ghost_cell:
        print(f"gds: ERROR cell {cell.name} has no layout")
        errors += 1

# copy the top's tree alone
result = pya.Layout()
result.dbu = layout.dbu
result.create_cell(design).copy_tree(top)
if errors:
    fail(f"gds: {errors} errors, nothing written")
result.write(out)
print(f"gds: wrote {out} with {result.cells()} cells")
