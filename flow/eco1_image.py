# Core of the final ECO layout with the ECO's cells marked
import os
import re

import pya

flow_dir = os.environ["ECO1_FLOW"]
png_path = os.environ["ECO1_PNG"]
def_path = flow_dir + "/6_final.def"
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lef_paths = [
    platform + "/lef/sg13g2_stdcell.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

# Groups in legend order, each with its colour; later groups are drawn on top
groups = [
    ("filler cells", "#eeeeee"),
    ("other start cells", "#c4c4c4"),
    ("config_regs start cells", "#c5b0d5"),
    ("SRAM macros", "#2b3a4a"),
    ("cells removed by the ECO", "#000000"),
    ("antenna diodes of the ECO", "#2ca02c"),
    ("hold and repair cells of the ECO", "#ff7f0e"),
    ("patch cells", "#d62728"),
]
marked = {"cells removed by the ECO", "antenna diodes of the ECO", "hold and repair cells of the ECO", "patch cells"}

# Draw marked cells this many um larger on each side, so that a single gate shows
halo = 2.0

# Read the cell sizes from the abstracts
sizes = {}
for lef_path in lef_paths:
    macro = None
    with open(lef_path) as lef:
        for line in lef:
            fields = line.split()
            if fields[:1] == ["MACRO"]:
                macro = fields[1]
            elif fields[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(fields[1]), float(fields[3]))

# Read the start cells that the apply step noted
start = {}
with open(flow_dir + "/eco1_start_cells.txt") as handle:
    for line in handle:
        fields = line.split()
        start[fields[0].replace("\\", "").strip("{}")] = fields[1:4]


def group_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler cells"
    if name in start:
        return "config_regs start cells" if "/u_config_regs/" in name else "other start cells"
    if re.search(r"/eco1_\d+$", name):
        return "patch cells"
    if master.startswith("sg13g2_antenna"):
        return "antenna diodes of the ECO"
    return "hold and repair cells of the ECO"


layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("amb_chip")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
regions = {name: pya.Region() for name, _ in groups}
counts = {name: 0 for name, _ in groups}


def add(group, box):
    if group in marked:
        box = box.enlarged(halo, halo)
    regions[group].insert(box.to_itype(layout.dbu))
    counts[group] += 1


# Read every placed component of the DEF
with open(def_path) as handle:
    text = handle.read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
present = set()
for statement in components.split(";"):
    match = placement.search(statement)
    if not match or match.group(2) not in sizes:
        continue
    name, master, x, y, orient = match.groups()
    name = name.replace("\\", "")
    present.add(name)
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / scale, int(y) / scale
    add(group_of(name, master), pya.DBox(left, bottom, left + width, bottom + height))

# Mark where the removed cells stood
for name, (master, x, y) in start.items():
    if name not in present and master in sizes:
        left, bottom = int(x) / scale, int(y) / scale
        width, height = sizes[master]
        add("cells removed by the ECO", pya.DBox(left, bottom, left + width, bottom + height))
print(", ".join(f"{count} {name}" for name, count in counts.items()))

core = pya.Region()
for name in ["other start cells", "config_regs start cells", "SRAM macros"]:
    core += regions[name]
core_box = core.bbox().enlarged(10000, 10000)
for name, region in regions.items():
    top.shapes(layers[name]).insert(region)

# Draw the legend below the core
line = core_box.width() * layout.dbu / 24
swatch = line * 0.55
columns = 2
rows = (len(groups) + columns - 1) // columns
column_width = core_box.width() * layout.dbu / columns
generator = pya.TextGenerator.default_generator()
text_layer = layout.layer(100, 0)
# Shrink the labels where the longest would run past its column
text_size = swatch * 0.75 / generator.dheight()
room = (column_width - swatch * 2.6) / layout.dbu
longest = max(generator.text(f"{name} ({counts[name]})", layout.dbu, text_size).bbox().width()
              for name, _ in groups)
text_size *= min(1.0, room / longest)
for index, (name, _) in enumerate(groups):
    x = core_box.left * layout.dbu + column_width * (index // rows)
    y = core_box.bottom * layout.dbu - line * (index % rows + 1.2)
    box = pya.DBox(x, y, x + swatch, y + swatch)
    top.shapes(layers[name]).insert(box.to_itype(layout.dbu))
    label = generator.text(f"{name} ({counts[name]})", layout.dbu, text_size)
    label.move(pya.DVector(x + swatch * 1.4, y + swatch * 0.12).to_itype(layout.dbu))
    top.shapes(text_layer).insert(label)
legend_bottom = core_box.bottom * layout.dbu - line * (rows + 0.6)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)
for name, colour in groups + [("text", "#000000")]:
    layer_info = layout.get_info(text_layer if name == "text" else layers[name])
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_info.layer}/{layer_info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    if name == "cells removed by the ECO":
        properties.dither_pattern = 1
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
target = pya.DBox(core_box.left * layout.dbu, legend_bottom, core_box.right * layout.dbu, core_box.top * layout.dbu)
view.zoom_box(target)
width_px = 1400
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, target, False)
print(f"wrote {png_path}, {width_px} x {height_px} px")
