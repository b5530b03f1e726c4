#!/usr/bin/env python3
# Scan chain walk and shift simulation inputs

import argparse
import fnmatch
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"\\(\S+)"
    r"|([A-Za-z_][A-Za-z0-9_$]*)"
    r"|(\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+)"
    r"|(\d+)"
    r"|(//[^\n]*|/\*.*?\*/)"
    r"|(\S)",
    re.S,
)

KIT_FILES = [
    "asap7sc7p5t_AO_RVT_TT_201020.v",
    "asap7sc7p5t_INVBUF_RVT_TT_201020.v",
    "asap7sc7p5t_OA_RVT_TT_201020.v",
    "asap7sc7p5t_SEQ_RVT_TT_220101.v",
    "asap7sc7p5t_SIMPLE_RVT_TT_201020.v",
    "empty.v",
]
VT_SUFFIX = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")
TRANSPARENT = re.compile(r"^(BUF|HB|INV|CKINV)")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INVERTING = re.compile(r"^(INV|CKINV)")

# The SI hop delay, in ns. The clock tree simulates with zero delay, so without it a flop deeper
# in the tree takes its predecessor's new value in the same edge. An SDF file would give the same
# delay, but Icarus searches the design once per entry and splits escaped names at their dots.
SI_DELAY = 0.02
MODULE_SPAN = re.compile(r"^module\s.*?^endmodule", re.S | re.M)
INSTANCE_SI = re.compile(r"(^\s*SDFH\w+\s+(?:\\\S+|\w+)\s*\([^;]*?)\.SI\(\s*([^()\s]+\s?)\s*\)", re.M)


def fail(message):
    print(f"scan: {message}", file=sys.stderr)
    sys.exit(2)


def base_master(master):
    match = VT_SUFFIX.match(master)
    return match.group(1) if match else master


# Netlist reading

class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        escaped, word, constant, number, comment, symbol = match.groups()
        if comment:
            continue
        if escaped is not None:
            tokens.append(("id", escaped))
        elif word is not None:
            tokens.append(("id", word))
        elif constant is not None:
            tokens.append(("const", constant))
        elif number is not None:
            tokens.append(("num", number))
        else:
            tokens.append(("sym", symbol))
    return tokens


def constant_bits(text):
    width, value = text.split("'")
    value = value.lstrip("sS")
    radix = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower()]
    digits = value[1:].replace("_", "")
    width = int(width) if width else 32
    if any(c in "xXzZ" for c in digits):
        return [f"'{digits[-1].lower()}"] * width
    number = int(digits, radix)
    return [f"'{(number >> i) & 1}" for i in range(width - 1, -1, -1)]


