import os
import re
import sys

import klayout.db as db
import klayout.lay as lay

def_file, report_file, png_file = sys.argv[1], sys.argv[2], sys.argv[3]
platform = os.environ["PLATFORM_DIR"]
macros = os.environ["MACROS"].split()
blocks = os.environ.get("BLOCKS", "").split()

# READ
lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
] + [f"{platform}/lef/{macro}.lef" for macro in macros]
lef_files += [os.path.abspath(f"{os.environ['BLOCK_DIR']}/{block}/{block}.lef") for block in blocks]
options = db.LoadLayoutOptions()
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
placed = db.Layout()
placed.read(def_file, options)
top = placed.top_cell()

sizes = {}
for lef_file in lef_files[1:]:
    with open(lef_file) as handle:
        text = handle.read()
    for name, width, height in re.findall(r"^MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S | re.M):
        sizes[name] = db.DBox(0, 0, float(width), float(height))

# The router writes no report when nothing overflows, so "-" stands for
# that case. A report without a single entry does not parse and stops.
items = []
if report_file != "-":
    with open(report_file) as handle:
        text = handle.read()
    items = re.findall(r"violation type: \w+ congestion\n\tsrcs: .*\n\tcomment: capacity:\d+ usage:\d+ overflow:(\d+)\n"
                       r"\tbbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text)
    if len(items) != text.count("violation type:"):
        sys.exit(f"{report_file}: {text.count('violation type:')} entries, {len(items)} parsed")
    if not items:
        sys.exit(f"no congestion entries in {report_file}")

# DRAWING
# Macros in blue, each overflowing gcell edge as a red square, drawn at
# least 2 um wide so that a single gcell shows at this scale.
drawing = db.Layout()
drawing.dbu = placed.dbu
canvas = drawing.create_cell("congestion")
layers = {"die": drawing.layer(1, 0), "macro": drawing.layer(2, 0), "overflow": drawing.layer(3, 0)}
canvas.shapes(layers["die"]).insert(top.bbox())
for instance in top.each_inst():
    name = instance.cell.name
    if name in macros or name in blocks:
        canvas.shapes(layers["macro"]).insert(sizes[name].transformed(instance.dcplx_trans))
total = 0
for overflow, x0, y0, x1, y1 in items:
    total += int(overflow)
    box = db.DBox(float(x0), float(y0), float(x1), float(y1))
    centre = box.center()
    half = max(1.0, box.width() / 2, box.height() / 2)
    canvas.shapes(layers["overflow"]).insert(db.DBox(centre.x - half, centre.y - half, centre.x + half, centre.y + half))

# RENDER
view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.show_layout(drawing, False)
view.max_hier()
view.clear_layers()
colors = {"die": 0x404040, "macro": 0x5b7fb8, "overflow": 0xd02020}
for kind, index in layers.items():
    properties = lay.LayerPropertiesNode()
    properties.source = f"{drawing.get_info(index).layer}/0@1"
    properties.fill_color = colors[kind]
    properties.frame_color = colors[kind]
    properties.dither_pattern = 1 if kind == "die" else 0
    view.insert_layer(view.end_layers(), properties)
view.zoom_fit()
view.save_image(png_file, 900, 620)
print(f"{len(items)} congested gcell edges, {total} overflow, drawn in {png_file}")
