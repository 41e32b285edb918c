# klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=OUT.png [-rd width=800]
import math
import pya

palette = {
    "die": 0x000000, "other": 0xc8c8c8, "clock": 0xff00ff,
    "u_array/u_delay_line": 0x17becf, "u_array/u_energy": 0x2ca02c, "u_array/u_sorter": 0xd62728,
    "u_array/u_buffer": 0xff7f0e, "u_array": 0x9467bd, "u_sched": 0x8c564b, "u_report": 0xe377c2,
    "u_regs": 0xbcbd22, "u_passthru": 0xffbb00, "u_ahb": 0x7f7f00, "macro": 0x808080,
    "spare": 0x0000ff,
}

# legend, filled column by column
labels = {
    "u_array/u_delay_line": "u_array/u_delay_line",
    "u_array/u_energy": "u_array/u_energy",
    "u_array/u_sorter": "u_array/u_sorter",
    "u_array/u_buffer": "u_array/u_buffer_*",
    "u_array": "other u_array cells",
    "u_sched": "u_sched",
    "u_report": "u_report",
    "u_regs": "u_regs",
    "u_passthru": "u_passthru",
    "u_ahb": "u_ahb",
    "macro": "SRAM macros",
    "spare": "spare-cell islands",
    "clock": "clock tree",
    "other": "top-level cells",
}

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("srch")
layers = {}
die = None

boxes = globals()["boxes"]
with open(boxes) as lines:
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 5 or fields[0] not in palette:
            raise RuntimeError(f"{boxes}:{number}: cannot read '{line.strip()}'")
        kind = fields[0]
        box = pya.Box(*[int(value) for value in fields[1:]])
        if kind == "die":
            die = box
        if kind not in layers:
            layers[kind] = layout.layer(len(layers) + 1, 0)
        top.shapes(layers[kind]).insert(box)

if die is None:
    raise RuntimeError(f"{boxes}: no die line")

# legend below the die, sized in pixels of the picture
# The labels use KLayout's bitmap font, whose size is set in pixels by the
# resolution given to save_image_with_options, not by the layout. At a
# resolution of 0.25 a character takes 10 pixels, so the columns are laid
# out from that width.
width = int(globals().get("width", "800"))
margin = die.width() // 100
pixel = (die.width() + 2 * margin) / width
resolution = 0.25
character = 10
swatch = round(13 * pixel)
row = round(20 * pixel)
kinds = [kind for kind in labels if kind in layers]
column = round((max(len(labels[kind]) for kind in kinds) * character + 13 + 8 + 12) * pixel)
columns = max(1, min(len(kinds), die.width() // column))
rows = math.ceil(len(kinds) / columns)
column = die.width() // columns

ink = layout.layer(len(layers) + 1, 0)
for position, kind in enumerate(kinds):
    left = die.left + (position // rows) * column
    bottom = die.bottom - round(12 * pixel) - (position % rows + 1) * row
    top.shapes(layers[kind]).insert(pya.Box(left, bottom, left + swatch, bottom + swatch))
    label = pya.Text(labels[kind], left + swatch + round(8 * pixel), bottom + swatch // 2)
    label.valign = pya.VAlign.VAlignCenter
    top.shapes(ink).insert(label)

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#000000")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

# macros and then spares last, so they stay on top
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

props = pya.LayerPropertiesNode()
props.source = f"{ink + 1}/0@{index + 1}"
props.name = "legend"
view.insert_layer(view.end_layers(), props)

view.max_hier()
area = pya.Box(die.left, die.bottom - round(20 * pixel) - rows * row, die.right, die.top).enlarged(margin, margin)
height = round(area.height() / pixel)
oversampling = 3
view.save_image_with_options(globals()["png"], width, height, oversampling, oversampling, resolution,
                             area.to_dtype(layout.dbu), False)
