# usage: python3 scripts/check_lef.py ABSTRACT.lef TECH.lef LAYOUT.gds LAYER.map
import re
import sys

import klayout.db as db

failures = []


def fail(text):
    failures.append(text)
    print(f"FAIL: {text}")


def read_lines(path):
    with open(path) as lef:
        return [line.split("#", 1)[0].strip() for line in lef]


# minimum spacing of each routing layer
def spacings(path):
    found = {}
    layer = None
    tokens = []
    for line in read_lines(path):
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2 and layer is None:
            layer, tokens = words[1], []
        elif words[:2] == ["END", layer]:
            text = " ".join(tokens)
            values = [float(value) for value in re.findall(r"(?:^|;) *SPACING ([0-9.]+)", text)]
            table = re.search(r"SPACINGTABLE(?: PARALLELRUNLENGTH ([0-9. ]+))?((?: WIDTH [0-9. ]+)+);", text)
            if table:
                columns = len(table.group(1).split()) if table.group(1) else 1
                for row in table.group(2).split("WIDTH")[1:]:
                    values += [float(value) for value in row.split()[1:1 + columns]]
            if "TYPE ROUTING" in text and values:
                found[layer] = min(values)
            layer = None
        elif layer is not None and line:
            tokens.append(" ".join(words))
    return found


# pins and obstructions of the abstract, in database units
def abstract(path):
    macro = {"pins": {}, "obstructions": {}, "size": None, "units": None}
    pin = None
    layer = None
    block = None
    for number, line in enumerate(read_lines(path), 1):
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        keyword = words[0]
        if keyword in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "UNITS", "FOREIGN", "CLASS", "DIRECTION", "MACRO"):
            continue
        if keyword == "DATABASE" and words[1] == "MICRONS":
            macro["units"] = int(words[2])
        elif keyword == "SIZE" and words[2] == "BY":
            macro["size"] = (float(words[1]), float(words[3]))
        elif keyword == "PIN":
            pin = {"name": words[1], "use": "SIGNAL", "shapes": []}
            macro["pins"][pin["name"]] = pin
        elif keyword == "USE" and pin:
            pin["use"] = words[1]
        elif keyword == "PORT" and pin:
            block = "port"
        elif keyword == "OBS":
            block = "obs"
        elif keyword == "LAYER" and block:
            layer = words[1]
        elif keyword == "RECT" and block and layer and macro["units"]:
            box = db.Box(*[round(float(value) * macro["units"]) for value in words[1:5]])
            if block == "port":
                pin["shapes"].append((layer, box))
            else:
                macro["obstructions"].setdefault(layer, db.Region()).insert(box)
        elif keyword == "END":
            if block:
                block = None
                layer = None
            elif pin and words[1:2] == [pin["name"]]:
                pin = None
        else:
            fail(f"{path}:{number}: unparsed line '{line}'")
    return macro


def layer_map(path):
    found = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 4 and "NET" in words[1].split(","):
            found[words[0]] = (int(words[2]), int(words[3]))
    return found


if len(sys.argv) != 5:
    print("usage: check_lef.py ABSTRACT.lef TECH.lef LAYOUT.gds LAYER.map")
    sys.exit(2)
abstract_path, tech_path, gds_path, map_path = sys.argv[1:]

macro = abstract(abstract_path)
spacing = spacings(tech_path)
gds_layers = layer_map(map_path)
if not macro["units"] or not macro["size"]:
    fail(f"{abstract_path} has no units or size")
    sys.exit(1)
units = macro["units"]
die = db.Box(0, 0, round(macro["size"][0] * units), round(macro["size"][1] * units))
obstructions = macro["obstructions"]
signal_pins = {name: pin for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")}
if not obstructions:
    fail("the abstract has no obstructions")
if not signal_pins:
    fail("the abstract has no signal pins")

# clearance of each signal pin and of its way in from the nearest die edge
checked = {}
for name, pin in sorted(signal_pins.items()):
    if not pin["shapes"]:
        fail(f"{name} has no shape")
    for layer, box in pin["shapes"]:
        if layer not in spacing:
            fail(f"{name} is on {layer}, which has no spacing rule in {tech_path}")
            continue
        if not die.contains(box.p1) or not die.contains(box.p2):
            fail(f"{name} on {layer} lies outside the die")
            continue
        gaps = {"west": box.left - die.left, "east": die.right - box.right,
                "south": box.bottom - die.bottom, "north": die.top - box.top}
        edge = min(gaps, key=gaps.get)
        access = db.Box(die.left if edge == "west" else box.left, die.bottom if edge == "south" else box.bottom,
                        die.right if edge == "east" else box.right, die.top if edge == "north" else box.top)
        clearance = round(spacing[layer] * units)
        keep_out = db.Region(access.enlarged(clearance, clearance))
        overlap = keep_out & obstructions.get(layer, db.Region())
        if not overlap.is_empty():
            fail(f"{name}: the {layer} obstruction comes within {spacing[layer]} um of the pin or its "
                 f"access from the {edge} edge, at {overlap.bbox().to_dtype(1 / units)}")
        checked.setdefault(layer, 0)
        checked[layer] += 1

# The layout's metal left open by the obstructions must be pin metal, so
# that nothing of the block but its pins is exposed to a chip router.
layout = db.Layout()
layout.read(gds_path)
top = layout.top_cell()
scale = layout.dbu * units
pin_shapes = {}
for pin in macro["pins"].values():
    for layer, box in pin["shapes"]:
        pin_shapes.setdefault(layer, db.Region()).insert(box)
exposed_layers = sorted(set(obstructions) | set(pin_shapes))
for layer in exposed_layers:
    if layer not in gds_layers:
        fail(f"{layer} is not in {map_path}")
        continue
    pins = pin_shapes.get(layer, db.Region())
    open_area = db.Region(die) - obstructions.get(layer, db.Region())
    if pins.is_empty() and open_area.is_empty():
        continue

    # only the metal under the pins and the open area is read
    index = layout.find_layer(*gds_layers[layer])
    metal = db.Region()
    if index is not None:
        shapes = top.begin_shapes_rec(index)
        shapes.region = (pins + open_area).transformed(db.ICplxTrans(1 / scale))
        metal = db.Region(shapes).transformed(db.ICplxTrans(scale)).merged()
    bare = pins - metal
    if not bare.is_empty():
        fail(f"{bare.count()} pin shapes on {layer} have no metal under them in {gds_path}, "
             f"the first at {bare.bbox().to_dtype(1 / units)}")
    stray = (metal & open_area).merged().not_interacting(pins)
    if not stray.is_empty():
        fail(f"{stray.count()} pieces of {layer} metal outside the pins are not obstructed, "
             f"the first at {next(iter(stray.each())).bbox().to_dtype(1 / units)}")

if failures:
    print(f"check_lef: {len(failures)} failures in {abstract_path}")
    sys.exit(1)
print("check_lef: " + ", ".join(f"{count} signal pins on {layer} clear by {spacing[layer]} um"
                                for layer, count in sorted(checked.items()))
      + f", no other metal of {', '.join(exposed_layers)} exposed")
