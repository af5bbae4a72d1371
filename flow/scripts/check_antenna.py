# =============================================================================
# check_antenna.py : Antenna ratios on a streamed GDS
# =============================================================================
import math
import os
import re
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

SECONDS = 4 * 3600
THREADS = 4
WORST   = 5
# The stream's acceptance lets a strict ratio up to 220 against the limit of
# 200 stand. Such a marker is listed; any other marker fails.
STANDING = 220.0

DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")

# The kit's deck takes any diode on a gate's net as protection at every layer,
# even one that only a higher metal joins. Its strict copy has no diode flag
# and counts a layer's area only while no diode is joined up to that layer.
STRICT = (r"""sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; """
          r"""s/area(#{var})/area(d) > 0.16 ? 0 : &/' """
          r"""-e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc""")
STRICT_LINES = [
    "\"put('has_diode', 0)\"",
    "{ \"d\" => diode, var => eval(layer.to_s) }",
    "\"put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)\"",
    f"script_dir = '{DECKS}'",
]

LAYER_NAMES = {"Metal": "m", "TopMetal": "tm", "Via": "v", "TopVia": "tv"}
POINT = re.compile(r"(-?[\d.]+(?:e-?\d+)?),(-?[\d.]+(?:e-?\d+)?)")
TRANS = re.compile(r"^(r|m)(-?[\d.]+) \*([\d.]+) (-?[\d.e]+),(-?[\d.e]+)$")


def fail(message):
    print(f"ANTENNA FAIL  {message}")
    sys.exit(1)


# The cumulative ratio that each rule of the deck selects on
def ratio_key(rule):
    match = re.match(r"^Ant\.([bdef])_(TopMetal|Metal|TopVia|Via)(\d)$", rule)
    if not match:
        return None
    kind, layer, number = match.groups()
    short = f"{LAYER_NAMES[layer]}{number}"
    if kind in "be":
        return "m1_ratio" if short == "m1" else f"sum_m1_{short}"
    return "sum_v1" if short == "v1" else f"sum_v1_{short}"


def transform(text):
    match = TRANS.match(text.strip())
    if not match:
        fail(f"unparsed cell placement '{text}' in the report")
    kind, angle, magnification, x, y = match.groups()
    angle = math.radians(float(angle) * (2 if kind == "m" else 1))
    return kind == "m", angle, float(magnification), float(x), float(y)


def place(point, placement):
    mirror, angle, magnification, dx, dy = placement
    x, y = point[0], -point[1] if mirror else point[1]
    return (magnification * (x * math.cos(angle) - y * math.sin(angle)) + dx,
            magnification * (x * math.sin(angle) + y * math.cos(angle)) + dy)


# =============================================================================
# Strict deck
# =============================================================================
if len(sys.argv) != 4:
    fail("usage: check_antenna.py LEVEL GDS WORKDIR")
level, gds, work = sys.argv[1:4]
if not os.path.isfile(gds):
    fail(f"{level}: missing file {gds}")
deck = os.path.join(DECKS, "antenna.drc")
if not os.path.isfile(deck):
    fail(f"{level}: missing kit deck {deck}")
os.makedirs(work, exist_ok=True)

strict = os.path.join(work, "antenna_strict.drc")
with open(strict, "w") as handle:
    result = subprocess.run(["bash", "-c", STRICT], stdout=handle, env=dict(os.environ, D=DECKS))
if result.returncode != 0:
    fail(f"{level}: sed could not write {strict}")

# A kit deck that no longer matches would leave the lax rule in place
with open(strict) as handle:
    text = handle.read()
missing = [line for line in STRICT_LINES if line not in text]
if missing:
    fail(f"{level}: the strict deck lacks {missing[0]}, see {strict}")

# =============================================================================
# KLayout
# =============================================================================
report = os.path.join(work, "antenna.lyrdb")
log = os.path.join(work, "antenna_klayout.log")
if os.path.exists(report):
    os.remove(report)
command = ["klayout", "-b", "-r", strict, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={level}",
           "-rd", f"report={os.path.abspath(report)}", "-rd", f"threads={THREADS}", "-rd", "run_mode=deep"]
