#!/usr/bin/env python3
# ============================================================================
# trace_chains.py
# Scan chain tracing and bench set-up from a netlist
# ============================================================================

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<esc>\\\S+)
  | (?P<const>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+)
  | (?P<id>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<system>\$[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<num>\d+)
  | (?P<str>"[^"]*")
  | (?P<punct>[()\[\]{},;.:=\#@*+\-!~&|^<>?/%])
""", re.VERBOSE)

DIRECTIONS = ("input", "output", "inout")
KEYWORDS   = {"always", "initial", "if", "else", "begin", "end", "case", "endcase", "for",
              "assign", "module", "endmodule", "wire", "reg", "logic", "function", "task"}
KIT_CELL   = r"_ASAP7_75t_(?:L|R|SL)$"
SCAN_FLOP  = re.compile(r"^SDFH\w*" + KIT_CELL)
BUFFER     = re.compile(r"^(?:BUFx\w+|HB[1-4]xp67)" + KIT_CELL)
INVERTER   = re.compile(r"^(?:INVx\w+|CKINVDCx\w+)" + KIT_CELL)
CLOCK_GATE = re.compile(r"^ICGx\w+" + KIT_CELL)


class NetlistError(Exception):
    pass


# ----------------------------------------------------------------------------
# Parsing
# ----------------------------------------------------------------------------

def tokenize(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)(?<!\\)//.*$", "", text)
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        if text[position].isspace():
            position += 1
            continue
        match = TOKEN.match(text, position)
        if not match:
            raise NetlistError(f"unparsed text near: {text[position:position + 60]!r}")
        kind = match.lastgroup
        value = match.group(kind)
        if kind == "esc":
            value = value[1:]
            kind = "escid"
        tokens.append((kind, value))
        position = match.end()
    return tokens


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.ports = {}
        self.ranges = {}
        self.instances = []
        self.assigns = []


def net_key(kind, name):
    # escaped names are kept apart from bits of buses
    return "\\" + name if kind == "escid" else name


def split_statements(tokens):
    statement = []
    depth = 0
    for token in tokens:
        if token[1] in "({[" and token[0] == "punct":
            depth += 1
        elif token[1] in ")}]" and token[0] == "punct":
            depth -= 1
        statement.append(token)
        if token == ("punct", ";") and depth == 0:
            yield statement
            statement = []
        elif token == ("id", "endmodule") and depth == 0:
            yield statement
            statement = []
    if any(token[0] != "punct" for token in statement):
        raise NetlistError("file ends inside a statement")


def parse_range(tokens, index):
    # [msb:lsb] at tokens[index]; returns (msb, lsb, next index)
    if tokens[index] != ("punct", "["):
        return None, None, index
    close = index
    while tokens[close] != ("punct", "]"):
        close += 1
    inner = [value for _, value in tokens[index + 1:close]]
    if len(inner) != 3 or inner[1] != ":":
        raise NetlistError(f"unsupported range {' '.join(inner)}")
    return int(inner[0]), int(inner[2]), close + 1


def parse_declaration(module, tokens):
    direction = tokens[0][1] if tokens[0][1] in DIRECTIONS else None
    index = 1
    msb = lsb = None
    while index < len(tokens):
        kind, value = tokens[index]
        if kind == "id" and value in ("wire", "reg", "logic", "signed", "tri", "supply0", "supply1"):
            index += 1
            continue
        if (kind, value) == ("punct", "["):
            msb, lsb, index = parse_range(tokens, index)
            continue
        if kind in ("id", "escid"):
            name = net_key(kind, value)
            if msb is not None:
                module.ranges[name] = (msb, lsb)
            if direction:
                module.ports[name] = (direction, msb, lsb)
            index += 1
            # skip an initial value or an array range
            while index < len(tokens) and tokens[index] != ("punct", ","):
                index += 1
            index += 1
            continue
        index += 1


def parse_header(module, tokens):
    # tokens between the parentheses of the module header
    if not tokens:
        return
    groups = [[]]
    depth = 0
    for token in tokens:
        if token[0] == "punct" and token[1] in "([{":
            depth += 1
        elif token[0] == "punct" and token[1] in ")]}":
            depth -= 1
        if token == ("punct", ",") and depth == 0:
            groups.append([])
        else:
            groups[-1].append(token)
    direction = None
    msb = lsb = None
    for group in groups:
        if not group:
            continue
        index = 0
        if group[0][1] in DIRECTIONS:
            direction = group[0][1]
            msb = lsb = None
            index = 1
        while index < len(group) and group[index][1] in ("wire", "reg", "logic", "signed"):
            index += 1
        if index < len(group) and group[index] == ("punct", "["):
            msb, lsb, index = parse_range(group, index)
        kind, value = group[index]
        name = net_key(kind, value)
        module.port_order.append(name)
        if direction:
            module.ports[name] = (direction, msb, lsb)
            if msb is not None:
                module.ranges[name] = (msb, lsb)


def expand(module, tokens):
    # bit nets of an expression, most significant first
    if not tokens:
        return []
    if tokens[0] == ("punct", "{"):
        bits = []
        depth = 0
        part = []
        for token in tokens[1:-1]:
            if token[0] == "punct" and token[1] in "{[(":
                depth += 1
            elif token[0] == "punct" and token[1] in "}])":
                depth -= 1
            if token == ("punct", ",") and depth == 0:
                bits += expand(module, part)
                part = []
            else:
                part.append(token)
        bits += expand(module, part)
        return bits
    kind, value = tokens[0]
    if kind == "const":
        width_text, digits = value.split("'")
        base = digits[-len(digits.lstrip("sS")):][0].lower()
        body = digits.lstrip("sS")[1:].replace("_", "")
        if base == "b":
            bits = ["1'b" + bit for bit in body]
        elif base == "h":
            bits = ["1'b" + bit for digit in body for bit in format(int(digit, 16), "04b")]
        else:
            bits = ["1'b" + bit for bit in format(int(body, 8 if base == "o" else 10), "b")]
        width = int(width_text) if width_text else len(bits)
        bits = (["1'b0"] * width + bits)[-width:]
        return bits
    if kind == "num":
        return ["1'b" + bit for bit in format(int(value), "032b")]
    if kind not in ("id", "escid"):
        raise NetlistError(f"unsupported expression {' '.join(v for _, v in tokens)}")
    name = net_key(kind, value)
    if len(tokens) == 1:
        if kind == "id" and name in module.ranges:
            msb, lsb = module.ranges[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
        return [name]
    inner = [v for _, v in tokens[2:-1]]
    if tokens[1] != ("punct", "[") or tokens[-1] != ("punct", "]"):
        raise NetlistError(f"unsupported expression {' '.join(v for _, v in tokens)}")
    if len(inner) == 1:
        return [f"{name}[{int(inner[0])}]"]
    if len(inner) == 3 and inner[1] == ":":
        msb, lsb = int(inner[0]), int(inner[2])
        step = -1 if msb >= lsb else 1
        return [f"{name}[{bit}]" for bit in range(msb, lsb + step, step)]
    raise NetlistError(f"unsupported select {' '.join(inner)}")


def parse_instance(module, tokens):
    cell = tokens[0][1]
    index = 1
    if tokens[index] == ("punct", "#"):
        raise NetlistError(f"parameterized instance of {cell} is not supported")
    name = net_key(*tokens[index])
    index += 1
    if tokens[index] != ("punct", "("):
        raise NetlistError(f"instance {name}: no pin list")
    body = tokens[index + 1:-2]
    connections = {}
    position = 0
    while position < len(body):
        if body[position] == ("punct", ","):
            position += 1
            continue
        if body[position] != ("punct", "."):
            raise NetlistError(f"instance {name}: only named pins are supported")
        pin = net_key(*body[position + 1])
        depth = 0
        close = position + 2
        while True:
            token = body[close]
            if token[0] == "punct" and token[1] in "([{":
                depth += 1
            elif token[0] == "punct" and token[1] in ")]}":
                depth -= 1
                if depth == 0:
                    break
            close += 1
        connections[pin] = expand(module, body[position + 3:close])
        position = close + 1
    module.instances.append((cell, name, connections))


def parse_file(path, modules, ports_only=False):
    tokens = tokenize(Path(path).read_text())
    module = None
    for statement in split_statements(tokens):
        if not statement:
            continue
        head = statement[0]
        if head == ("id", "module"):
            module = Module(statement[1][1])
            if statement[2] == ("punct", "("):
                parse_header(module, statement[3:-2])
            modules[module.name] = module
        elif head == ("id", "endmodule"):
            module = None
        elif module is None:
            continue
        elif head[1] in DIRECTIONS or head[1] in ("wire", "reg", "logic", "tri"):
            parse_declaration(module, statement)
        elif ports_only:
            pass
        elif head == ("id", "assign"):
            equal = statement.index(("punct", "="))
            module.assigns.append((expand(module, statement[1:equal]), expand(module, statement[equal + 1:-1])))
        elif (head[0] == "id" and head[1] not in KEYWORDS and len(statement) > 2
              and statement[1][0] in ("id", "escid") and statement[2] == ("punct", "(")):
            parse_instance(module, statement)
        elif statement[-1] != ("id", "endmodule"):
            text = " ".join(value for _, value in statement[:12])
            raise NetlistError(f"{path}: unparsed statement in {module.name}: {text}")
        if statement[-1] == ("id", "endmodule"):
            module = None


def bit_index(bit):
    return int(re.search(r"\[(\d+)\]$", bit).group(1))


def port_bits(module, port):
    direction, msb, lsb = module.ports[port]
    if msb is None:
        return [port]
    step = -1 if msb >= lsb else 1
    return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]


# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

class Design:
    def __init__(self, modules, cells, names):
        self.modules = modules
        self.cells = cells
        self.names = names
        self.physical = set()
        self.summaries = {}

    def definition(self, cell):
        if cell in self.modules:
            return self.modules[cell]
        if cell in self.cells:
            return self.cells[cell]
        return None

    def drivers(self, module):
        driver = {}
        for port, (direction, _, _) in module.ports.items():
            if direction == "input":
                for bit in port_bits(module, port):
                    driver[bit] = ("port", bit)
        for cell, name, connections in module.instances:
            definition = self.definition(cell)
            if definition is None:
                if any(connections.values()):
                    raise NetlistError(f"{module.name}/{name}: no model of cell {cell}")
                self.physical.add(cell)
                continue
            for pin, nets in connections.items():
                if pin not in definition.ports:
                    raise NetlistError(f"{module.name}/{name}: {cell} has no pin {pin}")
                direction = definition.ports[pin][0]
                if direction != "output":
                    continue
                bits = port_bits(definition, pin)
                if len(bits) != len(nets):
                    raise NetlistError(f"{module.name}/{name}: pin {pin} has {len(nets)} bits, not {len(bits)}")
                for bit, net in zip(bits, nets):
                    if net.startswith("1'b"):
                        continue
                    driver[net] = ("pin", name, cell, bit)
        for left, right in module.assigns:
            for bit, net in zip(left, right):
                driver[bit] = ("assign", net)
        return driver

    def pin_net(self, module, instance, pin_bit):
        cell, name, connections = instance
        definition = self.definition(cell)
        base = pin_bit.split("[")[0]
        nets = connections.get(base, [])
        bits = port_bits(definition, base) if base in definition.ports else []
        if pin_bit not in bits or len(nets) != len(bits):
            return None
        return nets[bits.index(pin_bit)]

    def summary(self, module_name):
        # chains by scan output bit, with the driver map and instances
        if module_name in self.summaries:
            return self.summaries[module_name]
        module = self.modules[module_name]
        driver = self.drivers(module)
        instances = {instance[1]: instance for instance in module.instances}
        chains = {}
        for out_bit in port_bits(module, self.names["scan_out"]):
            chains[out_bit] = self.trace(module, driver, instances, out_bit)
        self.summaries[module_name] = (chains, driver, instances)
        return self.summaries[module_name]

    def trace(self, module, driver, instances, out_bit):
        net = out_bit
        flops = []
        parts = []
        own = 0
        inversions = 0
        seen = set()

        def result(source, fault):
            return {"source": source, "fault": fault, "flops": flops,
                    "inversions": inversions, "parts": parts + [("flops", own)]}

        while True:
            if net in seen:
                return result(None, f"loop at net {net}")
            seen.add(net)
            source = driver.get(net)
            if source is None:
                return result(None, f"net {net} has no driver")
            if source[0] == "port":
                if not source[1].startswith(self.names["scan_in"] + "["):
                    return result(source[1], f"reaches input {source[1]}")
                return result(source[1], None)
            if source[0] == "assign":
                net = source[1]
                continue
            _, name, cell, pin = source
            instance = instances[name]
            if SCAN_FLOP.match(cell) and pin == "QN":
                flops.append(f"{module.name}/{name}")
                own += 1
                inversions += 1
                net = self.pin_net(module, instance, "SI")
            elif BUFFER.match(cell) and pin == "Y":
                net = self.pin_net(module, instance, "A")
            elif INVERTER.match(cell) and pin == "Y":
                inversions += 1
                net = self.pin_net(module, instance, "A")
            elif cell in self.modules and pin.startswith(self.names["scan_out"] + "["):
                chain = self.summary(cell)[0][pin]
                if chain["fault"]:
                    return result(None, f"{name}.{pin}: {chain['fault']}")
                flops += [f"{name}/{flop}" for flop in chain["flops"]]
                inversions += chain["inversions"]
                if own:
                    parts.append(("flops", own))
                    own = 0
                parts.append((f"{name} chain {bit_index(pin)}", len(chain["flops"])))
                net = self.pin_net(module, instance, chain["source"])
            else:
                return result(None, f"driven by {name} ({cell}) pin {pin}")
            if net is None or net.startswith("1'b"):
                return result(None, f"{name}: scan input open or tied")

    def enable_faults(self, module_name):
        # every SE pin and every lower block's scan_en must follow scan_en
        chains, driver, instances = self.summary(module_name)
        module = self.modules[module_name]
        faults = []
        cache = {}

        # parity of the inversions from a net back to scan_en, None when the
        # net is not driven from scan_en through buffers and inverters alone
        def parity_to_enable(net):
            path = []
            inversions = 0
            while True:
                if net in cache:
                    found = cache[net]
                    break
                if any(net == step for step, _ in path):
                    found = None
                    break
                path.append((net, inversions))
                source = driver.get(net)
                if source is None:
                    found = None
                    break
                if source[0] == "port":
                    found = 0 if source[1] == self.names["scan_en"] else None
                    break
                if source[0] == "assign":
                    net = source[1]
                    continue
                _, name, cell, pin = source
                if INVERTER.match(cell):
                    inversions += 1
                elif not BUFFER.match(cell):
                    found = None
                    break
                net = self.pin_net(module, instances[name], "A")
                if net is None:
                    found = None
                    break
            total = None if found is None else found + inversions
            for step, before in path:
                cache[step] = None if total is None else (total - before) % 2
            return None if total is None else total % 2

        for cell, name, connections in module.instances:
            if SCAN_FLOP.match(cell) or CLOCK_GATE.match(cell):
                pin = "SE"
            elif cell in self.modules:
                pin = self.names["scan_en"]
            else:
                continue
            nets = connections.get(pin, [])
            if len(nets) != 1 or parity_to_enable(nets[0]) != 0:
                faults.append(f"{module_name}/{name} ({cell}): {pin} is not driven by {self.names['scan_en']}")
        return faults

    def flop_count(self, module_name):
        module = self.modules[module_name]
        own = [f"{module_name}/{name}" for cell, name, _ in module.instances if SCAN_FLOP.match(cell)]
        lower = [(name, cell) for cell, name, _ in module.instances if cell in self.modules]
        return own, lower


# ----------------------------------------------------------------------------
# Bench set-up
# ----------------------------------------------------------------------------

def write_bench(design, top, chains, args):
    module = design.modules[top]
    scan_in, scan_out = args.scan_in, args.scan_out
    width = len(port_bits(module, scan_in))
    longest = max(len(chain["flops"]) for chain in chains.values())
    cycles = 2 * longest + args.extra
    lines = [
        "// Generated by checks/scan_shift/trace_chains.py from the traced netlist",
        f"localparam int CHAINS = {width};",
        f"localparam int CYCLES = {cycles};",
    ]
    lengths = []
    inverts = []
    for index in range(width):
        chain = chains[f"{scan_out}[{index}]"]
        lengths.append(str(len(chain["flops"])))
        inverts.append(str(chain["inversions"] % 2))
    # flat vectors, chain 0 in the lowest bits
    packed = ", ".join("32'd" + length for length in reversed(lengths))
    lines.append(f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{packed}}};")
    lines.append(f"localparam logic [CHAINS-1:0] INVERTS = {width}'b{''.join(reversed(inverts))};")
    Path(args.params).write_text("\n".join(lines) + "\n")

    lines = ["// Generated by checks/scan_shift/trace_chains.py from the netlist ports"]
    clocks = args.clocks.split(",")
    held = dict(item.split("=") for item in args.hold.split(",") if item)
    pins = []
    for port in module.port_order:
        name = port.lstrip("\\")
        direction, msb, lsb = module.ports[port]
        if port in clocks:
            pins.append(f"    .{name} (shift_clock)")
        elif port == args.scan_en:
            pins.append(f"    .{name} (1'b1)")
        elif port == scan_in:
            pins.append(f"    .{name} (scan_in)")
        elif port == scan_out:
            pins.append(f"    .{name} (scan_out)")
        elif port in held:
            width = 1 if msb is None else abs(msb - lsb) + 1
            pins.append(f"    .{name} ({width}'d{int(held[port])})")
        elif direction == "input":
            pins.append(f"    .{name} ('0)")
        else:
            pins.append(f"    .{name} ()")
    lines.append(f"{top} dut (")
    lines.append(",\n".join(pins))
    lines.append(");")
    Path(args.dut).write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a netlist")
    parser.add_argument("--netlist", nargs="+", required=True)
    parser.add_argument("--cells", nargs="+", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clocks", required=True)
    parser.add_argument("--hold", default="", help="inputs held at other values than 0, as name=value,...")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-en", default="scan_en")
    parser.add_argument("--extra", type=int, default=64, help="cycles beyond twice the longest chain")
    parser.add_argument("--params", required=True)
    parser.add_argument("--dut", required=True)
    parser.add_argument("--stubs", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    cells = {}
    for path in args.cells:
        parse_file(path, cells, ports_only=True)
    modules = {}
    for path in args.netlist:
        parse_file(path, modules)
    for name in list(modules):
        if name in cells:
            raise NetlistError(f"netlist module {name} has the name of a cell model")
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in the netlist")

    names = {"scan_in": args.scan_in, "scan_out": args.scan_out, "scan_en": args.scan_en}
    design = Design(modules, cells, names)
    top = modules[args.top]
    for port in (args.scan_in, args.scan_out, args.scan_en):
        if port not in top.ports:
            raise NetlistError(f"{args.top} has no port {port}")
    for port in args.clocks.split(",") + [item.split("=")[0] for item in args.hold.split(",") if item]:
        if port not in top.ports or top.ports[port][0] != "input":
            raise NetlistError(f"{args.top} has no input {port}")

    chains, _, _ = design.summary(args.top)
    report = []
    faults = []

    # chains of the top and of every module below it
    for module_name in [args.top] + sorted(m for m in design.summaries if m != args.top):
        module_chains = design.summaries[module_name][0]
        report.append(f"Chains of {module_name}")
        for index in range(len(module_chains)):
            out_bit = f"{args.scan_out}[{index}]"
            chain = module_chains[out_bit]
            expected = f"{args.scan_in}[{index}]"
            parts = " -> ".join(f"{label} ({count})" if not label == "flops" else f"{count} own flops"
                                for label, count in reversed(chain["parts"]) if count or label != "flops")
            polarity = "inverted" if chain["inversions"] % 2 else "true"
            if chain["fault"]:
                faults.append(f"{module_name} chain {index}: {chain['fault']}")
                report.append(f"  chain {index:2d}: BROKEN, {chain['fault']}, {len(chain['flops'])} flops traced back from {out_bit}")
                continue
            if chain["source"] != expected:
                faults.append(f"{module_name} chain {index}: {out_bit} is reached from {chain['source']}")
            report.append(f"  chain {index:2d}: {len(chain['flops']):6d} flops, {chain['inversions']:6d} inversions, "
                          f"{polarity:8s} {chain['source']} -> {parts} -> {out_bit}")

        # every scan flop sits on exactly one chain
        own, lower = design.flop_count(module_name)
        on_chain = {}
        for chain in module_chains.values():
            for flop in chain["flops"]:
                on_chain[flop] = on_chain.get(flop, 0) + 1
        missing = [flop for flop in own if flop not in on_chain]
        repeated = [flop for flop, count in on_chain.items() if count > 1]
        report.append(f"  scan flops: {len(own)} own, {sum(1 for f in own if f in on_chain)} on chains")
        for flop in missing[:20]:
            faults.append(f"{module_name}: {flop} is on no chain")
        if len(missing) > 20:
            faults.append(f"{module_name}: {len(missing) - 20} more flops are on no chain")
        for flop in repeated[:20]:
            faults.append(f"{module_name}: {flop} is on more than one chain")
        for instance, cell in lower:
            inner = design.summaries[cell][0]
            for out_bit in inner:
                used = sum(1 for chain in module_chains.values()
                           for label, _ in chain["parts"] if label == f"{instance} chain {bit_index(out_bit)}")
                if used != 1:
                    faults.append(f"{module_name}: {instance} {out_bit} is used by {used} chains")

        enable = design.enable_faults(module_name)
        report.append(f"  scan enable: {len(enable)} scan flops, clock gates or blocks not driven by {args.scan_en}")
        faults += enable[:20]
        if len(enable) > 20:
            faults.append(f"{module_name}: {len(enable) - 20} more scan enable faults")
        report.append("")

    if design.physical:
        report.append("Cells without a model and without pins (physical only): " + ", ".join(sorted(design.physical)))
    Path(args.stubs).write_text(
        "// Generated by checks/scan_shift/trace_chains.py: empty physical-only cells\n"
        + "".join(f"module {cell} ();\nendmodule\n" for cell in sorted(design.physical)))

    write_bench(design, args.top, chains, args)

    report.append("")
    for fault in faults:
        report.append(f"FAULT {fault}")
    report.append("STRUCTURE " + ("FAIL" if faults else "PASS"))
    Path(args.report).write_text("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (NetlistError, OSError, KeyError, ValueError, IndexError) as error:
        print(f"ERROR trace_chains: {error}", file=sys.stderr)
        sys.exit(2)
