# Layout pictures of the ECO top with the cells that the ECO added marked:
# the whole block, and the spine around the added cells.
# Run as: klayout -zz -r flow/evc_inter_part_enable_picture.py -rd gds=FILE -rd layers=LYP
#   -rd start_def=DEF -rd final_def=DEF -rd out=PNG -rd zoom_out=PNG -rd width=PIXELS
import re
import pya


def components(path):
    placed = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                match = pattern.match(line)
                if match and not match.group(2).startswith("FILLER"):
                    placed[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)))
    return placed


def units(path):
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                return float(match.group(1))
    raise RuntimeError("no UNITS line in " + path)


start = components(start_def)
final = components(final_def)
added = {name: entry for name, entry in final.items() if name not in start}
dbu = units(final_def)
print("picture: %d cells added" % len(added))

view = pya.LayoutView()
view.load_layout(gds, True)
view.load_layer_props(layers)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Markers, 2 um squares at the added cells, on a layer of their own
layout = view.active_cellview().layout()
top = view.active_cellview().cell
marker = layout.layer(pya.LayerInfo(999, 0, "eco_cells"))
size = 2.0
for master, x, y in added.values():
    top.shapes(marker).insert(pya.DBox(x / dbu, y / dbu, x / dbu + size, y / dbu + size))
properties = pya.LayerPropertiesNode()
properties.source_layer = 999
properties.source_datatype = 0
properties.fill_color = 0xff0000
properties.frame_color = 0xff0000
properties.dither_pattern = 0
properties.width = 2
view.insert_layer(view.end_layers(), properties)

width = int(width)
box = top.dbbox()
view.save_image_with_options(out, width, int(width * box.height() / box.width()), 0, 0, 0, box, False)

# The spine around the added cells, 20 um beyond them on every side
xs = [x / dbu for _, x, _ in added.values()]
ys = [y / dbu for _, _, y in added.values()]
zoom = pya.DBox(min(xs) - 20, min(ys) - 20, max(xs) + 20, max(ys) + 20)
if zoom.width() < zoom.height() / 2:
    zoom = zoom.enlarged(pya.DVector((zoom.height() / 2 - zoom.width()) / 2, 0))
view.save_image_with_options(zoom_out, width, int(width * zoom.height() / zoom.width()), 0, 0, 0, zoom, False)
