# klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=OUT.png [-rd width=1600]
import pya

palette = {
    "die": 0x000000, "other": 0xc8c8c8, "clock": 0xff00ff,
    "u_array/u_delay_line": 0x17becf, "u_array/u_energy": 0x2ca02c, "u_array/u_sorter": 0xd62728,
    "u_array/u_buffer": 0xff7f0e, "u_array": 0x9467bd, "u_sched": 0x8c564b, "u_report": 0xe377c2,
    "u_regs": 0xbcbd22, "u_passthru": 0xffbb00, "u_ahb": 0x7f7f00, "macro": 0x808080,
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("srch")
layers = {}

with open(globals()["boxes"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# macros last, so they stay on top
for kind in palette:
    if kind not in layers:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@{index + 1}"
    props.fill_color = palette[kind]
    props.frame_color = palette[kind]
    props.dither_pattern = 1 if kind == "die" else 0
    props.name = kind
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.01, box.height() * 0.01))
width = int(globals().get("width", "1600"))
view.save_image(globals()["png"], width, int(width * box.height() / box.width()))
