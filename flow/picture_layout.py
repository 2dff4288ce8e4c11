# Layout picture of a level from its final DEF: standard-cell placement,
# SRAMs, hardened partitions, fences, keep-out and the pins by port group.
# The GDS would show metal covering the whole area, so the picture is drawn
# from the placement alone.
# Run as: klayout -zz -r flow/picture_layout.py -rd design=NAME -rd def_file=DEF
#   -rd lefs="LEF ..." -rd out=PNG -rd width=PIXELS
import re

import pya

pixels = int(width)

# Pin groups by name prefix, first match wins, and their colours
PIN_GROUPS = [
    ("clock, reset", r"^(a?clk|rst_n|aresetn)$", 0xd62728),
    ("fill", r"^fill_", 0xff7f0e),
    ("job", r"^(job_|buf_free)", 0x2ca02c),
    ("descriptor", r"^desc_", 0x17becf),
    ("tile", r"^tile_", 0x9467bd),
    ("prediction", r"^pred_", 0xe377c2),
    ("AXI4-Lite", r"^axi_", 0x1f77b4),
    ("configuration, status", r"^(cfg_|stat_)", 0x8c564b),
    ("scan", r"^scan_", 0x7f7f7f),
]
SKIPPED_CELLS = re.compile(r"^(FILLER|TAPCELL|DECAP)")

# Macro sizes and classes from the LEFs, and the signal pins of hardened
# blocks (the SRAMs' are left out)
sizes = {}
blocks = set()
block_pins = {}
for name in lefs.split():
    text = open(name).read()
    for macro, body in re.findall(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
        size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
        if size:
            sizes[macro] = (float(size.group(1)), float(size.group(2)))
        if re.search(r"CLASS BLOCK", body):
            blocks.add(macro)
        if macro.startswith("fakeram"):
            continue
        for pin, pin_body in re.findall(r"^  PIN (\S+)(.*?)^  END \1", body, re.S | re.M):
            rect = re.search(r"RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)", pin_body)
            if rect and "USE SIGNAL" in pin_body:
                block_pins.setdefault(macro, []).append((pin, [float(value) for value in rect.groups()]))

# Placement from the DEF, one statement at a time
units = 1000.0
die = None
components = []
pins = []
keepouts = []
fences = []
section = None
statement = ""
for line in open(def_file):
    words = line.split()
    if not words:
        continue
    if words[0] == "END" and len(words) > 1 and words[1] == section:
        section = None
        continue
    if section is None:
        if words[0] == "UNITS":
            units = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
            die = pya.DBox(*numbers[:4])
        elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "REGIONS"):
            section = words[0]
        continue
    statement += " " + line.strip()
    if not statement.rstrip().endswith(";"):
        continue
    words = statement.split()
    statement = ""
    if section == "COMPONENTS":
        if "PLACED" in words or "FIXED" in words:
            at = words.index("PLACED") if "PLACED" in words else words.index("FIXED")
            components.append((words[1], words[2], float(words[at + 2]) / units, float(words[at + 3]) / units,
                               words[at + 5]))
    elif section == "PINS":
        if "SPECIAL" in words or "PLACED" not in words or "LAYER" not in words:
            continue
        at = words.index("PLACED")
        layer = words.index("LAYER")
        corners = [float(words[layer + index]) / units for index in (3, 4, 7, 8)]
        extent = max(abs(corners[2] - corners[0]), abs(corners[3] - corners[1]))
        pins.append((words[1], float(words[at + 2]) / units, float(words[at + 3]) / units, extent))
    elif section == "BLOCKAGES" and words[1] == "PLACEMENT":
        numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
        keepouts.append(pya.DBox(*numbers[:4]))
    elif section == "REGIONS":
        numbers = [float(word) / units for word in words if re.match(r"^-?\d+$", word)]
        fences.append((words[1], pya.DBox(*numbers[:4])))

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell(design)
layer_names = ["outline", "cells", "srams", "partitions", "fences", "keepout", "labels"] + [group[0] for group in PIN_GROUPS]
layers = {name: layout.layer(index + 1, 0) for index, name in enumerate(layer_names)}

# Standard cells merged into one region, macros as their boxes
cells = pya.Region()
placed_blocks = []
for name, cell, x, y, orientation in components:
    if SKIPPED_CELLS.match(cell) or cell not in sizes:
        continue
    size_x, size_y = sizes[cell]
    if orientation in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    box = pya.DBox(x, y, x + size_x, y + size_y)
    if cell in blocks and cell.startswith("fakeram"):
        top.shapes(layers["srams"]).insert(box)
    elif cell in blocks:
        top.shapes(layers["partitions"]).insert(box)
        label = pya.DText(f"{name} ({'mirrored' if orientation.startswith('F') else 'as drawn'})", pya.DTrans(box.center()))
        label.halign = pya.HAlign.HAlignCenter
        top.shapes(layers["labels"]).insert(label)
        placed_blocks.append((cell, box, orientation))
    else:
        cells.insert(box.to_itype(layout.dbu))
