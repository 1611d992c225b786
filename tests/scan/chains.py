import argparse
import fnmatch
import json
import os
import re
import sys
from collections import Counter, defaultdict

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
COMMENT = re.compile(r"//[^\n]*|/\*.*?\*/", re.S)
CONSTANT = re.compile(r"(\d*)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)")

SCAN_FLOP = re.compile(r"^SDF")
FALLING_FLOP = re.compile(r"^SDFL")
PLAIN_FLOP = re.compile(r"^(DFF|ASYNC_DFF|DHL|DLL)")
LATCH = re.compile(r"^(DHL|DLL)")
CLOCK_GATE = re.compile(r"^ICG")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")


class NetlistError(Exception):
    pass


# NETLIST PARSING
class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []            # (name, direction, msb, lsb)
        self.ranges = {}
        self.assigns = []
        self.instances = []        # (cell, name, {pin: [bits]})
        self.spans = {}            # name: (first, last) character in the netlist


def constant_bits(token):
    width, base, digits = CONSTANT.fullmatch(token).groups()
    digits = digits.replace("_", "")
    radix = {"b": 2, "o": 8, "d": 10, "h": 16}[base.lower()]
    value = int(re.sub(r"[xXzZ]", "0", digits), radix)
    width = int(width) if width else 32
    return [("const", (value >> i) & 1) for i in reversed(range(width))]


def parse_netlist(text):
    # Comments are blanked in place, so that token offsets index the text.
    matches = list(TOKEN.finditer(COMMENT.sub(lambda match: re.sub(r"\S", " ", match.group()), text)))
    tokens = [match.group() for match in matches]
    position = 0
    modules = {}

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take(expected=None):
        nonlocal position
        if position >= len(tokens):
            raise NetlistError("unexpected end of netlist")
        token = tokens[position]
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}' at token {position}")
        position += 1
        return token

    def name_of(token):
        return token[1:] if token.startswith("\\") else token

    def bit_range():
        take("[")
        msb = int(take())
        lsb = msb
        if peek() == ":":
            take(":")
            lsb = int(take())
        take("]")
        return msb, lsb

    def span(msb, lsb):
        step = -1 if msb >= lsb else 1
        return range(msb, lsb + step, step)

    def expression(module):
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression(module)
                if take() == "}":
                    return bits
        if CONSTANT.fullmatch(token):
            return constant_bits(token)
        name = name_of(token)
        if peek() == "[":
            msb, lsb = bit_range()
            return [(name, index) for index in span(msb, lsb)]
        if name in module.ranges:
            return [(name, index) for index in span(*module.ranges[name])]
        return [(name, None)]

    while peek() is not None:
        if take() != "module":
            continue
        module = Module(name_of(take()))
        modules[module.name] = module
        while take() != ";":
            pass
        while True:
            token = take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout", "wire"):
                msb = lsb = None
                if peek() == "[":
                    msb, lsb = bit_range()
                while True:
                    name = name_of(take())
                    if msb is not None:
                        module.ranges[name] = (msb, lsb)
                    if token != "wire":
                        module.ports.append((name, token, msb, lsb))
                    if take() == ";":
                        break
            elif token == "assign":
                left = expression(module)
                take("=")
                right = expression(module)
                take(";")
                module.assigns.append((left, right))
            else:
                first = matches[position - 1].start()
                cell = name_of(token)
                instance = name_of(take())
                take("(")
                pins = {}
                while peek() != ")":
                    take(".")
                    pin = take()
                    take("(")
                    pins[pin] = expression(module) if peek() != ")" else []
                    take(")")
                    if peek() == ",":
                        take(",")
                take(")")
                take(";")
                module.instances.append((cell, instance, pins))
                module.spans[instance] = (first, matches[position - 1].end())
    return modules


def output_pins(model_files):
    outputs = {}
    for path in model_files:
        with open(path) as handle:
            text = COMMENT.sub(" ", handle.read())
        for name, body in re.findall(r"\bmodule\s+\\?(\S+?)\s*[(;](.*?)\bendmodule\b", text, re.S):
            pins = set()
            for declaration in re.findall(r"\boutput\b([^;]*);", body):
                declaration = re.sub(r"\b(wire|reg|logic)\b|\[[^]]*\]", " ", declaration)
                pins.update(re.findall(r"\\?([\w$]+)", declaration))
            outputs[name] = pins
    return outputs


