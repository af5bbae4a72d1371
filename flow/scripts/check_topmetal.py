# =============================================================================
# check_topmetal.py : TopMetal rules of the kit's DRC deck
# =============================================================================
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

PDK_ROOT       = os.environ.get("PDK_ROOT", "/opt/pdk")
KIT_DRC        = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/tech/drc")
RUNNER         = os.path.join(KIT_DRC, "run_drc.py")
LAYERS         = os.path.join(KIT_DRC, "rule_decks/layers_def.drc")
DEFAULT_VALUES = os.path.join(KIT_DRC, "rule_decks/sg13g2_tech_default.json")
TECH_VALUES    = os.path.join(PDK_ROOT, "ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json")

TABLES         = ("topmetal1", "topmetal2")
RULES          = ("TM1.a", "TM1.b", "TM2.a", "TM2.b", "TM2.bR")
LAYERS_COUNTED = ("topmetal1_drw", "topmetal2_drw")
OWN_RULE       = "TM2.bR unshielded"
THREADS        = 4
SECONDS        = int(os.environ.get("TOPMETAL_SECONDS", "3600"))
SHOWN          = 4

POINT = re.compile(r"(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?),(-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?)")

lines = []


def say(text):
    print(text)
    lines.append(text)


def fail(message):
    say(f"TOPMETAL FAIL  {message}")
    write_summary()
    sys.exit(1)


def write_summary():
    if os.path.isdir(work):
        with open(os.path.join(work, "topmetal_summary.txt"), "w") as handle:
            handle.write("\n".join(lines) + "\n")


def location(box):
    return f"({box[0]:.3f}, {box[1]:.3f})-({box[2]:.3f}, {box[3]:.3f})"


if len(sys.argv) != 4:
    sys.exit("usage: check_topmetal.py LEVEL GDS WORKDIR")
level, gds, work = sys.argv[1:]
os.makedirs(work, exist_ok=True)
if os.path.exists(os.path.join(work, "topmetal_summary.txt")):
    os.remove(os.path.join(work, "topmetal_summary.txt"))

if not os.path.isfile(gds):
    fail(f"{level}: no GDS at {gds}")
if not os.path.isfile(RUNNER):
    fail(f"{level}: no kit DRC runner at {RUNNER}")

# =============================================================================
# Kit deck
# =============================================================================
# A single process reads the GDS once for both tables. Stale reports are
# cleared first, so that only this run's can be read.
run_dir = os.path.abspath(os.path.join(work, "run"))
shutil.rmtree(run_dir, ignore_errors=True)
os.makedirs(run_dir)
runner_log = os.path.join(work, "run_drc.log")
command = [sys.executable, RUNNER, f"--path={os.path.abspath(gds)}", f"--topcell={level}",
           f"--run_dir={run_dir}", "--run_mode=deep", "--mp=1", f"--density_thr={THREADS}"]
command += [f"--table={table}" for table in TABLES]

start = time.monotonic()
with open(runner_log, "w") as handle:
    handle.write(" ".join(command) + "\n")
    handle.flush()
    try:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
    except OSError as error:
        fail(f"{level}: the kit's runner could not start: {error}")
    try:
        status = process.wait(timeout=SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        fail(f"{level}: the kit's runner timed out after {SECONDS} s, see {runner_log}")
kit_seconds = time.monotonic() - start

# The runner names its report and log after the GDS, top cell and tables
stem = f"{os.path.splitext(os.path.basename(gds))[0]}_{level}_{'_'.join(TABLES)}"
report = os.path.join(run_dir, f"{stem}.lyrdb")
deck_log = os.path.join(run_dir, f"{stem}.log")
for path in (report, deck_log):
    if not os.path.isfile(path):
        found = ", ".join(sorted(os.listdir(run_dir))) or "nothing"
        fail(f"{level}: no {os.path.basename(path)} (runner exit {status}; {run_dir} holds {found})")

# =============================================================================
# Deck log
# =============================================================================
with open(deck_log, errors="replace") as handle:
    deck_text = handle.read()
not_run = [rule for rule in RULES if f"Executing rule {rule}\n" not in deck_text]
if not_run:
    fail(f"{level}: the deck did not run {', '.join(not_run)}, see {deck_log}")
if "RECOMMENDED enabled: true" not in deck_text:
    fail(f"{level}: the deck ran without its recommended rules, see {deck_log}")
if "completed in" not in deck_text:
    fail(f"{level}: the deck did not finish, see {deck_log}")

polygons = {}
for name in LAYERS_COUNTED:
    match = re.search(rf": {name} has (\d+) polygons$", deck_text, re.M)
    if not match:
        fail(f"{level}: no polygon count of {name} in {deck_log}")
    polygons[name] = int(match.group(1))
empty = [name for name, count in polygons.items() if count == 0]
if empty:
    fail(f"{level}: nothing on {', '.join(empty)} in {gds}")

# =============================================================================
# Deck report
# =============================================================================
try:
    root = ElementTree.parse(report).getroot()
except ElementTree.ParseError as error:
    fail(f"{level}: unparsable report {report}: {error}")
categories = [entry.findtext("name", "").strip("'") for entry in root.iterfind("categories/category")]
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"{level}: no {', '.join(missing)} category in {report}")

