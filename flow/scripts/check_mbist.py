# =============================================================================
# check_mbist.py : Memory BIST of all SRAMs on the gate-level netlists
# =============================================================================
import os
import re
import sys
import time

from gate_sim import GateSimError, kit_models, run, verilator_command

BENCH = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "mbist", "srch_mbist_tb.sv")
BLOCK = "srch_slice"

BUILD_SECONDS = 7200
RUN_SECONDS   = 5400

# Macro order of the MBIST_STAT fail field
TOP_MACROS = [
    ("segment buffer 0", r"u_sequencer/g_buffer\[0\]\."),
    ("segment buffer 1", r"u_sequencer/g_buffer\[1\]\."),
    ("PN table",         r"u_sequencer/u_pn_table/"),
    ("Hadamard buffer",  r"u_tracker/u_hadamard/"),
]
SLICE_TABLES = [
    r"u_north/u_table_even/",
    r"u_north/u_table_odd/",
    r"u_south/u_table_even/",
    r"u_south/u_table_odd/",
]
PROBES = {
    "clk":      "A_CLK",
    "men":      "A_MEN",
    "bist_clk": "A_BIST_CLK",
    "bist_en":  "A_BIST_EN",
    "bist_men": "A_BIST_MEN",
    "bist_wen": "A_BIST_WEN",
    "bist_ren": "A_BIST_REN",
}

IDENT    = r"(\\\S+|[A-Za-z_][\w$]*)"
MACRO    = re.compile(r"^RM_IHPSG13_1P_(\d+)x(\d+)_\w+$")
MODULE   = re.compile(rf"^\s*module\s+{IDENT}\s*[(;]", re.M)
INSTANCE = re.compile(rf"^\s*{IDENT}\s+{IDENT}\s*\(", re.M)

SRAM_LINE   = re.compile(r"^SRAM +(\d+) (PASS|FAIL)  (.+?) +(\d+)x(\d+)  (\d+) writes, (\d+) reads(?:: (.+))?$")
RULE_LINE   = re.compile(r"^RULE FAIL  SRAM +(\d+) .+$")
ABORT_LINE  = re.compile(r"^ABORT (PASS|FAIL)  .+$")
TAP_LINE    = re.compile(r"^TAP (PASS|FAIL)  .+$")
FIGURE_LINE = re.compile(r"^FIGURE (\w+) (\d+)$")
VERDICT     = re.compile(r"^MBIST (PASS|FAIL)$")
SIMULATOR   = re.compile(r"^- |^\s*$")


def fail(message):
    print(f"MBIST FAIL  {message}")
    sys.exit(1)


# =============================================================================
# Macros
# =============================================================================
def read_module(path, module):
    with open(path) as handle:
        text = handle.read()
    if not re.search(rf"^\s*module\s+\\?{module}\b", text, re.M):
        fail(f"module {module} not in {path}")
    return text


# Instances of every module, by the module's name
def read_instances(text):
    starts = [(m.start(), m.group(1).lstrip("\\")) for m in MODULE.finditer(text)]
    modules = {}
    for index, (start, name) in enumerate(starts):
        end = starts[index + 1][0] if index + 1 < len(starts) else len(text)
        body = text[text.index("\n", start):end]
        modules[name] = [(master.lstrip("\\"), instance.lstrip("\\"))
                         for master, instance in INSTANCE.findall(body)]
    return modules


# Macros and blocks below a module, flat or hierarchical, with their instance paths
def find_instances(modules, module, path=()):
    macros, blocks = [], []
    for master, instance in modules.get(module, []):
        sram = MACRO.match(master)
        if sram:
            macros.append((master, int(sram.group(1)), int(sram.group(2)), path + (instance,)))
        elif master == BLOCK:
            blocks.append(path + (instance,))
        elif master in modules and master != module:
            below = find_instances(modules, master, path + (instance,))
            macros += below[0]
            blocks += below[1]
    return macros, blocks


# One macro for each pattern, and no macro left over. A hierarchical path is
# matched in the flat netlist's form, levels joined by a slash.
def match_macros(instances, patterns, where):
    macros = [(master, words, bits, "/".join(path), path) for master, words, bits, path in instances]
    found = []
    for pattern in patterns:
        hits = [m for m in macros if re.search(pattern, m[3])]
        if len(hits) != 1:
            fail(f"{len(hits)} macros in {where} match {pattern}, 1 expected")
        found.append(hits[0])
    if len(macros) != len(patterns):
        fail(f"{len(macros)} macros in {where}, {len(patterns)} expected")
    return found


def reference(path):
    return ".".join(f"\\{name} " if not re.fullmatch(r"[A-Za-z_][\w$]*", name) else name for name in path)