# FLATTENING
class Design:
    def __init__(self, modules, top, outputs):
        self.parent = {}
        self.cells = []            # (path, cell, {pin: [nets]})
        self.origin = []           # (module, instance, block instance or None)
        self.modules = modules
        self.outputs = outputs
        self.expand(modules[top], "")
        self.cells = [(path, cell, {pin: [self.find(net) for net in nets] for pin, nets in pins.items()})
                      for path, cell, pins in self.cells]
        self.loads = defaultdict(list)
        self.driver = {}
        for index, (path, cell, pins) in enumerate(self.cells):
            if cell not in outputs:
                raise NetlistError(f"no model for cell {cell} ({path})")
            for pin, nets in pins.items():
                for net in nets:
                    if pin in outputs[cell]:
                        self.driver[net] = (index, pin)
                    else:
                        self.loads[net].append((index, pin))

    def find(self, key):
        root = key
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while key != root:
            self.parent[key], key = root, self.parent.get(key, key)
        return root

    def join(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def key(self, prefix, bit):
        if bit[0] == "const":
            return bit
        return (prefix + bit[0], bit[1])

    def expand(self, module, prefix):
        for left, right in module.assigns:
            for a, b in zip(left, right):
                self.join(self.key(prefix, a), self.key(prefix, b))
        for cell, name, pins in module.instances:
            if cell in self.modules:
                child = self.modules[cell]
                child_prefix = f"{prefix}{name}/"
                for port, bits in pins.items():
                    port_range = child.ranges.get(port)
                    if port_range is None:
                        indices = [None]
                    else:
                        step = -1 if port_range[0] >= port_range[1] else 1
                        indices = range(port_range[0], port_range[1] + step, step)
                    for index, bit in zip(indices, bits):
                        self.join(self.key(child_prefix, (port, index)), self.key(prefix, bit))
                self.expand(child, child_prefix)
            # Tap and filler cells have no pins and no model, and are left out.
            elif any(pins.values()) or cell in self.outputs:
                self.cells.append((prefix + name, cell, {pin: [self.key(prefix, bit) for bit in bits]
                                                         for pin, bits in pins.items()}))
                self.origin.append((module.name, name, prefix.split("/")[0] if prefix else None))

    def net(self, name, index):
        return self.find((name, index))

    def pin(self, cell_index, pin):
        nets = self.cells[cell_index][2].get(pin)
        return nets[0] if nets else None


# CHAIN TRACING
# A net reaches scan inputs and scan_out ports through buffers and inverters,
# and is driven from a scan flop or a port through them.
def reach(design, net, out_nets):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, inversions = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in out_nets:
            found.append(("port", out_nets[net], inversions))
        for index, pin in design.loads[net]:
            cell = design.cells[index][1]
            if SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", index, inversions))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = design.pin(index, "Y")
                if output is not None:
                    stack.append((output, inversions + (1 if INVERTER.match(cell) else 0)))
            elif pin == "D" and LATCH.match(cell):
                # A lockup latch passes the chain on within the same cycle.
                output = design.pin(index, "Q")
                if output is not None:
                    stack.append((output, inversions))
    return found


def source_of(design, net):
    for _ in range(1000):
        if net not in design.driver:
            return ("net", net)
        index, pin = design.driver[net]
        cell = design.cells[index][1]
        if SCAN_FLOP.match(cell) and pin == "QN":
            return ("flop", index)
        if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
            net = design.pin(index, "A")
            continue
        if pin == "Q" and LATCH.match(cell):
            net = design.pin(index, "D")
            continue
        return ("cell", index)
    return ("net", net)


def clock_root(design, net, clock):
    """Name the clock that reaches a pin through buffers, inverters and clock gates."""
    for _ in range(1000):
        if net == design.net(clock, None):
            return clock
        if net not in design.driver:
            return f"undriven net {net[0]}"
        index, pin = design.driver[net]
        cell = design.cells[index][1]
        if pin == "Y" and (BUFFER.match(cell) or INVERTER.match(cell)):
            net = design.pin(index, "A")
        elif pin == "GCLK" and CLOCK_GATE.match(cell):
            net = design.pin(index, "CLK")
        else:
            return design.cells[index][0]
    return f"loop at {net[0]}"


def runs(labels):
    counted = []
    for label in labels:
        if counted and counted[-1][0] == label:
            counted[-1][1] += 1
        else:
            counted.append([label, 1])
    return counted


def trace(design, scan_in, scan_out, chains, exclude, clock, top):
    in_nets = {design.net(scan_in, k): k for k in range(chains)}
    out_nets = {design.net(scan_out, k): k for k in range(chains)}
    owner = {}
    results = []

    for k in range(chains):
        flops = []
        inversions = 0
        error = None
        here = f"{scan_in}[{k}]"
        net = design.net(scan_in, k)
        while error is None:
            found = reach(design, net, out_nets)
            if not found:
                error = f"ends at {here}, which reaches no SI pin and no {scan_out} port"
                break
            if len(found) > 1:
                names = ", ".join(describe(design, scan_out, item) for item in found[:3])
                error = f"branches at {here} to {names}"
                break
            kind, target, extra = found[0]
            inversions += extra
            if kind == "port":
                if target != k:
                    error = f"reaches {scan_out}[{target}] instead of {scan_out}[{k}]"
                break
            if target in owner:
                error = f"meets chain {owner[target]} again at {design.cells[target][0]}"
                break
            owner[target] = k
            flops.append(target)
            inversions += 1
            here = design.cells[target][0]
            net = design.pin(target, "QN")
            if net is None:
                error = f"ends at {here}, whose QN is unconnected"
        problems = []
        synchronizers = [design.cells[index][0] for index in flops
                         if fnmatch.fnmatchcase(design.cells[index][0], exclude)]
        if synchronizers:
            problems.append(f"passes {len(synchronizers)} synchronizer flops ({synchronizers[0]})")
        segments = runs([design.origin[index][2] or top for index in flops])
        clocks = [clock_root(design, design.pin(index, "CLK"), clock) for index in flops]
        # A falling-edge flop right after a rising-edge one takes the bit
        # half a shift period after it, in the same cycle, so the pair
        # holds the bit for one cycle only.
        hops = sum(1 for before, after in zip(flops, flops[1:])
                   if FALLING_FLOP.match(design.cells[after][1])
                   and not FALLING_FLOP.match(design.cells[before][1]))
        results.append({"chain": k, "flops": len(flops), "cycles": len(flops) - hops, "invert": inversions % 2,
                        "broken": error, "problems": problems, "segments": segments,
                        "clocks": sorted(Counter(clocks).items()), "clock_changes": len(runs(clocks)) - 1})

    # Scan flops outside every chain are charged to the chain they hang off.
    loose = defaultdict(list)
    for index, (path, cell, pins) in enumerate(design.cells):
        if not SCAN_FLOP.match(cell) or index in owner:
            continue
        chain = None
        seen = set()
        net = design.pin(index, "SI")
        while net is not None and net not in seen:
            seen.add(net)
            if net in in_nets:
                chain = in_nets[net]
                break
            source = source_of(design, net)
            if source[0] == "flop" and source[1] in owner:
                chain = owner[source[1]]
                break
            if source[0] != "flop":
                break
            net = design.pin(source[1], "SI")
        loose[chain].append(path)
    unchained = loose.pop(None, [])
    for chain, paths in loose.items():
        results[chain]["problems"].append(f"{len(paths)} scan flops hang off it outside the chain ({paths[0]})")

    # Only synchronizer flops may stay plain flops, and latches only as
    # lockups inside a chain.
    lockups = {index for index, (_, cell, _) in enumerate(design.cells)
               if LATCH.match(cell) and design.pin(index, "Q") is not None
               and reach(design, design.pin(index, "Q"), out_nets)}
    unscanned = [path for index, (path, cell, _) in enumerate(design.cells)
                 if PLAIN_FLOP.match(cell) and index not in lockups
                 and not fnmatch.fnmatchcase(path, exclude)]
    return results, unchained, unscanned


# SHIFT CONE
# With scan_en high nothing but the scan, clock and enable pins reaches a
# chain, so only their fan-in is simulated. A flop whose SE is low then
# captures an undriven D, which fails its chain all the same.
def shift_cone(design, scan_out, chains):
    stack = [design.driver[net][0] for net in (design.net(scan_out, k) for k in range(chains))
             if net in design.driver]
    stack += [index for index, (_, cell, _) in enumerate(design.cells) if SCAN_FLOP.match(cell)]
    kept = set()
    while stack:
        index = stack.pop()
        if index in kept:
            continue
        kept.add(index)
        _, cell, pins = design.cells[index]
        for pin, nets in pins.items():
            if pin in design.outputs[cell] or (pin == "D" and SCAN_FLOP.match(cell)):
                continue
            stack += [design.driver[net][0] for net in nets if net in design.driver]
    return {design.origin[index][:2] for index in kept}


def prune(text, module_names, modules, kept):
    cuts = []
    for name in module_names:
        for cell, instance, _ in modules[name].instances:
            if cell not in modules and (name, instance) not in kept:
                cuts.append(modules[name].spans[instance])
    pieces = []
    start = 0
    for first, last in sorted(cuts):
        pieces.append(text[start:first])
        start = last
    pieces.append(text[start:])
    return "".join(pieces), len(cuts)


def describe(design, scan_out, item):
    kind, target, _ = item
    return f"{scan_out}[{target}]" if kind == "port" else design.cells[target][0]


# TESTBENCH HEADER
def write_header(path, design, top, results, clock, holds, scan_in, scan_out):
    chains = len(results)
    lengths = [0 if result["broken"] else result["cycles"] for result in results]
    with open(path, "w") as handle:
        handle.write(f"localparam int CHAINS = {chains};\n")
        handle.write(f"localparam int MAX_LENGTH = {max(lengths + [1])};\n")
        handle.write(f"localparam int LENGTH [CHAINS] = '{{{', '.join(map(str, lengths))}}};\n")
        handle.write(f"localparam bit INVERT [CHAINS] = '{{{', '.join(str(r['invert']) for r in results)}}};\n\n")
        handle.write("logic clock;\n")
        handle.write(f"logic [{chains - 1}:0] scan_in;\n")
        handle.write(f"wire [{chains - 1}:0] scan_out;\n\n")
        connections = []
        for name, direction, msb, lsb in top.ports:
            width = 1 if msb is None else abs(msb - lsb) + 1
            if name == clock:
                connection = "clock"
            elif name == scan_in:
                connection = "scan_in"
            elif name == scan_out:
                connection = "scan_out"
            elif direction == "input":
                value = next((v for pattern, v in holds if fnmatch.fnmatchcase(name, pattern)), 0)
                connection = f"{width}'d{value if value == 0 else (1 << width) - 1}"
            else:
                connection = ""
            connections.append(f"  .{escape(name)}({connection})")
        handle.write(f"{escape(top.name)} dut (\n" + ",\n".join(connections) + "\n);\n")


def escape(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else f"\\{name} "


# VERDICT
def verdict(results, unchained, unscanned, simulation):
    passed = failed = 0
    for result in results:
        k = result["chain"]
        length = result["flops"]
        cycles = result["cycles"]
        polarity = "inverting" if result["invert"] else "non-inverting"
        bits = cycles + 64
        problems = list(result["problems"])
        if result["broken"]:
            problems.insert(0, result["broken"])
        else:
            run = simulation.get(k)
            if run is None:
                problems.append("shift not simulated")
            elif run["wrong_inverted"] == 0 and run["bits"] == bits:
                problems.append(f"all {bits} bits came back with the wrong polarity")
            elif run["wrong"] or run["bits"] != bits:
                problems.append(f"{run['wrong']} of {run['bits']} bits wrong, first at bit {run['first']}")
        problem = "; ".join(problems) or None
        parts = ", ".join(f"{name} {count}" for name, count in result["segments"])
        if problem is None:
            passed += 1
            print(f"PASS chain {k}: {length} flops ({parts}), {polarity}, {bits} bits back after {cycles} cycles")
        else:
            failed += 1
            print(f"FAIL chain {k}: {length} flops traced ({parts}), {problem}")
        if len(result["clocks"]) > 1:
            roots = ", ".join(f"{name} {count}" for name, count in result["clocks"])
            print(f"  chain {k} clocks: {roots}, {result['clock_changes']} changes along the chain")
    if unchained:
        failed += 1
        print(f"FAIL unchained: {len(unchained)} scan flops in no chain ({unchained[0]})")
    if unscanned:
        failed += 1
        print(f"FAIL unscanned: {len(unscanned)} plain flops outside the synchronizers ({unscanned[0]})")
    print(f"scan: {passed} passed, {failed} failed")
    return failed == 0


def read_simulation(path):
    runs = {}
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"chain (\d+): (\d+) bits, (\d+) wrong, first at (-?\d+), (\d+) wrong inverted", line)
                if match:
                    k, bits, wrong, first, inverted = map(int, match.groups())
                    runs[k] = {"bits": bits, "wrong": wrong, "first": first, "wrong_inverted": inverted}
    except FileNotFoundError:
        pass
    return runs


# COMMAND LINE
def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    trace_command = commands.add_parser("trace")
    trace_command.add_argument("--netlist", nargs="+", required=True)
    trace_command.add_argument("--models", nargs="+", required=True)
    trace_command.add_argument("--top")
    trace_command.add_argument("--clock", default="clk")
    trace_command.add_argument("--hold", default="")
    trace_command.add_argument("--exclude", default="*u_sync*")
    trace_command.add_argument("--result", required=True)
    trace_command.add_argument("--header", required=True)
    trace_command.add_argument("--pruned", required=True)

    verdict_command = commands.add_parser("verdict")
    verdict_command.add_argument("--result", required=True)
    verdict_command.add_argument("--simulation", required=True)

    arguments = parser.parse_args()

    if arguments.command == "verdict":
        with open(arguments.result) as handle:
            traced = json.load(handle)
        ok = verdict(traced["chains"], traced["unchained"], traced["unscanned"],
                     read_simulation(arguments.simulation))
        sys.exit(0 if ok else 1)

    modules = {}
    sources = []
    for path in arguments.netlist:
        with open(path) as handle:
            text = handle.read()
        parsed = parse_netlist(text)
        modules.update(parsed)
        sources.append((path, text, list(parsed)))
    outputs = output_pins(arguments.models)
    top = arguments.top
    if top is None:
        used = {cell for module in modules.values() for cell, _, _ in module.instances}
        tops = [name for name in modules if name not in used]
        if len(tops) != 1:
            raise NetlistError(f"cannot tell the top module among {', '.join(tops)}")
        top = tops[0]
    design = Design(modules, top, outputs)

    ports = {name: (direction, msb, lsb) for name, direction, msb, lsb in modules[top].ports}
    for name in ("scan_in", "scan_out", arguments.clock):
        if name not in ports:
            raise NetlistError(f"{top} has no port {name}")
    direction, msb, lsb = ports["scan_in"]
    chains = 1 if msb is None else abs(msb - lsb) + 1

    results, unchained, unscanned = trace(design, "scan_in", "scan_out", chains, arguments.exclude,
                                          arguments.clock, top)
    flops = sum(1 for _, cell, _ in design.cells if SCAN_FLOP.match(cell))
    print(f"{top}: {len(design.cells)} cells, {flops} scan flops, {chains} chains, "
          f"{sum(r['flops'] for r in results)} flops traced")

    holds = []
    for hold in arguments.hold.split():
        pattern, value = hold.split("=")
        holds.append((pattern, int(value)))
    write_header(arguments.header, design, modules[top], results, arguments.clock, holds, "scan_in", "scan_out")
    kept = shift_cone(design, "scan_out", chains)
    for path, text, names in sources:
        pruned, removed = prune(text, names, modules, kept)
        with open(os.path.join(arguments.pruned, os.path.basename(path)), "w") as handle:
            handle.write(pruned)
        print(f"{os.path.basename(path)}: {removed} cells outside the shift cone left out")
    with open(arguments.result, "w") as handle:
        json.dump({"top": top, "chains": results, "unchained": unchained, "unscanned": unscanned},
                  handle, indent=1)


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError, ValueError) as error:
        print(f"FAIL scan: {error}")
        sys.exit(2)
