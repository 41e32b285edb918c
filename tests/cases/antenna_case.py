import klayout.db as db

# Writes the antenna check's case: three equal gates, each on a long Metal2
# wire of about 300 times its area. The second wire also reaches an n+
# diffusion through Metal1, so it is protected. The third reaches one only
# through Metal3, so its Metal2 counts in full, which the kit's own deck
# passes.
#
# Run as klayout -b -r antenna_case.py -rd output=GDS -rd top_name=NAME.

layers = {
    "Activ": (1, 0),
    "GatPoly": (5, 0),
    "Cont": (6, 0),
    "Metal1": (8, 0),
    "Metal2": (10, 0),
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Metal3": (30, 0),
}

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
index = {name: layout.layer(*number) for name, number in layers.items()}


def box(name, left, bottom, right, top_edge, dx):
    shape = db.DBox(left + dx, bottom, right + dx, top_edge)
    top.shapes(index[name]).insert(shape)


def gate_on_wire(dx, diode):
    # gate of 0.13 x 0.5 um
    box("Activ", 0.0, 0.0, 2.0, 0.5, dx)
    box("GatPoly", 0.935, -0.3, 1.065, 1.6, dx)
    box("GatPoly", 0.8, 1.2, 1.2, 1.6, dx)
    box("Cont", 0.92, 1.32, 1.08, 1.48, dx)
    box("Metal1", 0.85, 1.25, 1.15, 1.55, dx)

    # Metal2 of 0.2 x 97.5 um
    box("Via1", 0.905, 1.305, 1.095, 1.495, dx)
    box("Metal2", 0.85, 1.25, 1.15, 1.55, dx)
    box("Metal2", 0.9, 1.4, 1.1, 98.9, dx)

    # n+ diffusion of 1 um2
    if diode == "Metal1":
        box("Metal1", 0.85, 1.25, 3.15, 1.55, dx)
    if diode == "Metal3":
        box("Via2", 0.905, 98.605, 1.095, 98.795, dx)
        box("Metal3", 0.85, 98.55, 3.15, 98.85, dx)
        box("Via2", 2.905, 98.605, 3.095, 98.795, dx)
        box("Metal2", 2.85, 1.25, 3.15, 98.85, dx)
        box("Via1", 2.905, 1.305, 3.095, 1.495, dx)
    if diode:
        box("Activ", 2.5, 1.0, 3.5, 2.0, dx)
        box("Cont", 2.92, 1.32, 3.08, 1.48, dx)
        box("Metal1", 2.85, 1.25, 3.15, 1.55, dx)


gate_on_wire(0.0, "")
gate_on_wire(20.0, "Metal1")
gate_on_wire(40.0, "Metal3")
layout.write(output)