def main():
    if len(sys.argv) != 4:
        fail("usage: check_mbist.py WORK_DIR TOP_NETLIST SLICE_NETLIST")
    work, top_netlist, slice_netlist = sys.argv[1:4]
    for path in [top_netlist, slice_netlist, BENCH]:
        if not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(work, exist_ok=True)

    top_macros, top_blocks = find_instances(read_instances(read_module(top_netlist, "srch_top")), "srch_top")
    slice_macros, _ = find_instances(read_instances(read_module(slice_netlist, BLOCK)), BLOCK)
    top_macros = match_macros(top_macros, [p for n, p in TOP_MACROS], top_netlist)
    tables = match_macros(slice_macros, SLICE_TABLES, slice_netlist)

    slices = {}
    for path in top_blocks:
        match = re.search(r"g_slice\[(\d)\]", "/".join(path))
        if match:
            slices[int(match.group(1))] = path
    if sorted(slices) != [0, 1, 2, 3] or len(top_blocks) != 4:
        fail(f"slice instances {sorted(slices)} in {top_netlist}, 0 to 3 expected")

    # Macro i of the fail field: top macros 0 to 3, then table t of slice s at 4 + 4s + t
    macros = []
    for (label, pattern), (master, words, bits, name, path) in zip(TOP_MACROS, top_macros):
        macros.append((label, words, bits, f"dut.{reference(path)}"))
    for s in range(4):
        for t, (master, words, bits, name, path) in enumerate(tables):
            macros.append((f"slice {s} table {t}", words, bits, f"dut.{reference(slices[s] + path)}"))

    # Bench settings
    with open(f"{work}/mbist_macros.svh", "w") as handle:
        handle.write(f"localparam int MACROS = {len(macros)};\n")
        handle.write(f"localparam int WORDS [MACROS] = '{{{', '.join(str(m[1]) for m in macros)}}};\n")
        handle.write(f"localparam int BITS [MACROS] = '{{{', '.join(str(m[2]) for m in macros)}}};\n")
        handle.write(f"localparam string MACRO_NAME [MACROS] = '{{{', '.join(chr(34) + m[0] + chr(34) for m in macros)}}};\n")
    with open(f"{work}/mbist_probes.svh", "w") as handle:
        for index, (label, words, bits, path) in enumerate(macros):
            for probe, pin in PROBES.items():
                handle.write(f"assign probe_{probe}[{index}] = {path}.{pin};\n")

    # Build and run
    masters = {m[0] for m in top_macros + tables}
    models = kit_models(work, masters, sram_delay=True)
    command = verilator_command(BENCH, "srch_mbist_tb", work, "mbist_bench", [top_netlist, slice_netlist, *models])
    start = time.monotonic()
    if run(command, f"{work}/build.log", BUILD_SECONDS, "build") != 0:
        fail(f"build failed, see {work}/build.log")
    build_seconds = time.monotonic() - start
    start = time.monotonic()
    status = run([f"{work}/obj/mbist_bench"], f"{work}/run.log", RUN_SECONDS, "simulation")
    run_seconds = time.monotonic() - start

    # Result lines
    with open(f"{work}/run.log") as handle:
        lines = [line.rstrip() for line in handle]
    results = {}
    figures = {}
    verdicts = []
    tap_failed = False
    rule_errors = {}
    aborts_failed = 0
    for line in lines:
        if SIMULATOR.match(line):
            continue
        sram = SRAM_LINE.match(line)
        rule = RULE_LINE.match(line)
        abort = ABORT_LINE.match(line)
        tap = TAP_LINE.match(line)
        figure = FIGURE_LINE.match(line)
        verdict = VERDICT.match(line)
        if sram:
            index = int(sram.group(1))
            if index in results:
                fail(f"SRAM {index} reported twice in {work}/run.log")
            results[index] = (sram.group(2), sram.group(3), sram.group(8))
            print(line)
        elif rule:
            index = int(rule.group(1))
            rule_errors[index] = rule_errors.get(index, 0) + 1
            print(line)
        elif abort:
            aborts_failed += abort.group(1) == "FAIL"
            print(line)
        elif tap:
            tap_failed |= tap.group(1) == "FAIL"
            print(line)
        elif figure:
            figures[figure.group(1)] = int(figure.group(2))
            print(line)
        elif verdict:
            verdicts.append(verdict.group(1))
        else:
            fail(f"unparsed line in {work}/run.log: {line[:100]}")

    if status != 0 or len(verdicts) != 1:
        fail(f"simulation ended without one verdict (exit {status}), see {work}/run.log")
    if sorted(results) != list(range(len(macros))):
        fail(f"{len(results)} SRAM results, {len(macros)} expected, see {work}/run.log")
    failing = [f"{i} {results[i][1]}" for i in sorted(results) if results[i][0] != "PASS"]
    if failing:
        fail(f"{len(failing)} of {len(macros)} SRAMs: {', '.join(failing)}")
    if rule_errors:
        broken = [f"{i} {results[i][1]} ({rule_errors[i]})" for i in sorted(rule_errors) if i in results]
        fail(f"A_BIST_EN rule broken {sum(rule_errors.values())} times at {len(rule_errors)} of {len(macros)} SRAMs: "
             f"{', '.join(broken)}")
    if aborts_failed:
        fail(f"{aborts_failed} aborted tests not ended as planned, see {work}/run.log")
    if tap_failed or verdicts[0] != "PASS":
        fail(f"TAP or bench failure, see {work}/run.log")
    for name in ("aborts", "entry_cycles", "run_cycles"):
        if name not in figures:
            fail(f"figure {name} missing from {work}/run.log")
    print(f"MBIST PASS  {len(macros)} SRAMs done without a fail bit after {figures['aborts']} aborted tests,"
          f" A_BIST_EN rule kept, BIST entry after {figures['entry_cycles']} cycles, March C- in"
          f" {figures['run_cycles']} cycles, build {build_seconds:.0f} s, run {run_seconds:.0f} s")


try:
    main()
except GateSimError as error:
    fail(str(error))