markers = {rule: [] for rule in categories}
for item in root.iterfind("items/item"):
    rule = (item.findtext("category") or "").strip().strip("'")
    cell = (item.findtext("cell") or "").strip()
    points = [(float(x), float(y)) for value in item.iterfind("values/value")
              for x, y in POINT.findall(value.text or "")]
    if points:
        xs, ys = zip(*points)
        where = f"{cell} {location((min(xs), min(ys), max(xs), max(ys)))}"
    else:
        where = f"{cell} unplaced"
    markers.setdefault(rule, []).append(where)

# =============================================================================
# TM2.bR between wide lines
# =============================================================================
# The kit checks TopMetal2 against its own wide part with shielding on. The
# copy of a wide line on the second layer then hides a wide neighbour, so two
# wide lines side by side are never reported. The rule is measured again
# here, with the kit's values and derivation and with shielding off.
with open(LAYERS) as handle:
    numbers = dict((name, (int(layer), int(datatype))) for name, layer, datatype
                   in re.findall(r"^(\w+) = get_polygons\((\d+), (\d+)\)", handle.read(), re.M))
for name in ("topmetal2_drw", "ind_drw"):
    if name not in numbers:
        fail(f"{level}: no {name} in {LAYERS}")

# The deck merges the two value files with the default file winning
values = {}
for path in (TECH_VALUES, DEFAULT_VALUES):
    try:
        with open(path) as handle:
            values.update(json.load(handle).get("drc_rules", {}))
    except (OSError, ValueError) as error:
        fail(f"{level}: rule values unreadable in {path}: {error}")
try:
    space, width, run = (float(values[key]) for key in ("TM2_bR", "TM2_bR_w", "TM2_bR_cr"))
except (KeyError, ValueError) as error:
    fail(f"{level}: no TM2.bR value {error} in the kit's rule values")

layer_map = db.LayerMap()
for index, name in enumerate(("topmetal2_drw", "ind_drw")):
    layer_map.map(db.LayerInfo(*numbers[name]), index)
options = db.LoadLayoutOptions()
options.set_layer_map(layer_map, False)
layout = db.Layout()
try:
    layout.read(gds, options)
except RuntimeError as error:
    fail(f"{level}: {gds} unreadable: {error}")
top = layout.cell(level)
if top is None:
    fail(f"{level}: no cell {level} in {gds}")


def region(name):
    index = layout.find_layer(db.LayerInfo(*numbers[name]))
    return db.Region() if index is None else db.Region(top.begin_shapes_rec(index))


units = 1.0 / layout.dbu
topmetal2 = region("topmetal2_drw")
half = round(width / 2 * units)
wide = (topmetal2 - region("ind_drw")).sized(-half).sized(half)
pairs = topmetal2.separation_check(wide, round(space * units), min_projection=round((run + 0.001) * units),
                                   shielded=False)

# Each pair of wide lines is found from both sides
own = []
for pair in pairs.each():
    box = pair.bbox().to_dtype(layout.dbu)
    where = f"{level} {location((box.left, box.bottom, box.right, box.top))}"
    if where not in own:
        own.append(where)
markers[OWN_RULE] = own
own_text = f"{OWN_RULE}: under {space} um beside a line over {width} um wide, run over {run} um"

# =============================================================================
# Verdict
# =============================================================================
say(f"TOPMETAL  {level}  {gds}")
say(f"    tables {' '.join(TABLES)} with recommended rules, {THREADS} threads, {kit_seconds:.0f} s")
say(f"    {', '.join(f'{name} {count} polygons' for name, count in polygons.items())}")
say(f"    {own_text}")
say(f"    {'rule':<20}{'markers':>8}  locations (um)")
for rule in list(RULES) + [rule for rule in markers if rule not in RULES]:
    found = markers.get(rule, [])
    shown = "; ".join(found[:SHOWN]) + (" ..." if len(found) > SHOWN else "")
    say(f"    {rule:<20}{len(found):>8}  {shown}".rstrip())

total = sum(len(found) for found in markers.values())
failing = [f"{rule} {len(found)}" for rule, found in markers.items() if found]
if total:
    fail(f"{level}: {total} marker{'s' if total > 1 else ''} ({', '.join(failing)}), see {work}/topmetal_summary.txt and {report}")
if status != 0:
    fail(f"{level}: the kit's runner exited {status} without a marker, see {runner_log}")
say(f"TOPMETAL PASS  {level}: no TopMetal1 or TopMetal2 marker, TM2.bR included")
write_summary()
