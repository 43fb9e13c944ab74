# Layout picture for the README: every instance of a stage's DEF but fill and taps drawn
# as a box, coloured by the unit it belongs to, with the macros outlined
import os
import re
import klayout.db as db
import klayout.lay as lay

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
lef_names = ["asap7sc7p5t_28_%s_1x_220121a.lef" % tag for tag in ("L", "R", "SL")]
lef_names += ["fakeram_256x64.lef", "fakeram_256x128.lef"]

# Cell sizes from the LEF views
sizes = {}
for name in lef_names:
    text = open(os.path.join(platform, name)).read()
    for master, width, height in re.findall(r"^MACRO (\S+)\s*\n.*?SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
        sizes[master] = (float(width), float(height))

units = [
    ("macro", "#d9d9d9"),
    ("u_pool", "#1f77b4"),
    ("u_context_pipe", "#ff7f0e"),
    ("u_arbiter", "#d62728"),
    ("u_packet_engine", "#2ca02c"),
    ("u_rx_path", "#98df8a"),
    ("u_tx_path", "#bcbd22"),
    ("u_hub", "#17becf"),
    ("u_addr_demux", "#17becf"),
    ("u_link_port", "#e377c2"),
    ("g_engine", "#9467bd"),
    ("u_axi_manager", "#8c564b"),
    ("u_desc_fetch", "#c5b0d5"),
    ("u_msg_port", "#c49c94"),
    ("other", "#c7c7c7"),
]

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("vhub")
layers = {name: layout.layer(number, 0) for number, (name, _) in enumerate(units)}

text = open(os.environ["VHUB_PICTURE_DEF"]).read()
scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(value) / scale for value in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
components = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)

for name, master, x, y, orient in re.findall(r"- (\S+) (\S+).*?\+ (?:PLACED|FIXED) \( (\S+) (\S+) \) (\S+)", components):
    if master not in sizes or master.startswith(("FILLER", "TAPCELL")):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    left = float(x) / scale
    bottom = float(y) / scale
    clean = name.replace("\\", "")
    unit = "macro" if master.startswith("fakeram") else next(
        (unit for unit, _ in units if clean.startswith(unit + ".") or clean.startswith(unit + "[")), "other")
    box = db.DBox(left, bottom, left + width, bottom + height)
    top.shapes(layers[unit]).insert(box)

outline = layout.layer(100, 0)
top.shapes(outline).insert(db.DBox(die[0], die[1], die[2], die[3]))

view = lay.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()
for unit, colour in units:
    properties = lay.LayerPropertiesNode()
    properties.source = "%d/0@%d" % (layers[unit], index + 1)
    properties.source_layer_index = layers[unit]
    properties.fill_color = int(colour[1:], 16)
    properties.frame_color = int(colour[1:], 16)
    properties.dither_pattern = 0
    if unit == "macro":
        properties.frame_color = 0x404040
    view.insert_layer(view.end_layers(), properties)
frame = lay.LayerPropertiesNode()
frame.source = "100/0@%d" % (index + 1)
frame.frame_color = 0x000000
frame.dither_pattern = 1
view.insert_layer(view.end_layers(), frame)
view.max_hier()
view.zoom_fit()
view.save_image(os.environ["VHUB_PICTURE"], 600, 600)
