import re
import sys

import klayout.db as kdb


def fail(text):
    print(f"GDS FAIL: {text}")
    sys.exit(1)


def lef_outline(path, name):
    """Outline of the macro in the coordinates of its GDS cell, in microns."""
    with open(path) as stream:
        text = stream.read()
    macro = re.search(rf"^MACRO\s+{re.escape(name)}\s*$(.*?)^END\s+{re.escape(name)}\s*$", text, re.M | re.S)
    if not macro:
        fail(f"{path} has no macro {name}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        fail(f"macro {name} has no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    foreign = re.search(rf"^\s*FOREIGN\s+{re.escape(name)}\s+(\S+)\s+(\S+)", body, re.M)
    width, height = float(size.group(1)), float(size.group(2))
    shift_x, shift_y = (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0)
    foreign_x, foreign_y = (float(foreign.group(1)), float(foreign.group(2))) if foreign else (0.0, 0.0)

    # The macro's lower left corner sits at -ORIGIN, and the GDS cell's origin at the FOREIGN point.
    left = 0.0 - shift_x - foreign_x
    bottom = 0.0 - shift_y - foreign_y
    return (left, bottom, left + width, bottom + height)


def outline_layer(layer_file):
    """The die-area layer of the kit's KLayout layer map, as (layer, datatype)."""
    with open(layer_file) as stream:
        found = re.search(r"'DIEAREA\s*:\s*(\d+)/(\d+)'", stream.read())
    if not found:
        fail(f"{layer_file} maps no DIEAREA layer")
    return int(found.group(1)), int(found.group(2))


# INPUTS
gds_path, lef_path, name, layer_file = sys.argv[1:5]
tolerance = 0.001
lef_box = lef_outline(lef_path, name)

layout = kdb.Layout()
layout.read(gds_path)
cell = layout.cell(name)
if cell is None:
    fail(f"{gds_path} has no cell {name}")
if not cell.is_top():
    fail(f"cell {name} is not a top cell of {gds_path}")

# OUTLINE
# The block's outline is the cell's own shape on the die-area layer. Standard cells draw their own
# boundary layer, so that layer says nothing about the block.
layer, datatype = outline_layer(layer_file)
index = layout.find_layer(layer, datatype)
if index is None:
    fail(f"{gds_path} has no layer {layer}/{datatype}")
shapes = kdb.Region(cell.shapes(index))
if shapes.count() != 1 or not shapes.is_box():
    fail(f"cell {name} has {shapes.count()} shapes on {layer}/{datatype}, not one box")
outline = shapes.bbox().to_dtype(layout.dbu)
gds_box = (outline.left, outline.bottom, outline.right, outline.top)
extent = cell.dbbox()

print("          left   bottom    right      top")
print("LEF   " + " ".join(f"{value:8.3f}" for value in lef_box))
print(f"GDS   " + " ".join(f"{value:8.3f}" for value in gds_box) + f"   (layer {layer}/{datatype})")
print(f"extent" + " ".join(f"{value:8.3f}" for value in (extent.left, extent.bottom, extent.right, extent.top))
      + "   (all shapes)")

if any(abs(a - b) > tolerance for a, b in zip(lef_box, gds_box)):
    fail("the LEF outline differs from the GDS outline")
if not outline.contains(extent.p1) or not outline.contains(extent.p2):
    fail("shapes of the GDS cell reach outside its outline")
print("ACCEPTANCE GDS PASS")
