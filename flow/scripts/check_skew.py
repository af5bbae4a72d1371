# =============================================================================
# check_skew.py : Clock skew per domain, per phase and across
# =============================================================================
import os
import re
import subprocess
import sys

SCRIPT  = "flow/scripts/check_skew.tcl"
SECONDS = 1800
LIMIT   = float(os.environ.get("SKEW_LIMIT", "0.8"))
CROSS   = float(os.environ.get("CROSS_SKEW_LIMIT", "0.3"))
PAIRS   = [("clk_core", "clk_cfg")]
HALF_PERIOD_CLOCKS = {"clk_test": 10.0}


def fail(message):
    print(f"SKEW FAIL  {message}")
    sys.exit(1)


# One openroad session a mode, so that each reads its own SDC
def latencies(level, mode, database, slice_lib, work):
    environment = dict(os.environ, CHECK_LEVEL=level, CHECK_MODE=mode, CHECK_DATABASE=database,
                       CHECK_SLICE_LIB=slice_lib or "")
    log = f"{work}/skew_{level}_{mode}.log"
    try:
        with open(log, "w") as handle:
            result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", SCRIPT],
                                    stdout=handle, stderr=subprocess.STDOUT, env=environment, timeout=SECONDS)
    except subprocess.TimeoutExpired:
        fail(f"{mode}: openroad timed out after {SECONDS} s, see {log}")
    except OSError as error:
        fail(f"{mode}: openroad could not start: {error}")
    if result.returncode != 0:
        fail(f"{mode}: openroad failed, see {log}")

    sinks = {}
    blocks = {}
    crossings = []
    tree = None
    with open(log) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0] not in ("TREE", "SINK", "BLOCK", "CROSS"):
                if re.match(r"\[(ERROR|WARNING STA-\d+)\]|Error", line):
                    fail(f"{mode}: {line.strip()}")
                continue
            try:
                if fields[0] == "TREE":
                    tree = int(fields[1])
                elif fields[0] == "CROSS":
                    crossings.append((fields[1], fields[2], fields[3], fields[4], float(fields[5])))
                elif fields[0] == "SINK":
                    sinks.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
                else:
                    blocks.setdefault(fields[1], []).append((float(fields[3]), fields[2]))
            except (IndexError, ValueError):
                fail(f"{mode}: unparsed line: {line.strip()}")
    if not tree:
        fail(f"{mode}: no clock tree buffers in {database}")
    if not sinks:
        fail(f"{mode}: no register clock pins found")
    return sinks, blocks, crossings


# =============================================================================
# Levels
# =============================================================================
if len(sys.argv) not in (3, 4):
    fail("usage: check_skew.py LEVEL DATABASE [SLICE_LIB]")
level, database = sys.argv[1:3]
slice_lib = sys.argv[3] if len(sys.argv) == 4 else None
work = os.environ.get("CHECK_WORK", f"build/checks/skew_{level}")
os.makedirs(work, exist_ok=True)
spef = os.environ.get("CHECK_SPEF", "")
for path in [database, SCRIPT, slice_lib, spef]:
    if path and not os.path.isfile(path):
        fail(f"missing file {path}")

# The slice's own insertion delay, measured on its database, is added to the
# latency at each slice's clock pin.
inner = {}
if level == "srch_top":
    try:
        with open("build/checks/skew_srch_slice/latency.txt") as handle:
            for line in handle:
                mode, low, high = line.split()
                inner[mode] = (float(low), float(high))
    except (OSError, ValueError) as error:
        fail(f"slice latencies from its own run: {error}")