class Parser:
    def __init__(self, tokens):
        self.tokens = tokens
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else ("eof", "")

    def take(self, expected=None):
        token = self.peek()
        if expected is not None and token[1] != expected:
            fail(f"netlist: expected '{expected}', found '{token[1]}' at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, symbol):
        while self.take()[1] != symbol:
            pass

    def range(self):
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def expression(self, module):
        kind, value = self.peek()
        if value == "{":
            self.take()
            bits = []
            while True:
                bits += self.expression(module)
                if self.take()[1] == "}":
                    return bits
        self.take()
        if kind == "const":
            return constant_bits(value)
        if kind == "num":
            return constant_bits(f"32'd{value}")
        if self.peek()[1] == "[":
            self.take()
            high = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take()
                low = int(self.take()[1])
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def modules(self):
        modules = {}
        while self.peek()[0] != "eof":
            if self.take()[1] != "module":
                continue
            module = Module(self.take()[1])
            self.take("(")
            while self.peek()[1] != ")":
                kind, value = self.take()
                if kind == "id":
                    module.ports.append(value)
            self.take(")")
            self.take(";")
            self.items(module)
            modules[module.name] = module
        return modules

    def items(self, module):
        while True:
            kind, value = self.take()
            if value == "endmodule":
                return
            if value in ("input", "output", "inout", "wire"):
                span = self.range() if self.peek()[1] == "[" else None
                while True:
                    name = self.take()[1]
                    if span:
                        module.ranges[name] = span
                    if value != "wire":
                        module.directions[name] = value
                    if self.take()[1] == ";":
                        break
            elif value == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif kind == "id":
                if self.peek()[1] == "#":
                    self.take()
                    self.skip_to(")")
                name = self.take()[1]
                self.take("(")
                connections = {}
                while self.peek()[1] != ")":
                    self.take(".")
                    pin = self.take()[1]
                    self.take("(")
                    connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
                    self.take(")")
                    if self.peek()[1] == ",":
                        self.take()
                self.take(")")
                self.take(";")
                module.instances.append((value, name, connections))
            elif value == ";":
                continue
            else:
                fail(f"netlist: unexpected '{value}' in module {module.name}")


# Cell models

def kit_modules(kit):
    bodies = {}
    primitives = {}
    for file_name in KIT_FILES:
        text = (kit / file_name).read_text()
        for match in re.finditer(r"^primitive\s+(\w+).*?^endprimitive", text, re.S | re.M):
            primitives.setdefault(match.group(1), match.group(0))
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b(.*?)^endmodule", text, re.S | re.M):
            bodies.setdefault(match.group(1), match.group(2))
    return bodies, primitives


def pin_directions(body):
    outputs = set()
    for match in re.finditer(r"^\s*output\s+([^;]+);", body, re.M):
        outputs.update(name.strip() for name in match.group(1).split(","))
    return outputs


def write_models(path, masters, bodies, primitives):
    lines = ["`timescale 1ns/10ps", ""]
    for text in primitives.values():
        lines += [text, ""]
    for master in sorted(masters):
        body = bodies.get(base_master(master), ";\n")
        lines += ["`celldefine", f"module {master}{body}endmodule", "`endcelldefine", ""]
    path.write_text("\n".join(lines))


# Flattening

class Design:
    def __init__(self, modules, top, outputs_of):
        self.parent = {}
        self.cells = []
        self.ports = {}
        self.outputs_of = outputs_of
        self.modules = modules
        self.constant_count = 0
        module = modules[top]
        for port in module.ports:
            for bit in module.bits(port):
                self.ports[bit] = (module.directions.get(port, "inout"), self.find(((), bit)))
        self.flatten(module, ())
        self.loads = {}
        self.drivers = {}
        for cell in self.cells:
            for pin, net in cell["pins"].items():
                net = self.find(net)
                cell["pins"][pin] = net
                table = self.drivers if pin in cell["outputs"] else self.loads
                table.setdefault(net, []).append((cell, pin))
        self.port_on_net = {}
        for bit, (direction, net) in self.ports.items():
            net = self.find(net)
            self.ports[bit] = (direction, net)
            self.port_on_net.setdefault(net, []).append((bit, direction))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def union(self, a, b):
        a = self.find(a)
        b = self.find(b)
        if a != b:
            self.parent[a] = b

    def net(self, path, bit):
        if bit.startswith("'"):
            self.constant_count += 1
            return ("constant", bit, self.constant_count)
        return (path, bit)

    def flatten(self, module, path):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.union(self.net(path, a), self.net(path, b))
        for master, name, connections in module.instances:
            if master in self.modules:
                child = self.modules[master]
                inner = path + (name,)
                for port, bits in connections.items():
                    port_bits = child.bits(port)
                    if len(port_bits) != len(bits):
                        fail(f"netlist: {name}.{port} has {len(bits)} bits for a port of {len(port_bits)}")
                    for inner_bit, outer_bit in zip(port_bits, bits):
                        self.union((inner, inner_bit), self.net(path, outer_bit))
                self.flatten(child, inner)
                continue
            if PHYSICAL.match(master) and base_master(master) not in self.outputs_of:
                self.outputs_of[base_master(master)] = set()
            if base_master(master) not in self.outputs_of and master not in self.outputs_of:
                fail(f"netlist: no cell model for {master} ({name})")
            outputs = self.outputs_of.get(master, self.outputs_of.get(base_master(master)))
            pins = {}
            for pin, bits in connections.items():
                if len(bits) == 1:
                    pins[pin] = self.net(path, bits[0])
            self.cells.append({"path": path, "name": name, "master": master, "outputs": outputs, "pins": pins})


# Chain walk

def next_stops(design, net, depth_limit=64):
    stops = []
    frontier = [(net, 0, 0)]
    seen = set()
    while frontier:
        net, inversions, buffers = frontier.pop()
        if net in seen or buffers > depth_limit:
            continue
        seen.add(net)
        for bit, direction in design.port_on_net.get(net, []):
            if direction == "output" and bit.startswith("scan_out["):
                stops.append(("port", bit, inversions, buffers))
        for cell, pin in design.loads.get(net, []):
            base = base_master(cell["master"])
            if base.startswith("SDFH") and pin == "SI":
                stops.append(("flop", cell, inversions, buffers))
            elif TRANSPARENT.match(base) and pin == "A" and "Y" in cell["pins"]:
                step = 1 if INVERTING.match(base) else 0
                frontier.append((cell["pins"]["Y"], inversions + step, buffers + 1))
    return stops


def clock_root(design, net, memo):
    trail = []
    gates = 0
    root = None
    for _ in range(256):
        if net in memo:
            root, more = memo[net]
            gates += more
            break
        trail.append((net, gates))
        ports = [bit for bit, direction in design.port_on_net.get(net, []) if direction == "input"]
        if ports:
            root = ports[0]
            break
        drivers = design.drivers.get(net, [])
        if len(drivers) != 1:
            root = f"{len(drivers)} drivers"
            break
        cell, pin = drivers[0]
        base = base_master(cell["master"])
        if base.startswith("ICG") and "CLK" in cell["pins"]:
            gates += 1
            net = cell["pins"]["CLK"]
        elif TRANSPARENT.match(base) and "A" in cell["pins"]:
            net = cell["pins"]["A"]
        else:
            root = f"{cell['master']} {cell['name']}"
            break
    total = gates
    for step_net, gates_before in trail:
        memo[step_net] = (root, total - gates_before)
    return root, total


def full_name(cell):
    return "/".join(cell["path"] + (cell["name"],))


def walk(design, chains, max_length, keep):
    results = []
    on_chain = set()
    memo = {}
    for c in range(chains):
        start = design.ports.get(f"scan_in[{c}]")
        finish = f"scan_out[{c}]"
        result = {"chain": c, "flops": [], "inverters": 0, "buffers": 0, "gated": 0, "clocks": set(), "error": ""}
        results.append(result)
        if start is None or finish not in design.ports:
            result["error"] = "no scan_in or scan_out port"
            continue
        net = start[1]
        while True:
            stops = next_stops(design, net)
            if not stops:
                result["error"] = "ends without reaching its scan_out"
                break
            if len(stops) > 1:
                result["error"] = f"forks into {len(stops)} paths"
                break
            kind, item, inversions, buffers = stops[0]
            result["inverters"] += inversions
            result["buffers"] += buffers
            if kind == "port":
                if item != finish:
                    result["error"] = f"reaches {item}"
                break
            if id(item) in on_chain:
                result["error"] = f"meets {item['name']} again, which is already on a chain"
                break
            on_chain.add(id(item))
            result["flops"].append(item)
            if "QN" not in item["pins"]:
                result["error"] = f"{item['name']} has no QN connection"
                break
            root, gates = clock_root(design, item["pins"]["CLK"], memo)
            result["clocks"].add(root)
            result["gated"] += 1 if gates else 0
            net = item["pins"]["QN"]
            if len(result["flops"]) > 4 * max_length:
                result["error"] = "runs on past four times the length limit"
                break
        if not result["error"] and len(result["flops"]) > max_length:
            result["error"] = f"holds {len(result['flops'])} flops, above {max_length}"
        if not result["error"] and len(result["clocks"]) > 1:
            result["error"] = "mixes clocks " + " and ".join(sorted(result["clocks"]))
        kept = [flop for flop in result["flops"]
                if any(fnmatch.fnmatchcase(full_name(flop), pattern) for pattern in keep)]
        if not result["error"] and kept:
            result["error"] = f"holds {len(kept)} synchronizer stages, {full_name(kept[0])} first"
    scan_flops = [cell for cell in design.cells if base_master(cell["master"]).startswith("SDFH")]
    stray = [cell for cell in scan_flops if id(cell) not in on_chain]
    return results, scan_flops, stray


# Copy a netlist with a delay on every SDFH SI pin. Each delayed copy is a scalar wire of its
# own: as bits of one wide vector, every change sent the whole vector to every SI pin in the
# module, which made the flush four to five times slower.
def write_simulation_netlist(source, target):
    text = Path(source).read_text()
    if "scan_flush_si_hop_" in text:
        fail(f"netlist copies: {source} already uses the name scan_flush_si_hop_")
    pieces = []
    position = 0
    hops = 0
    for module in MODULE_SPAN.finditer(text):
        body = module.group(0)
        count = 0
        sources = []

        def replace(match):
            nonlocal count
            sources.append(match.group(2).strip())
            count += 1
            return f"{match.group(1)}.SI(scan_flush_si_hop_{count - 1})"

        body = INSTANCE_SI.sub(replace, body)
        if count:
            header_end = body.index(");") + 2
            wires = "".join(f"\n wire scan_flush_si_hop_{i};" for i in range(count))
            assigns = "".join(f" assign #({SI_DELAY}) scan_flush_si_hop_{i} = {net} ;\n"
                              for i, net in enumerate(sources))
            body = body[:header_end] + wires + body[header_end:-len("endmodule")] + assigns + "endmodule"
        pieces.append(text[position:module.start()])
        pieces.append(body)
        position = module.end()
        hops += count
    pieces.append(text[position:])
    Path(target).write_text("`timescale 1ns/10ps\n" + "".join(pieces))
    return hops


def prepare(arguments):
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    kit = Path(arguments.kit)

    # Read the cell models and the fakeram model
    bodies, primitives = kit_modules(kit)
    outputs_of = {name: pin_directions(body) for name, body in bodies.items()}
    for model in arguments.model:
        text = Path(model).read_text()
        for match in re.finditer(r"^module\s+(\w+)", text, re.M):
            outputs_of[match.group(1)] = set(re.findall(r"output\s+(?:reg\s+|logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", text))

    # Read the netlists and flatten the level
    modules = {}
    for netlist in arguments.netlist:
        print(f"scan: reading {netlist}", flush=True)
        modules.update(Parser(tokenize(Path(netlist).read_text())).modules())
    if arguments.level not in modules:
        fail(f"netlist: no module {arguments.level}")
    design = Design(modules, arguments.level, outputs_of)
    print(f"scan: {len(design.cells)} cells in {arguments.level}, partitions included", flush=True)

    # Walk every chain from scan_in through SI to scan_out
    chains = len(modules[arguments.level].bits("scan_in"))
    if len(modules[arguments.level].bits("scan_out")) != chains:
        fail("netlist: scan_in and scan_out differ in width")
    results, scan_flops, stray = walk(design, chains, arguments.max_length, arguments.keep.split())
    with open(out / "chains.txt", "w") as table:
        for result in results:
            clocks = ",".join(sorted(result["clocks"])) or "-"
            table.write(f"{result['chain']} {len(result['flops'])} {result['inverters']} {result['buffers']} "
                        f"{result['gated']} {clocks} {result['error'] or 'ok'}\n")
    errors = sum(1 for result in results if result["error"])
    print(f"scan: walked {chains} chains, {len(scan_flops)} scan flops, {len(stray)} on no chain, "
          f"{errors} chains with faults", flush=True)
    with open(out / "stray.txt", "w") as listing:
        for cell in stray:
            listing.write(full_name(cell) + "\n")
    others = {}
    for cell in design.cells:
        base = base_master(cell["master"])
        if not base.startswith("SDFH") and re.match(r"^(DFF|DHL|DLL|SDFL)", base):
            others[cell["master"]] = others.get(cell["master"], 0) + 1
    for master, count in sorted(others.items()):
        print(f"scan: {count} {master} not scan flops (kept off the chains)", flush=True)

    # Write the cell models and the SI hop delays for the simulation
    masters = {cell["master"] for cell in design.cells if cell["master"] not in modules}
    masters = {m for m in masters if base_master(m) in bodies or PHYSICAL.match(m)}
    write_models(out / "cells.v", masters, bodies, primitives)
    hops = 0
    for index, netlist in enumerate(arguments.netlist):
        hops += write_simulation_netlist(netlist, out / f"netlist_{index}.v")
    instances = sum(1 for module in modules.values() for master, _, _ in module.instances
                    if base_master(master).startswith("SDFH"))
    print(f"scan: {hops} SI pins delayed by {SI_DELAY} ns in the simulation copies", flush=True)
    if hops != instances:
        fail(f"netlist copies: {hops} SI pins delayed, but the netlists hold {instances} SDFH instances")
    print(f"scan: models for {len(masters)} masters in {out / 'cells.v'}", flush=True)


def compare(arguments):
    walked = {}
    for line in Path(arguments.chains).read_text().splitlines():
        fields = line.split(" ", 6)
        walked[int(fields[0])] = fields
    simulated = {}
    repeated = set()
    for log in arguments.log:
        if not Path(log).exists():
            continue
        for line in Path(log).read_text().splitlines():
            match = re.match(r"scan: chain (\d+) length (-?\d+) (.*)$", line)
            if match:
                c = int(match.group(1))
                if c in simulated:
                    repeated.add(c)
                simulated[c] = (int(match.group(2)), match.group(3))

    # Compare each chain's simulated length with its flops in the netlist
    failures = 0
    lengths = []
    print(f"{'chain':>5} {'simulated':>9} {'netlist':>7} {'inverters':>9} {'gated':>5}  clock  result")
    for c in sorted(walked):
        _, flops, inverters, _, gated, clocks, walk_status = walked[c]
        length, status = simulated.get(c, (-1, "not simulated"))
        problems = []
        if walk_status != "ok":
            problems.append(f"netlist walk: {walk_status}")
        if status != "ok":
            problems.append(f"simulation: {status}")
        if c in repeated:
            problems.append("simulated in more than one part")
        if length != int(flops):
            problems.append(f"simulated length {length} differs from {flops} flops in the netlist")
        if int(inverters):
            problems.append(f"{inverters} inverters between flops")
        if problems:
            failures += 1
        else:
            lengths.append(length)
        print(f"{c:>5} {length:>9} {flops:>7} {inverters:>9} {gated:>5}  {clocks}  {'; '.join(problems) or 'ok'}")
    if len(walked) != arguments.expect:
        print(f"scan: {len(walked)} chains in the netlist, {arguments.expect} expected")
        failures += 1
    stray = Path(arguments.chains).with_name("stray.txt")
    stray_count = len(stray.read_text().split()) if stray.exists() else 0
    if stray_count:
        print(f"scan: {stray_count} scan flops are on no chain (listed in {stray})")
        failures += 1
    span = f"{min(lengths)} to {max(lengths)} flops" if lengths else "no chain passed"
    verdict = "PASS" if failures == 0 else "FAIL"
    print(f"scan: {verdict} {arguments.level} {len(walked)} chains, {len(walked) - len(lengths)} failing, {span}, "
          f"{sum(lengths)} flops on passing chains")
    return 0 if failures == 0 else 1


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    prepare_command = commands.add_parser("prepare")
    prepare_command.add_argument("--level", required=True)
    prepare_command.add_argument("--netlist", action="append", required=True)
    prepare_command.add_argument("--model", action="append", default=[])
    prepare_command.add_argument("--kit", required=True)
    prepare_command.add_argument("--out", required=True)
    prepare_command.add_argument("--max-length", type=int, default=250)
    prepare_command.add_argument("--keep", default="", help="glob patterns of synchronizer stages")
    compare_command = commands.add_parser("compare")
    compare_command.add_argument("--level", required=True)
    compare_command.add_argument("--chains", required=True)
    compare_command.add_argument("--log", action="append", required=True)
    compare_command.add_argument("--expect", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "prepare":
        prepare(arguments)
        return 0
    return compare(arguments)


if __name__ == "__main__":
    sys.exit(main())
