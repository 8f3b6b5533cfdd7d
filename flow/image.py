# Layout picture from a placed DEF: macros, supply stripes, cells, registers, fixed slices and clock buffers
import os
import re

import pya

def_path = os.environ["DEF"]
png_path = os.environ["OUTPUT"]
lef_paths = os.environ["LEFS"].split()
width_px = 1200

# Cells to mark, the first word of each line of MARKED, and a window to zoom to in um
marked = set()
if os.environ.get("MARKED"):
    marked = {line.split()[0] for line in open(os.environ["MARKED"]) if line.strip()}
zoom = [float(value) for value in os.environ.get("ZOOM", "").split()]

# Read the cell and macro sizes
sizes = {}
for lef_path in lef_paths:
    text = open(lef_path).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+(\S+)\s+BY\s+(\S+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# Read the outline, components and supply stripes
text = open(def_path).read()
dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die = [int(value) for value in re.search(r"^DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text, re.M).groups()]
components = re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0)
placed = re.findall(r"^\s*- (\S+) (\S+) .*?\+ (PLACED|FIXED|FIRM) \( (\S+) (\S+) \) (\S+)", components, re.M)
special = re.search(r"^SPECIALNETS.*?^END SPECIALNETS", text, re.M | re.S).group(0)
stripes = re.findall(r"(?:ROUTED|NEW) (Metal5|TopMetal1) (\d+) \+ SHAPE STRIPE \( (\S+) (\S+) \) \( (\S+) (\S+) \)", special)
print(f"image: {len(placed)} components and {len(stripes)} stripes from {def_path}")

# Build a flat picture layout with one layer a group
view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = 1.0 / dbu
top = layout.create_cell("picture")
groups = [
    ("die", "#000000", "#ffffff", 1),
    ("macro", "#2f4f6f", "#b9cbdc", 0),
    ("Metal5", "#ecd9b4", "#ecd9b4", 0),
    ("TopMetal1", "#cdb6dc", "#cdb6dc", 0),
    ("cell", "#a0a0a0", "#a0a0a0", 0),
    ("register", "#3f78c0", "#3f78c0", 0),
    ("slice", "#d9472b", "#d9472b", 0),
    ("clock", "#1e9e4a", "#1e9e4a", 0),
    ("marked", "#d0148c", "#d0148c", 0),
]
layers = {name: layout.layer(index, 0, name) for index, (name, *_) in enumerate(groups)}

# Draw the die, the cells and the macros
found = 0
top.shapes(layers["die"]).insert(pya.Box(*die))
for name, master, status, x, y, orientation in placed:
    width, height = sizes[master]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    box = pya.Box(int(x), int(y), int(x) + round(width * dbu), int(y) + round(height * dbu))
    if name.replace("\\", "") in marked or name in marked:
        # Draw a frame around a marked cell, which is too small to see at full size
        frame = (3 if zoom else 10) * dbu
        ring = pya.Region(box.enlarged(frame + frame // 3, frame + frame // 3)) - pya.Region(box.enlarged(frame, frame))
        top.shapes(layers["marked"]).insert(ring)
        top.shapes(layers["marked"]).insert(box)
        found += 1
        continue
    if master.startswith("RM_IHPSG13"):
        top.shapes(layers["macro"]).insert(box)
        label = name.replace("\\", "").split(".")[0]
        text = pya.Text(label, pya.Trans(box.center()))
        text.halign = pya.Text.HAlignCenter
        text.valign = pya.Text.VAlignCenter
        top.shapes(layers["macro"]).insert(text)
    elif re.match(r"(clkbuf|clkdelay|delaybuf|clksink)_", name) or re.search(r"_(output|clock)_buffer$", name):
        top.shapes(layers["clock"]).insert(box)
    elif status != "PLACED":
        top.shapes(layers["slice"]).insert(box)
    elif "$_" in name or "DFF" in name:
        top.shapes(layers["register"]).insert(box)
    else:
        top.shapes(layers["cell"]).insert(box)

# Draw the supply stripes of both nets
for layer, width, x0, y0, x1, y1 in stripes:
    x1 = x0 if x1 == "*" else x1
    y1 = y0 if y1 == "*" else y1
    half = int(width) // 2
    xs = sorted((int(x0), int(x1)))
    ys = sorted((int(y0), int(y1)))
    if xs[0] == xs[1]:
        box = pya.Box(xs[0] - half, ys[0], xs[1] + half, ys[1])
    else:
        box = pya.Box(xs[0], ys[0] - half, xs[1], ys[1] + half)
    top.shapes(layers[layer]).insert(box)

# Style each group, with the stripes over the macros and under the cells
for name, frame, fill, outline in groups:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layers[name] + 0}/0@1"
    properties.source_layer_index = layers[name]
    properties.name = name
    properties.frame_color = int(frame[1:], 16)
    properties.fill_color = int(fill[1:], 16)
    properties.dither_pattern = 1 if outline else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Render at the set width with the die's aspect ratio
view.set_config("background-color", "#ffffff")
view.set_config("text-color", "#1a2a3a")
view.set_config("text-font", "0")
view.select_cell(top.cell_index(), 0)
view.max_hier()
if zoom:
    window = pya.DBox(*zoom)
else:
    window = pya.DBox(die[0] / dbu - 5, die[1] / dbu - 5, die[2] / dbu + 5, die[3] / dbu + 5)
view.zoom_box(window)
height_px = round(width_px * window.height() / window.width())
view.save_image(png_path, width_px, height_px)
if len(marked) != found:
    raise SystemExit(f"image: {found} of the {len(marked)} cells to mark are placed")
print(f"image: wrote {png_path} ({width_px} x {height_px} px), {found} cells marked")
