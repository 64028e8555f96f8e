# Layout picture from a DEF
import os
import re
import sys

import pya

kit = os.environ["KIT_DIR"] + "/lef/"
lefs = ["asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef"]
lefs = [kit + name for name in lefs] + os.environ.get("IMAGE_MACRO_LEFS", "").split()
definition = os.environ["IMAGE_DEF"]

# Read cell sizes from the LEF views
sizes = {}
for lef in lefs:
    text = open(lef).read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+)\s*$.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = (float(width), float(height))

# Read the placed components from the DEF
text = open(definition).read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = re.search(r"\nCOMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
placed = re.findall(r"-\s+\S+\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", components)

# Read the supply straps and pins through KLayout's DEF reader
options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = lefs
source = pya.Layout()
source.read(definition, options)
top = source.top_cell()

# Redraw as die, cells, taps, macros, supply straps and pins
picture = pya.Layout()
picture.dbu = 1 / units
canvas = picture.create_cell("picture")
kinds = ["die", "cell", "tap", "macro", "strap", "pin", "violation"]
layers = {kind: picture.layer(number, 0) for number, kind in enumerate(kinds)}
canvas.shapes(layers["die"]).insert(pya.Box(top.bbox().left, top.bbox().bottom, top.bbox().right, top.bbox().top))
counts = {}
for master, x, y, orient in placed:
    width, height = sizes.get(master, (0, 0))
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    kind = "macro" if width * height > 20 else "tap" if master.startswith("TAPCELL") else "cell"
    counts[kind] = counts.get(kind, 0) + 1
    canvas.shapes(layers[kind]).insert(pya.Box(int(x), int(y), int(x) + round(width * units), int(y) + round(height * units)))
scale = source.dbu * units
for info in source.layer_infos():
    index = source.layer(info)
    for shape in top.shapes(index).each():
        box = shape.bbox()
        box = pya.Box(round(box.left * scale), round(box.bottom * scale), round(box.right * scale), round(box.top * scale))
        if "PIN" in info.name and box.width() * box.height() / units ** 2 < 1:
            canvas.shapes(layers["pin"]).insert(box.enlarged(round(0.4 * units)))
        elif info.name.startswith(("M5", "M6")) and "PIN" not in info.name:
            canvas.shapes(layers["strap"]).insert(box)
# Detailed-routing violations, when the router's report is given, as marks 2 um wide
report = os.environ.get("IMAGE_DRC", "")
if report:
    marks = re.findall(r"bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\)", open(report).read())
    for x1, y1, x2, y2 in marks:
        box = pya.Box(round(float(x1) * units), round(float(y1) * units), round(float(x2) * units), round(float(y2) * units))
        canvas.shapes(layers["violation"]).insert(box.enlarged(round(1.0 * units)))
    counts["violation"] = len(marks)
print("layout_image: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))

# Render with fixed colors
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.show_layout(picture, False)
view.clear_layers()
colors = {"die": 0x000000, "cell": 0x7da7d9, "tap": 0xb0b0b0, "macro": 0xe08a2e, "strap": 0x3c8d40, "pin": 0xc0392b,
          "violation": 0xd000d0}
for kind in ["cell", "tap", "macro", "strap", "pin", "violation", "die"]:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{kinds.index(kind)}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind in ("die", "strap") else 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["IMAGE_FILE"], 1200, 950)
if not os.path.isfile(os.environ["IMAGE_FILE"]):
    sys.exit("layout_image: no image written")
print("layout_image: wrote " + os.environ["IMAGE_FILE"])