failed = False
ranges = {}
print(f"{'mode':<6} {'clock':<11} {'sinks':>6} {'min ns':>7} {'max ns':>7} {'skew ns':>8} {'limit':>6}")
for mode in ("func", "shift"):
    sinks, blocks, found = latencies(level, mode, database, slice_lib, work)
    if mode == "func":
        crossings = found
    if mode == "func":
        func_sinks, func_blocks = sinks, blocks
    for clock, pins in blocks.items():
        low, high = inner["func" if mode == "func" else "shift"]
        for latency, name in pins:
            sinks.setdefault(clock, []).append((latency + low, f"{name} inside"))
            sinks[clock].append((latency + high, f"{name} inside"))
    # The TAP's output register takes clk_test's falling edge, 10 ns after
    # the rising one, so its arrivals count from the half period.
    for clock, half in HALF_PERIOD_CLOCKS.items():
        if clock in sinks:
            sinks[clock] = [(latency % half, name) for latency, name in sinks[clock]]
    for clock, pins in sorted(sinks.items()):
        if mode == "func" and clock.startswith("clk_shift"):
            continue
        if mode == "shift" and not clock.startswith("clk_shift") and clock != "clk_test":
            continue
        low = min(pins)
        high = max(pins)
        skew = high[0] - low[0]
        ranges[clock] = (low[0], high[0])
        print(f"{mode:<6} {clock:<11} {len(pins):>6} {low[0]:>7.3f} {high[0]:>7.3f} {skew:>8.3f} {LIMIT:>6.2f}")
        if skew > LIMIT:
            print(f"SKEW FAIL  {mode} {clock}: {skew:.3f} ns from {low[1]} to {high[1]}")
            failed = True
    if level == "srch_slice":
        clock = "clk_core" if mode == "func" else "clk_shift"
        with open(f"{work}/latency.txt", "a" if mode == "shift" else "w") as handle:
            handle.write(f"{mode} {ranges[clock][0]:.4f} {ranges[clock][1]:.4f}\n")

# Skew across the two domains, over the register pairs that a crossing path
# joins: capture arrival less launch arrival, with a slice's inner range
# added where the path ends or starts inside a slice.
def instance_of(pin):
    return pin.rsplit("/", 1)[0]

arrivals = {}
for clock, pins in func_sinks.items():
    for latency, name in pins:
        if name.endswith(" inside"):
            continue
        arrivals[instance_of(name)] = latency
for clock, pins in func_blocks.items():
    low, high = inner["func"]
    for latency, name in pins:
        arrivals[name] = (latency + low, latency + high)

def spread(instance):
    value = arrivals.get(instance)
    if value is None:
        fail(f"crossing register {instance} has no clock arrival")
    return value if isinstance(value, tuple) else (value, value)

for first, second in PAIRS:
    # A scan input captures only with its scan enable high, in shift mode,
    # where both registers take the same phase clock; it is no crossing, and
    # nor is a slice's scan input.
    # A clock gate's enable check sits at the root of its branch, inside
    # the tree: skew counts between registers, as in each domain above, and
    # sign-off times the gating check itself.
    pairs = [c for c in crossings if {c[0], c[1]} == {first, second}
             and not re.search(r"/(SCD|SCE|GATE|scan_in\[\d+\])$", c[3])]
    if not pairs:
        if first in ranges and second in ranges:
            fail(f"no crossing path found between {first} and {second}")
        continue
    worst = (0.0, None)
    for launch_clock, capture_clock, start, end, capture in pairs:
        # The capture arrival is the path's own, at a register, a clock gate
        # or a slice's clock pin.
        start_low, start_high = spread(instance_of(start))
        end_low, end_high = capture, capture
        if isinstance(arrivals.get(instance_of(end)), tuple):
            end_low, end_high = capture + inner["func"][0], capture + inner["func"][1]
        for skew in (end_high - start_low, end_low - start_high):
            if abs(skew) > abs(worst[0]):
                worst = (skew, f"{start} to {end}")
    print(f"func   {first}/{second} {len(pairs)} crossing paths, worst skew {worst[0]:+.3f} ns "
          f"({worst[1]}), limit {CROSS:.2f}")
    if abs(worst[0]) > CROSS:
        print(f"SKEW FAIL  {first} against {second}: {worst[0]:+.3f} ns on {worst[1]}")
        failed = True

if failed:
    sys.exit(1)
print(f"SKEW PASS  {level}: every domain and phase within {LIMIT} ns")
