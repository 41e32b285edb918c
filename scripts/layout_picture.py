# klayout -zz -r scripts/layout_picture.py -rd boxes=BOXES -rd png=OUT.png [-rd width=1200]
import pya

layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("srch")
layers = {kind: layout.layer(number, 0) for number, kind in enumerate(["die", "cell", "macro", "pin"], 1)}

with open(globals()["boxes"]) as boxes:
    for line in boxes:
        kind, *corners = line.split()
        top.shapes(layers[kind]).insert(pya.Box(*[int(value) for value in corners]))

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
index = view.create_layout(True)
view.cellview(index).layout().assign(layout)
view.cellview(index).cell = view.cellview(index).layout().top_cell()

colours = {"die": (0x000000, -1), "cell": (0x7f9cc0, 0), "macro": (0x9a9a9a, 0), "pin": (0xd02020, 0)}
for kind, (colour, pattern) in colours.items():
    props = pya.LayerPropertiesNode()
    props.source = f"{layers[kind] + 1}/0@{index + 1}"
    props.source_layer = list(layers).index(kind) + 1
    props.source_datatype = 0
    props.fill_color = colour
    props.frame_color = colour if kind != "macro" else 0x303030
    props.dither_pattern = pattern if pattern >= 0 else 1
    if kind == "die":
        props.dither_pattern = 1
    view.insert_layer(view.end_layers(), props)

view.max_hier()
box = top.dbbox()
view.zoom_box(box.enlarged(box.width() * 0.02, box.height() * 0.02))
width = int(globals().get("width", "1200"))
height = int(width * box.height() / box.width())
view.save_image(globals()["png"], width, height)
