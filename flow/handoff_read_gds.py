# Read-back of a level's hand-off GDS: one top cell of the design's name,
# the size of its abstract, every cell drawn except the SRAM black boxes,
# and the expected copies of each hardened block.
# Run as: klayout -zz -r flow/handoff_read_gds.py -rd design=NAME -rd gds=FILE -rd lef=FILE
#   [-rd black_boxes="MACRO ..."] [-rd blocks="NAME:COUNT ..."]
import re
import sys

import pya


def fail(message):
    print(f"readback: FAIL {message}")
    sys.exit(1)


layout = pya.Layout()
try:
    layout.read(gds)
except RuntimeError as error:
    fail(f"{gds} unreadable: {error}")

tops = [cell.name for cell in layout.top_cells()]
if tops != [design]:
    fail(f"top cells {tops}, expected {design}")
top = layout.cell(design)

# Outline against the abstract's SIZE
size = re.search(rf"MACRO {design}\b.*?SIZE ([\d.]+) BY ([\d.]+)", open(lef).read(), re.S)
if not size:
    fail(f"no SIZE of {design} in {lef}")
width, height = (float(value) for value in size.groups())
box = top.dbbox()
if box.empty() or abs(box.width() - width) > 0.01 or abs(box.height() - height) > 0.01:
    fail(f"outline {box} against the abstract's {width} x {height} um")

allowed = set(black_boxes.split()) if "black_boxes" in globals() else set()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name not in allowed)
if empty:
    fail(f"cells without layout: {empty[:10]}")

layers = sum(1 for index in layout.layer_indexes() if not top.bbox_per_layer(index).empty())
print(f"readback: {design} {box.width():.3f} x {box.height():.3f} um, {layout.cells()} cells, {layers} layers drawn")

for entry in (blocks.split() if "blocks" in globals() else []):
    name, count = entry.split(":")
    block = layout.cell(name)
    copies = 0 if block is None else sum(1 for _ in top.each_inst() if _.cell.name == name)
    if copies != int(count):
        fail(f"{copies} copies of {name} in {design}, expected {count}")
    print(f"readback: {copies} copies of {name}")
print("readback: pass")