start = time.monotonic()
try:
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=SECONDS)
except subprocess.TimeoutExpired:
    fail(f"{level}: klayout timed out after {SECONDS} s, see {log}")
except OSError as error:
    fail(f"{level}: klayout could not start: {error}")
seconds = time.monotonic() - start
if result.returncode != 0:
    fail(f"{level}: klayout exited with {result.returncode}, see {log}")

# =============================================================================
# Report
# =============================================================================
try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"{level}: no readable report {report}: {error}")
if root.findtext("top-cell") != level:
    fail(f"{level}: the report is of cell {root.findtext('top-cell')}")

rules = {}
descriptions = {}
for category in root.iter("category"):
    name = category.findtext("name")
    if name:
        rules[name] = []
        descriptions[name] = category.findtext("description") or ""
if not rules:
    fail(f"{level}: no rule in {report}")

# Markers inside a cell are placed by the cell's first placement in the top
placements = {}
for cell in root.iterfind("cells/cell"):
    name = cell.findtext("name")
    if cell.findtext("variant"):
        name = f"{name}:{cell.findtext('variant')}"
    reference = cell.find("references/ref")
    if reference is not None:
        placements[name] = transform(reference.findtext("trans"))

for item in root.iterfind("items/item"):
    rule = (item.findtext("category") or "").strip("'")
    if rule not in rules:
        fail(f"{level}: marker of unknown rule '{rule}' in {report}")
    cell = item.findtext("cell") or level
    shape = None
    values = {}
    for value in item.iterfind("values/value"):
        text = value.text or ""
        tagged = re.match(r"^\[#(\w+)\] float: (\S+)$", text)
        if tagged:
            try:
                values[tagged.group(1)] = float(tagged.group(2))
            except ValueError:
                fail(f"{level}: unparsed value '{text}' of a {rule} marker in {report}")
        elif shape is None and POINT.search(text):
            shape = [(float(x), float(y)) for x, y in POINT.findall(text)]
    if shape is None:
        fail(f"{level}: {rule} marker without a shape in {report}")
    if cell != level:
        if cell not in placements:
            fail(f"{level}: {rule} marker in cell {cell}, which has no placement in {report}")
        shape = [place(point, placements[cell]) for point in shape]
    xs = [x for x, y in shape]
    ys = [y for x, y in shape]
    location = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    ratio = values.get(ratio_key(rule))
    rules[rule].append((ratio, location, cell))

# =============================================================================
# Summary
# =============================================================================
markers = sum(len(items) for items in rules.values())
table = [f"{'rule':<18} {'count':>6}  worst"]
for rule, items in rules.items():
    items.sort(key=lambda item: -item[0] if item[0] is not None else 0.0)
    worst = [f"{ratio:.0f} at ({x:.2f}, {y:.2f})" if ratio is not None else f"({x:.2f}, {y:.2f})"
             for ratio, (x, y), cell in items[:WORST]]
    table.append(f"{rule:<18} {len(items):>6}  {', '.join(worst)}".rstrip())

details = ["", "Markers (ratio, centre in um, cell)"]
for rule, items in rules.items():
    if items:
        details.append(f"{rule}  {descriptions[rule]}")
    for ratio, (x, y), cell in items:
        shown = f"{ratio:.1f}" if ratio is not None else "-"
        details.append(f"    {shown:>10}  ({x:.3f}, {y:.3f})  {cell}")

heading = f"{level}: {len(rules)} rules, {markers} markers, strict deck, klayout {seconds:.0f} s"
summary = os.path.join(work, "antenna_summary.txt")
with open(summary, "w") as handle:
    handle.write("\n".join([heading, ""] + table + details) + "\n")

print(heading)
if markers:
    print("\n".join([table[0]] + [line for line, items in zip(table[1:], rules.values()) if items]))
over = sum(1 for items in rules.values() for ratio, location, cell in items
           if ratio is None or ratio > STANDING)
if over:
    fail(f"{level}: {over} of {markers} markers over {STANDING:.0f} or without a ratio, see {summary}")
if markers:
    print(f"ANTENNA PASS  {level}: {markers} markers, each at a ratio of {STANDING:.0f} or less, see {summary}")
else:
    print(f"ANTENNA PASS  {level}: no marker in {len(rules)} rules")
