import argparse
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

# The kit's antenna deck counts a net as protected when any diffusion is on
# it, even one that only a higher metal joins, and sign-off's check_antennas
# sees no more of a macro than its LEF. This check runs the kit's deck on
# the GDS with the macros' own layout, with a diffusion counted on a layer
# only once the metal up to that layer joins it to the gate, and fails on
# any marker.

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("top")
parser.add_argument("work")
parser.add_argument("--threads", type=int, default=4)
parser.add_argument("--timeout", type=int, default=3 * 3600)
arguments = parser.parse_args()
# klayout reads the report's path from the input's folder
arguments.gds = os.path.abspath(arguments.gds)
arguments.work = os.path.abspath(arguments.work)

deck_dir = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
metal_sums = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
via_sums = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
categories = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
categories += [f"Ant.{rule}_{layer}" for layer in metals for rule in "be"]
categories += [f"Ant.{rule}_{layer}" for layer in vias for rule in "df"]


def fail(message):
    print(f"FAIL: {message}")
    sys.exit(1)


# strict deck
# Each edit must match exactly once, so a new version of the kit's deck
# stops the check instead of running it unchanged.
edits = [
    (r"^\s*script_dir = .*$", f"  script_dir = '{deck_dir}'"),
    (r"\{ var => ", '{ "d" => diode, var => '),
    (r"area\(#\{var\}\) / area", r"area(d) > 0.16 ? 0 : area(#{var}) / area"),
    (r"'has_diode', area\(d\) > 0\.16 \? 1 : 0", "'has_diode', 0"),
]
with open(os.path.join(deck_dir, "antenna.drc")) as source:
    deck = source.read()
for pattern, replacement in edits:
    deck, count = re.subn(pattern, lambda match: replacement, deck, flags=re.MULTILINE)
    if count != 1:
        fail(f"the kit's antenna deck has {count} matches of {pattern}, not one")

os.makedirs(arguments.work, exist_ok=True)
deck_file = os.path.join(arguments.work, "antenna_strict.drc")
report_file = os.path.join(arguments.work, "antenna.lyrdb")
log_file = os.path.join(arguments.work, "antenna.log")
with open(deck_file, "w") as target:
    target.write(deck)
if os.path.exists(report_file):
    os.remove(report_file)

# run
command = ["klayout", "-b", "-r", deck_file, "-rd", f"input={arguments.gds}", "-rd", f"topcell={arguments.top}",
           "-rd", f"report={report_file}", "-rd", f"threads={arguments.threads}"]
try:
    with open(log_file, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, timeout=arguments.timeout).returncode
except subprocess.TimeoutExpired:
    fail(f"klayout did not finish in {arguments.timeout} s ({log_file})")
if status != 0:
    fail(f"klayout ended with status {status} ({log_file})")
with open(log_file) as log:
    text = log.read()
if "Executing rule Ant.i" not in text:
    fail(f"the deck did not reach its last rule ({log_file})")

# report
try:
    root = ElementTree.parse(report_file).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no report: {error}")
found = {element.findtext("name") for element in root.iter("category")}
missing = [name for name in categories if name not in found]
if missing:
    fail(f"the report has no category {', '.join(missing)}")

# One marker for each gate and layer. A cumulative ratio over the limit on
# one layer stays over it on every higher layer, so each gate is named once,
# at its lowest layer, with its ratio there.
markers = {}
for item in root.iter("item"):
    category = item.findtext("category").strip("'")
    if category not in categories:
        fail(f"marker of an unknown category {category}")
    values = [value.text or "" for value in item.iter("value")]
    shapes = [value for value in values if re.match(r"^(polygon|box|edge|edge-pair): ", value)]
    if len(shapes) != 1:
        fail(f"a marker of {category} has {len(shapes)} shapes")
    ratios = {}
    for value in values:
        match = re.match(r"^\[#(\w+)\] float: (\S+)$", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    points = [tuple(map(float, point.split(","))) for point in re.findall(r"[-0-9.]+,[-0-9.]+", shapes[0])]
    if not points:
        fail(f"unread shape in a marker of {category}: {shapes[0]}")
    x = min(point[0] for point in points)
    y = min(point[1] for point in points)
    key = (item.findtext("cell"), x, y)
    rule, _, layer = category.partition("_")
    ratio = None
    if rule in ("Ant.b", "Ant.e"):
        ratio = ratios.get(metal_sums[metals.index(layer)])
    elif rule in ("Ant.d", "Ant.f"):
        ratio = ratios.get(via_sums[vias.index(layer)])
    if rule in ("Ant.b", "Ant.d", "Ant.e", "Ant.f") and ratio is None:
        fail(f"a marker of {category} has no ratio")
    order = categories.index(category)
    if key not in markers or order < markers[key][0]:
        markers[key] = (order, category, ratio)

for (cell, x, y), (order, category, ratio) in sorted(markers.items(), key=lambda entry: (entry[1][0], entry[0])):
    figure = f", ratio {ratio:.1f}" if ratio is not None else ""
    print(f"FAIL: gate at ({x:.3f}, {y:.3f}) um in {cell}: {category}{figure}")
print(f"antenna: {len(markers)} gates over the rules in {arguments.gds}, "
      f"{sum(1 for item in root.iter('item'))} markers")
sys.exit(1 if markers else 0)