top.shapes(layers["cells"]).insert(cells.merged())
top.shapes(layers["outline"]).insert(die)

for name, box in fences:
    top.shapes(layers["fences"]).insert(box)
for box in keepouts:
    top.shapes(layers["keepout"]).insert(box)

# Pins as ticks outward from their edge, so that they stay visible at the
# picture's scale
tick = max(die.width(), die.height()) * 0.012
groups = set()
for name, x, y, extent in pins:
    group = next((entry[0] for entry in PIN_GROUPS if re.search(entry[1], name)), "scan")
    distances = {"west": x - die.left, "east": die.right - x, "south": y - die.bottom, "north": die.top - y}
    edge = min(distances, key=distances.get)
    half = max(extent, tick * 0.08) / 2
    if edge == "west":
        box = pya.DBox(die.left - tick, y - half, die.left, y + half)
    elif edge == "east":
        box = pya.DBox(die.right, y - half, die.right + tick, y + half)
    elif edge == "south":
        box = pya.DBox(x - half, die.bottom - tick, x + half, die.bottom)
    else:
        box = pya.DBox(x - half, die.top, x + half, die.top + tick)
    top.shapes(layers[group]).insert(box)
    groups.add(group)

# The blocks' own pins, as shorter ticks from their edges. Only N and FN
# (mirrored about the vertical axis) are used for the partitions.
for cell, box, orientation in placed_blocks:
    size_x, size_y = sizes[cell]
    for name, (x1, y1, x2, y2) in block_pins.get(cell, []):
        if orientation == "FN":
            x1, x2 = size_x - x2, size_x - x1
        pin = pya.DBox(box.left + x1, box.bottom + y1, box.left + x2, box.bottom + y2)
        group = next((entry[0] for entry in PIN_GROUPS if re.search(entry[1], name)), "scan")
        half = max(pin.height(), tick * 0.08) / 2
        length = tick * 0.6
        if abs(pin.center().x - box.right) < abs(pin.center().x - box.left):
            marker = pya.DBox(box.right, pin.center().y - half, box.right + length, pin.center().y + half)
        else:
            marker = pya.DBox(box.left - length, pin.center().y - half, box.left, pin.center().y + half)
        top.shapes(layers[group]).insert(marker)
        groups.add(group)

# Legend in the west margin
legend = [name for name in ("cells", "srams", "partitions", "fences", "keepout") if not top.shapes(layers[name]).is_empty()]
legend += [group[0] for group in PIN_GROUPS if group[0] in groups]
legend_names = {"cells": "standard cells", "srams": "SRAM", "partitions": "partition", "fences": "fence",
                "keepout": "keep-out"}
# The legend takes about 270 pixels of the picture's width
east_margin = tick * 2.5
legend_pixels = 270
west_margin = legend_pixels * (die.width() + east_margin) / (pixels - legend_pixels)
step = die.height() * 0.035
for index, name in enumerate(legend):
    x = die.left - west_margin + tick
    y = die.top - index * step
    top.shapes(layers[name]).insert(pya.DBox(x, y - step * 0.6, x + step * 0.6, y))
    text = pya.DText(legend_names.get(name, f"{name} pins"), pya.DTrans(pya.DVector(x + step, y - step * 0.3)))
    text.valign = pya.VAlign.VAlignCenter
    top.shapes(layers["labels"]).insert(text)

# Drawing
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "true")
view.set_config("text-color", "#000000")
view.show_layout(layout, False)
view.max_hier()
view.clear_layers()

# (fill colour, frame colour, dither pattern, line width); pattern 0 is
# solid, 1 hollow, 5 a light hatch
styles = {
    "cells": (0xbdbdbd, 0xbdbdbd, 0, 0),
    "srams": (0x4a6fa5, 0x1f3a68, 0, 1),
    "partitions": (0xeef2f8, 0x1f3a68, 1, 2),
    "fences": (0x2ca02c, 0x2ca02c, 1, 1),
    "keepout": (0xd62728, 0xd62728, 5, 2),
    "outline": (0x000000, 0x000000, 1, 1),
    "labels": (0x000000, 0x000000, 1, 0),
}
for group in PIN_GROUPS:
    styles[group[0]] = (group[2], group[2], 0, 0)
for name in ["partitions", "cells", "srams", "fences", "keepout", "outline"] + [group[0] for group in PIN_GROUPS] + ["labels"]:
    fill, frame, pattern, line = styles[name]
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_names.index(name) + 1}/0"
    properties.name = name
    properties.fill_color = fill
    properties.frame_color = frame
    properties.dither_pattern = pattern
    properties.width = line
    view.insert_layer(view.end_layers(), properties)

view.max_hier()
area = pya.DBox(die.left - west_margin, die.bottom - east_margin, die.right + east_margin, die.top + east_margin)
view.save_image_with_options(out, pixels, int(pixels * area.height() / area.width()), 0, 1, 0, area, False)
print(f"{out}: {len(components)} components, {len(pins)} pins, {len(fences)} fences, {len(keepouts)} keep-outs")
