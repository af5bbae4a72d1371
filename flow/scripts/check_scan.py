# =============================================================================
# check_scan.py : Scan chain trace and shift simulation
# =============================================================================
import os
import re
import sys

from gate_sim import KIT_LIB, GateSimError, kit_models, run, verilator_command

BENCH     = "tests/scan/srch_scan_tb.sv"

BUILD_SECONDS = 3600
RUN_SECONDS   = 3600

BUFFER   = re.compile(r"sg13g2_(buf|dlygate)\w*$")
INVERTER = re.compile(r"sg13g2_inv\w*$")
SCAN     = re.compile(r"sg13g2_sdf\w*$")
FLOP     = re.compile(r"sg13g2_s?df\w*$")
LATCH    = re.compile(r"sg13g2_dl\w*$")
GATE     = re.compile(r"sg13g2_\w*gcp\w*$")
MUX      = re.compile(r"sg13g2_mux2\w*$")
MACRO    = re.compile(r"RM_IHPSG13_\w+$")
RESETS   = ("RESET_B", "SET_B")
BLOCK    = "srch_slice"


def fail(message):
    print(f"SCAN FAIL  {message}")
    sys.exit(1)


# =============================================================================
# Netlist reading
# =============================================================================
IDENT  = r"(?:\\\S+|[A-Za-z_][\w$]*)"
MODULE = re.compile(rf"^\s*module\s+({IDENT})")
STATE  = re.compile(rf"^\s*({IDENT})\s+({IDENT})\s*\((.*)\)\s*;\s*$", re.S)
PIN    = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)")
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|\S+)\s*;")
PORT   = re.compile(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(.*?);", re.S)
RANGE  = re.compile(r"^(\w+)\[(\d+):(\d+)\]$")


def read_pin_directions(path):
    outputs = {}
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                pin = None
                continue
            match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return outputs


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []
        self.assigns = []


def read_netlist(path):
    modules = {}
    current = None
    statement = ""
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = MODULE.match(line)
                if match:
                    current = Module(match.group(1).lstrip("\\"))
                    modules[current.name] = current
                    statement = line
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            statement += line
            if not line.rstrip().endswith(";"):
                continue
            text, statement = statement, ""
            if text.lstrip().startswith(("module", "wire", "//", "(*")):
                continue
            match = PORT.match(text)
            if match:
                direction, high, low, names = match.groups()
                for name in names.split(","):
                    name = name.strip()
                    if high is None:
                        current.ports[name] = direction
                        continue
                    current.widths[name] = (int(high), int(low))
                    for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                        current.ports[f"{name}[{bit}]"] = direction
                continue
            match = ASSIGN.match(text)
            if match:
                current.assigns.append((match.group(1).strip(), match.group(2).strip()))
                continue
            match = STATE.match(text)
            if match:
                pins = {pin: net.strip() for pin, net in PIN.findall(match.group(3)) if net.strip()}
                current.instances.append((match.group(1).lstrip("\\"), match.group(2).strip(), pins))
                continue
            fail(f"unparsed statement in {path}: {' '.join(text.split())[:100]}")
    return modules


# A block pin bound to a bus, a range or a concatenation, one net a bit
def expand_pins(pins, block):
    bits = {}
    for pin, text in pins.items():
        if pin not in block.widths:
            bits[pin] = text
            continue
        high, low = block.widths[pin]
        order = list(range(high, low - 1, -1)) if high >= low else list(range(high, low + 1))
        if text.startswith("{"):
            nets = [n.strip() for n in re.findall(r"\\\S+\s|[^,\s{}]+", text[1:-1])]
        elif RANGE.match(text):
            name, left, right = RANGE.match(text).groups()
            step = -1 if int(left) >= int(right) else 1
            nets = [f"{name}[{b}]" for b in range(int(left), int(right) + step, step)]
        else:
            nets = [f"{text}[{b}]" for b in order]
        if len(nets) != len(order):
            fail(f"pin {pin} has {len(nets)} nets for {len(order)} bits")
        for bit, net in zip(order, nets):
            bits[f"{pin}[{bit}]"] = net
    return bits


# =============================================================================
# Connectivity
# =============================================================================
class Level:
    def __init__(self, module, outputs, blocks):
        self.module = module
        self.loads = {}
        self.driver = {}
        self.instance = {}
        for master, name, pins in module.instances:
            if master in blocks:
                pins = expand_pins(pins, blocks[master])
                driven = {p for p, d in blocks[master].ports.items() if d == "output"}
            elif master in outputs:
                driven = outputs[master]
            else:
                fail(f"cell {master} of {name} has no pin directions")
            self.instance[name] = (master, pins)
            for pin, net in pins.items():
                if pin in driven:
                    self.driver[net] = (master, name, pin)
                else:
                    self.loads.setdefault(net, []).append((master, name, pin))
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", left, "A"))
            self.driver[left] = ("assign", right, "A")

    # Scan endpoints reached from a net through buffers, inverters and assigns
    def scan_loads(self, net, inverted=False, depth=0):
        found = []
        if depth > 64:
            fail(f"buffer path too deep at {net}")
        if net.startswith("scan_out[") and self.module.ports.get(net) == "output":
            found.append(("port", net, net, inverted))
        for master, name, pin in self.loads.get(net, []):
            if master == "assign":
                found += self.scan_loads(name, inverted, depth + 1)
            elif BUFFER.match(master) or INVERTER.match(master):
                flip = bool(INVERTER.match(master))
                next_net = self.instance[name][1].get("Y" if flip else "X")
                if next_net:
                    found += self.scan_loads(next_net, inverted ^ flip, depth + 1)
            elif SCAN.match(master) and pin == "SCD":
                found.append(("flop", name, pin, inverted))
            elif LATCH.match(master) and pin == "D":
                found.append(("latch", name, pin, inverted))
            elif master == BLOCK and pin.startswith("scan_in["):
                found.append(("block", name, pin, inverted))
        return found

    def trace_chain(self, index, block_chains):
        net = f"scan_in[{index}]"
        length = 0
        inverted = False
        members = []
        visited = set()
        while True:
            found = self.scan_loads(net)
            if not found:
                return None, f"chain {index} cut after {length} flops at net {net}"
            if len(found) > 1:
                return None, f"chain {index} forks at net {net} into {', '.join(f[1] for f in found)}"
            kind, name, pin, flip = found[0]
            inverted ^= flip
            if name in visited:
                return None, f"chain {index} loops at {name}"
            visited.add(name)
            if kind == "port":
                if name != f"scan_out[{index}]":
                    return None, f"chain {index} ends at {name}"
                return {"length": length, "invert": inverted, "members": members}, None
            master, pins = self.instance[name]
            if kind == "flop":
                length += 1
                members.append(name)
                net = pins.get("Q") or pins.get("Q_N")
                inverted ^= "Q" not in pins
            elif kind == "latch":
                net = pins.get("Q")
            else:
                chain = int(re.search(r"\[(\d+)\]", pin).group(1))
                length += block_chains[chain]["length"]
                inverted ^= block_chains[chain]["invert"]
                members.append(f"{name}:{chain}")
                net = pins.get(f"scan_out[{chain}]")
            if not net:
                return None, f"chain {index} stops at the open output of {name}"

    # Clock source of a net through buffers and inverters
    def clock_source(self, net, depth=0):
        if depth > 64:
            return ("deep", net)
        if self.module.ports.get(net) == "input":
            return ("port", net)
        if net not in self.driver:
            return ("open", net)
        master, name, pin = self.driver[net]
        if master == "assign":
            return self.clock_source(name, depth + 1)
        if BUFFER.match(master) or INVERTER.match(master):
            return self.clock_source(self.instance[name][1]["A"], depth + 1)
        if GATE.match(master):
            return ("gate", name)
        if MUX.match(master):
            return ("mux", name)
        return ("cell", name)

    def reset_nets(self):
        nets = set()
        for name, (master, pins) in self.instance.items():
            if FLOP.match(master) or LATCH.match(master):
                for pin in RESETS:
                    if pin in pins and not re.match(r"1'b", pins[pin]):
                        nets.add(pins[pin])
        return sorted(nets)


def trace_level(level, chains, block_chains=None):
    results = []
    for index in range(chains):
        chain, error = level.trace_chain(index, block_chains)
        if error:
            fail(error)
        results.append(chain)
    scanned = {m for chain in results for m in chain["members"]}
    loose = [n for n, (m, p) in level.instance.items() if SCAN.match(m) and n not in scanned]
    if loose:
        fail(f"{len(loose)} scan flops outside every chain, first {loose[0]}")
    return results


# =============================================================================
# Probes
# =============================================================================
# A simulation copy of each module gains probe outputs: the AND of every
# asynchronous reset net, and the clock pins of chosen flops.
def first_ungated_flop(level, chain, root_kind, root_match):
    for name in chain["members"]:
        if ":" in name:
            continue
        source = level.clock_source(level.instance[name][1]["CLK"])
        if source[0] == root_kind and re.search(root_match, source[1]):
            return name
    return None


def probe_module(text, module, resets, clocks, slice_probes=None):
    start = re.search(rf"^\s*module\s+\\?{re.escape(module)}\s*\(", text, re.M)
    if not start:
        fail(f"module {module} not found for probes")
    header_end = text.index(";", start.end())
    body_end = text.index("endmodule", header_end)
    width = len(clocks)
    header = text[start.start():start.end()] + "probe_reset, probe_clock, "
    declarations = f"\n output probe_reset;\n output [{width - 1}:0] probe_clock;\n"
    terms = [f"{net} " for net in resets]
    body = text[header_end + 1:body_end]
    if slice_probes:
        for instance, index in slice_probes:
            declarations += f" wire probe_slice_reset_{index};\n wire probe_slice_clock_{index};\n"
            pattern = re.compile(rf"(^\s*\\?{BLOCK}\s+{re.escape(instance)}\s*\()", re.M)
            body, count = pattern.subn(
                rf"\1.probe_reset(probe_slice_reset_{index}), .probe_clock(probe_slice_clock_{index}), ", body)
            if count != 1:
                fail(f"slice instance {instance} not found for probes")
            terms.append(f"probe_slice_reset_{index}")
    if not terms:
        terms = ["1'b1"]
    clock_terms = [c if c.startswith("probe_slice") else f"{c} " for c in reversed(clocks)]
    declarations += f" assign probe_reset = &{{{', '.join(terms)}}};\n"
    declarations += f" assign probe_clock = {{{', '.join(clock_terms)}}};\n"
    return (text[:start.start()] + header + text[start.end():header_end + 1] + declarations
            + body + text[body_end:])


# An SRAM drives only its read data; the kit Liberty read above holds the
# standard cells alone. The top's buffer SRAMs need this as the slice's do.
def add_macro_outputs(modules, outputs):
    for module in modules.values():
        for master, name, pins in module.instances:
            if MACRO.match(master) and master not in outputs:
                outputs[master] = {p for p in pins if p.startswith("A_DOUT")}


def main():
    if len(sys.argv) not in (4, 5):
        fail("usage: check_scan.py LEVEL WORK_DIR NETLIST [SLICE_NETLIST]")
    level_name, work, netlist = sys.argv[1:4]
    slice_netlist = sys.argv[4] if len(sys.argv) == 5 else None
    for path in [netlist, slice_netlist, KIT_LIB, BENCH]:
        if path and not os.path.isfile(path):
            fail(f"missing file {path}")
    os.makedirs(work, exist_ok=True)
    outputs = read_pin_directions(KIT_LIB)
    for cell in ("sg13g2_sdfrbpq_1", "sg13g2_buf_1", "sg13g2_mux2_2"):
        if cell not in outputs:
            fail(f"cell {cell} not read from {KIT_LIB}")

    # Slice chains
    slice_path = slice_netlist or netlist
    slice_modules = read_netlist(slice_path)
    if BLOCK not in slice_modules:
        fail(f"module {BLOCK} not in {slice_path}")
    add_macro_outputs(slice_modules, outputs)
    slice_level = Level(slice_modules[BLOCK], outputs, {})
    slice_chains = trace_level(slice_level, 4)
    slice_probe = first_ungated_flop(slice_level, slice_chains[0], "port", r"^clk$")
    if not slice_probe:
        fail("no flop of slice chain 0 on the ungated clock")
    with open(slice_path) as handle:
        slice_text = handle.read()
    slice_text = probe_module(slice_text, BLOCK, slice_level.reset_nets(),
                              [slice_level.instance[slice_probe][1]["CLK"]])
    for index, chain in enumerate(slice_chains):
        print(f"slice chain {index}: {chain['length']} flops{' inverted' if chain['invert'] else ''}")

    # Top chains through the slices
    if level_name == "srch_top":
        top_modules = read_netlist(netlist)
        if "srch_top" not in top_modules:
            fail(f"module srch_top not in {netlist}")
        add_macro_outputs(top_modules, outputs)
        blocks = {BLOCK: slice_modules[BLOCK]}
        top_level = Level(top_modules["srch_top"], outputs, blocks)
        chains = trace_level(top_level, 16, slice_chains)
        clocks = []
        names = []
        for group in range(4):
            # A group's flops lead the chains of the next phase too (borrowed
            # flops), so every chain is searched, the group's own first.
            flop = None
            for chain in chains[4 * group:] + chains[:4 * group]:
                flop = flop or first_ungated_flop(top_level, chain, "mux", rf"g_group_clock\\?\[{group}\\?\]")
            if not flop:
                fail(f"no flop of phase group {group} found on its clock mux")
            clocks.append(top_level.instance[flop][1]["CLK"])
            names.append(f"group {group}")
        flop = None
        for chain in chains:
            flop = flop or first_ungated_flop(top_level, chain, "mux", r"u_cfg_mux")
        if not flop:
            fail("no flop found on the clk_cfg mux")
        clocks.append(top_level.instance[flop][1]["CLK"])
        names.append("clk_cfg group")
        slices = []
        for name, (master, pins) in top_level.instance.items():
            match = re.search(r"g_slice\\?\[(\d)\\?\]", name)
            if master == BLOCK and match:
                slices.append((name, int(match.group(1))))
        if len(slices) != 4:
            fail(f"{len(slices)} slice instances found, 4 expected")
        for name, index in sorted(slices, key=lambda s: s[1]):
            clocks.append(f"probe_slice_clock_{index}")
            names.append(f"slice {index}")
        # phase p reaches its group through input A1 of the group's clock mux
        phases = []
        for name, (master, pins) in top_level.instance.items():
            match = re.search(r"g_group_clock\\?\[(\d)\\?\]", name)
            if match and MUX.match(master):
                phases.append((int(match.group(1)), pins["A1"]))
        if len(phases) != 4:
            fail(f"{len(phases)} group clock muxes found, 4 expected")
        clocks += [net for index, net in sorted(phases)]
        names += [f"phase {index}" for index, net in sorted(phases)]
        with open(netlist) as handle:
            top_text = probe_module(handle.read(), "srch_top", top_level.reset_nets(), clocks, slices)
        for index, chain in enumerate(chains):
            print(f"top chain {index}: {chain['length']} flops{' inverted' if chain['invert'] else ''}")
    else:
        chains = slice_chains
        names = ["slice clock"]

    # Bench settings
    lengths = ", ".join(str(c["length"]) for c in chains)
    inverts = ", ".join(str(int(c["invert"])) for c in chains)
    probe_names = ", ".join(f'"{n}"' for n in names)
    with open(f"{work}/scan_chains.svh", "w") as handle:
        handle.write(f"localparam int CHAINS = {len(chains)};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{lengths}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{inverts}}};\n")
        handle.write(f"localparam int PROBES = {len(names)};\n")
        handle.write(f"localparam string PROBE_NAME [PROBES] = '{{{probe_names}}};\n")
        handle.write(f"localparam int PHASE_PROBE = {names.index('phase 0') if 'phase 0' in names else 0};\n")
    sources = [f"{work}/slice_probed.v"]
    with open(sources[0], "w") as handle:
        handle.write(slice_text)
    if level_name == "srch_top":
        sources.append(f"{work}/top_probed.v")
        with open(sources[1], "w") as handle:
            handle.write(top_text)

    # Build and run
    masters = {m for module in slice_modules.values() for m, n, p in module.instances if MACRO.match(m)}
    if level_name == "srch_top":
        masters |= {m for module in top_modules.values() for m, n, p in module.instances if MACRO.match(m)}
    models = kit_models(work, masters)
    top_define = ["-DTOP_LEVEL"] if level_name == "srch_top" else []
    command = verilator_command(BENCH, "srch_scan_tb", work, "scan_bench", [*sources, *models], top_define)
    if run(command, f"{work}/build.log", BUILD_SECONDS, "build") != 0:
        fail(f"build failed, see {work}/build.log")
    status = run([f"{work}/obj/scan_bench"], f"{work}/run.log", RUN_SECONDS, "simulation")

    with open(f"{work}/run.log") as handle:
        lines = [line.rstrip() for line in handle]
    for line in lines:
        if line.startswith(("CHAIN", "RESET", "EDGES", "ERROR")):
            print(line)
    verdict = [line for line in lines if line.startswith("SCAN ")]
    if status != 0 or not verdict or verdict[-1] != "SCAN PASS":
        fail(f"{level_name} shift simulation, see {work}/run.log")
    print(f"SCAN PASS  {level_name}: {len(chains)} chains of {min(c['length'] for c in chains)}"
          f" to {max(c['length'] for c in chains)} flops")


try:
    main()
except GateSimError as error:
    fail(str(error))
