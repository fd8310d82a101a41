# Layout picture of a placed or routed DEF
import os
import re

import pya

def_path = os.environ["LAYOUT_DEF"]
png_path = os.environ["LAYOUT_PNG"]
kit = os.environ["PDK_ROOT"] + "/ihp-sg13g2/libs.ref"
platform = os.environ["FLOW_HOME"] + "/platforms/ihp-sg13g2"
lef_paths = [
    platform + "/lef/sg13g2_stdcell.lef",
    platform + "/lef/sg13g2_io.lef",
    platform + "/lef/bondpad_70x70.lef",
    kit + "/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef",
]

# Units of the core in legend order, each with its colour
units = [
    ("nb_framer", "#1f77b4"),
    ("cmd_queue", "#ff7f0e"),
    ("dram_sched", "#d62728"),
    ("dram_io", "#2ca02c"),
    ("config_regs", "#9467bd"),
    ("wdata_buf", "#8c564b"),
    ("rdata_buf", "#e377c2"),
    ("deframer", "#17becf"),
    ("sb_rx", "#bcbd22"),
    ("nb_rx", "#393b79"),
    ("nb_merge", "#98df8a"),
    ("sb_repeat", "#aec7e8"),
    ("mbist", "#f2c400"),
]
groups = units + [
    ("clock and reset trees, repair buffers", "#a0a0a0"),
    ("SRAM macros", "#2b3a4a"),
    ("pads and bond pads", "#6b6b6b"),
    ("filler and decoupling cells", "#ececec"),
]
unit_names = {name for name, _ in units}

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


def group_of(name, master):
    if master.startswith("RM_IHPSG13"):
        return "SRAM macros"
    if master.startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "bondpad")):
        return "pads and bond pads"
    if master.startswith(("sg13g2_fill", "sg13g2_decap")):
        return "filler and decoupling cells"
    match = re.search(r"u_core/u_([a-z0-9_]+)", name.replace("\\", ""))
    if match and match.group(1) in unit_names:
        return match.group(1)
    return "clock and reset trees, repair buffers"


# Read every placed component of the DEF
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("amb_chip")
layers = {name: layout.layer(index + 1, 0) for index, (name, _) in enumerate(groups)}
regions = {name: pya.Region() for name, _ in groups}
scale = 1000.0
with open(def_path) as handle:
    text = handle.read()
match = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
if match:
    scale = float(match.group(1))
match = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
die = [int(value) / scale for value in match.groups()]
components = text[text.index("\nCOMPONENTS"):text.index("\nEND COMPONENTS")]
placement = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
count = 0
for statement in components.split(";"):
    match = placement.search(statement)
    if not match or match.group(2) not in sizes:
        continue
    name, master, x, y, orient = match.groups()
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left, bottom = int(x) / scale, int(y) / scale
    box = pya.DBox(left, bottom, left + width, bottom + height)
    regions[group_of(name, master)].insert(box.to_itype(layout.dbu))
    count += 1
print(f"read {count} placed cells from {def_path}")

# Place the whole die on the left and the core, enlarged, on the right
core = pya.Region()
for name, region in regions.items():
    region.merge()
    if name in unit_names or name in ("SRAM macros", "clock and reset trees, repair buffers"):
        core += region
core_box = core.bbox().enlarged(20000, 20000)
dbu_die = [round(value / layout.dbu) for value in die]
gap = (dbu_die[2] - dbu_die[0]) // 16
magnification = (dbu_die[3] - dbu_die[1]) / core_box.height()
zoom = pya.ICplxTrans(magnification, 0, False, 0, 0)
zoom = pya.ICplxTrans(pya.Vector(dbu_die[2] + gap, dbu_die[1])) * zoom * pya.ICplxTrans(-core_box.p1)
for name, region in regions.items():
    top.shapes(layers[name]).insert(region)
    top.shapes(layers[name]).insert((region & pya.Region(core_box)).transformed(zoom))
frame_layer = layout.layer(101, 0)
top.shapes(frame_layer).insert(pya.Polygon(core_box))
top.shapes(frame_layer).insert(pya.Polygon(core_box).transformed(zoom))
zoom_right = dbu_die[2] + gap + round(core_box.width() * magnification)

# Draw the legend below, in four columns
die_width = die[2] - die[0]
line = die_width / 16
swatch = line * 0.55
columns = 4
column_width = (zoom_right * layout.dbu - die[0]) / columns
generator = pya.TextGenerator.default_generator()
text_layer = layout.layer(100, 0)
rows = (len(groups) + columns - 1) // columns
for index, (name, _) in enumerate(groups):
    x = die[0] + column_width * (index // rows)
    y = die[1] - line * (index % rows + 1.2)
    box = pya.DBox(x, y, x + swatch, y + swatch)
    top.shapes(layers[name]).insert(box.to_itype(layout.dbu))
    label = generator.text(name, layout.dbu, swatch * 0.75 / generator.dheight())
    label.move(pya.DVector(x + swatch * 1.4, y + swatch * 0.12).to_itype(layout.dbu))
    top.shapes(text_layer).insert(label)
legend_bottom = die[1] - line * (rows + 0.6)

# Draw the groups on white, with the macros and pads outlined
# A later layer is drawn on top, so the units come after the filler and win
# every pixel that they share with it.
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.create_layout(False)
view.active_cellview().layout().assign(layout)
view.select_cell(view.active_cellview().layout().top_cell().cell_index(), index)
for name, colour in groups[::-1] + [("text", "#000000"), ("frame", "#000000")]:
    layer_index = {"text": text_layer, "frame": frame_layer}.get(name, layers.get(name))
    layer_info = layout.get_info(layer_index)
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_info.layer}/{layer_info.datatype}@1"
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 1 if name == "frame" else 0
    if name in ("SRAM macros", "pads and bond pads"):
        properties.frame_color = 0x000000
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
margin = die_width * 0.01
target = pya.DBox(die[0] - margin, legend_bottom, zoom_right * layout.dbu + margin, die[3] + margin)
view.zoom_box(target)
width_px = 1200
height_px = round(width_px * target.height() / target.width())
view.save_image_with_options(png_path, width_px, height_px, 0, 2, 0, target, False)
print(f"wrote {png_path}, {width_px} x {height_px} px")
