#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# scan_chains.py  Scan chain walker for gate-level netlists
# -----------------------------------------------------------------------------

import argparse
import re
import sys
from pathlib import Path

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S",
    re.S)
SIMPLE_NAME = re.compile(r"^[A-Za-z_][A-Za-z0-9_$]*$")

SCAN_FLOP = re.compile(r"^SDFH")
BUFFER = re.compile(r"^(BUF|HB\d)")
INVERTER = re.compile(r"^(INV|CKINV)")
CLOCK_GATE = re.compile(r"^ICG")
# clk_axi is clk gated on every second pulse; its buffer is the root of its own chain.
DIVIDED_CLOCK = re.compile(r"u_clock_divider.u_clock_buffer$")
FIRST_STAGE = re.compile(r"_sync[./]stage1_q")

KEYWORDS_SKIPPED = {"logic", "wire", "reg", "signed", "unsigned", "var", "tri"}


class NetlistError(Exception):
    pass


# =============================================================================
# Parsing
# =============================================================================
class Module:
    def __init__(self, name, source):
        self.name = name
        self.source = source
        self.ports = []           # (name, direction) in declaration order
        self.widths = {}          # name -> (msb, lsb) for vectors
        self.instances = {}       # name -> (master, {pin: [bits]})
        self.assigns = []         # (lhs bits, rhs bits)
        self.text = None

    def direction(self, port):
        for name, direction in self.ports:
            if name == port:
                return direction
        return None

    def bits(self, name):
        if name in self.widths:
            msb, lsb = self.widths[name]
            step = -1 if msb >= lsb else 1
            return [f"{name}[{i}]" for i in range(msb, lsb + step, step)]
        return [name]


def net_name(token):
    if token.startswith("\\"):
        body = token[1:]
        if SIMPLE_NAME.match(body):
            return body
        return token
    return token


def constant_bits(token):
    size, _, value = token.partition("'")
    base = value.lstrip("sS")[0].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(size) if size else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        number = int(digits)
        text = format(number, f"0{width}b")[-width:]
    else:
        text = ""
        for digit in digits:
            if digit in "xz?":
                text += digit.replace("?", "z") * per_digit
            else:
                text += format(int(digit, 16), f"0{per_digit}b")
        text = text.rjust(width, text[0] if text and text[0] in "xz" else "0")[-width:]
    return [f"'{bit}" for bit in text]


class Parser:
    def __init__(self, text, source):
        self.tokens = [t for t in TOKEN.findall(text) if not t.startswith(("//", "/*"))]
        self.position = 0
        self.source = source

    def peek(self, offset=0):
        index = self.position + offset
        return self.tokens[index] if index < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError(f"{self.source}: unexpected end of file")
        if expected is not None and token != expected:
            raise NetlistError(f"{self.source}: expected '{expected}', found '{token}' "
                               f"at token {self.position}")
        self.position += 1
        return token

    def skip_to(self, stop):
        depth = 0
        while True:
            token = self.take()
            if token in "([{":
                depth += 1
            elif token in ")]}":
                depth -= 1
            elif token == stop and depth <= 0:
                return

    def range_value(self):
        self.take("[")
        msb = self.take()
        self.take(":")
        lsb = self.take()
        self.take("]")
        if msb.isdigit() and lsb.isdigit():
            return int(msb), int(lsb)
        return None

    def modules(self, ports_only=False):
        while self.peek() is not None:
            token = self.take()
            if token in ("module", "macromodule"):
                yield self.module(ports_only)
            elif token == "primitive":
                while self.take() != "endprimitive":
                    pass

    def module(self, ports_only):
        module = Module(net_name(self.take()), self.source)
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        if self.peek() == "(":
            self.take()
            self.port_list(module)
        self.take(";")
        if ports_only:
            self.port_declarations(module)
            return module
        while True:
            token = self.take()
            if token == "endmodule":
                break
            if token in ("input", "output", "inout"):
                self.declaration(module, token, ";")
            elif token in ("wire", "reg", "logic", "tri", "supply0", "supply1"):
                self.net_declaration(module)
            elif token == "assign":
                lhs = self.expression(module)
                self.take("=")
                rhs = self.expression(module)
                self.take(";")
                module.assigns.append((lhs, rhs))
            elif token == ";":
                continue
            elif SIMPLE_NAME.match(token) or token.startswith("\\"):
                self.instance(module, net_name(token))
            else:
                raise NetlistError(f"{self.source}: unparsed text '{token}' in module {module.name}")
        return module

    def port_declarations(self, module):
        # Models are read for their port directions only
        skipped = {"function": "endfunction", "task": "endtask", "specify": "endspecify"}
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in skipped:
                while self.take() != skipped[token]:
                    pass
            elif token in ("input", "output", "inout"):
                self.declaration(module, token, ";")

    def port_list(self, module):
        # ANSI headers declare directions here; plain headers only list names.
        while True:
            token = self.take()
            if token == ")":
                return
            if token in ("input", "output", "inout"):
                self.declaration(module, token, ")", header=True)
                return

    def declaration(self, module, direction, stop, header=False):
        width = None
        while True:
            token = self.peek()
            if token in KEYWORDS_SKIPPED:
                self.take()
            elif token == "[":
                width = self.range_value()
            elif token in ("input", "output", "inout") and header:
                self.take()
                direction = token
                width = None
            elif token == ",":
                self.take()
            elif token == stop:
                self.take()
                return
            elif token == ";" and header:
                return
            else:
                name = net_name(self.take())
                module.ports.append((name, direction))
                if width:
                    module.widths[name] = width
                while self.peek() == "[":
                    self.range_value()

    def net_declaration(self, module):
        width = None
        while True:
            token = self.take()
            if token == ";":
                return
            if token == "[":
                self.position -= 1
                width = self.range_value()
            elif token in KEYWORDS_SKIPPED or token == ",":
                continue
            elif token == "=":
                self.skip_to(";")
                return
            else:
                if width:
                    module.widths[net_name(token)] = width

    def expression(self, module):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits += self.expression(module)
                token = self.take()
                if token == "}":
                    return bits
                if token != ",":
                    raise NetlistError(f"{self.source}: unparsed concatenation near '{token}'")
        if "'" in token:
            return constant_bits(token)
        name = net_name(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{name}[{i}]" for i in range(high, low + step, step)]
            self.take("]")
            return [f"{name}[{high}]"]
        return module.bits(name)

    def instance(self, module, master):
        if self.peek() == "#":
            self.take()
            self.take("(")
            self.skip_to(")")
        name = net_name(self.take())
        self.take("(")
        pins = {}
        while True:
            token = self.take()
            if token == ")":
                break
            if token == ",":
                continue
            if token != ".":
                raise NetlistError(f"{self.source}: instance {name} connects by order")
            pin = net_name(self.take())
            self.take("(")
            if self.peek() == ")":
                self.take()
                continue
            pins[pin] = self.expression(module)
            self.take(")")
        self.take(";")
        module.instances[name] = (master, pins)


def read_modules(path, ports_only=False, keep_text=False):
    text = Path(path).read_text()
    parser = Parser(text, str(path))
    modules = {}
    for module in parser.modules(ports_only):
        modules[module.name] = module
    if keep_text:
        # Keep each module's own source text for the model file
        starts = [m.start() for m in re.finditer(r"^\s*module\s", text, re.M)]
        for start in starts:
            match = re.match(r"\s*module\s+(\\?\S+?)\s*[(;#]", text[start:])
            end = text.find("endmodule", start)
            if match and end >= 0:
                name = net_name(match.group(1))
                if name in modules:
                    modules[name].text = text[start:end + len("endmodule")].strip() + "\n"
    return modules


# =============================================================================
# Connectivity
# =============================================================================
class Level:
    """One module of the netlist with its drivers resolved."""

    def __init__(self, module, library):
        self.module = module
        self.library = library
        self.drivers = {}
        for port, direction in module.ports:
            if direction == "input":
                for bit in module.bits(port):
                    self.drivers[bit] = ("port", bit)
        for lhs, rhs in module.assigns:
            for left, right in zip(lhs, rhs):
                self.drivers[left] = ("assign", right)
        for name, (master, pins) in module.instances.items():
            cell = library.get(master)
            if cell is None:
                continue
            for pin, bits in pins.items():
                if cell.direction(pin) != "output":
                    continue
                pin_bits = cell.bits(pin)
                for pin_bit, bit in zip(pin_bits, bits[-len(pin_bits):]):
                    if not bit.startswith("'"):
                        self.drivers[bit] = (name, pin_bit)

    def pin_net(self, instance, pin_bit):
        """Net on one pin bit (A, or scan_in[3]) of an instance, or None."""
        master, pins = self.module.instances[instance]
        base = pin_bit.split("[")[0]
        bits = pins.get(base)
        if not bits:
            return None
        cell = self.library.get(master)
        pin_bits = cell.bits(base) if cell else [base]
        if pin_bit not in pin_bits or len(bits) < len(pin_bits):
            return None
        return bits[len(bits) - len(pin_bits) + pin_bits.index(pin_bit)]


class Walker:
    def __init__(self, modules, library, stubs):
        self.modules = modules
        self.library = library
        self.stubs = stubs
        self.levels = {}
        self.chains = {}
        self.clock_memo = {}
        self.faults = []

    def level(self, name):
        if name not in self.levels:
            self.levels[name] = Level(self.modules[name], self.library)
        return self.levels[name]

    # ---- Clock roots
    def clock_root(self, level_name, net):
        """Trace a clock net back through buffers, inverters and clock gates to
        a port or to the first other driver. Returns (root, inverted), where
        root is ("port", name), ("net", path, pin) or a fault kind."""
        level = self.level(level_name)
        path = []
        inverted = 0
        root = None
        for _ in range(256):
            if net is None or net.startswith("'"):
                root = ("constant", str(net))
                break
            if (level_name, net) in self.clock_memo:
                root, more = self.clock_memo[(level_name, net)]
                inverted ^= more
                break
            path.append((net, inverted))
            driver = level.drivers.get(net)
            if driver is None:
                root = ("undriven", net)
                break
            if driver[0] == "port":
                root = ("port", net)
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            master = level.module.instances[instance][0]
            if DIVIDED_CLOCK.search(plain(instance)):
                root = ("net", (net,), f"{plain(instance)}/{pin}")
                break
            if BUFFER.match(master) and pin == "Y":
                net = level.pin_net(instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                net = level.pin_net(instance, "A")
                inverted ^= 1
            elif CLOCK_GATE.match(master) and pin == "GCLK":
                net = level.pin_net(instance, "CLK")
            else:
                root = ("net", (net,), f"{plain(instance)}/{pin}")
                break
        else:
            root = ("loop", net)
        for step_net, step_inverted in path:
            self.clock_memo[(level_name, step_net)] = (root, inverted ^ step_inverted)
        return root, inverted

    def outer_root(self, level_name, instance, root):
        """Clock root of a block's chain as seen from the level above."""
        (kind, *rest), edge = root
        if kind == "port":
            outer, more = self.clock_root(level_name, self.level(level_name).pin_net(instance, rest[0]))
            return outer, edge ^ more
        if kind == "net":
            path, pin = rest
            return ("net", (instance,) + path, f"{instance}.{pin}"), edge
        return root

    # ---- Chains of one module
    def module_chains(self, name):
        if name in self.chains:
            return self.chains[name]
        level = self.level(name)
        module = level.module
        if module.direction("scan_out") != "output" or module.direction("scan_in") != "input":
            raise NetlistError(f"module {name} has no scan_in and scan_out ports")
        outputs = module.bits("scan_out")
        inputs = module.bits("scan_in")
        if len(outputs) != len(inputs):
            raise NetlistError(f"module {name} has {len(inputs)} scan inputs "
                               f"and {len(outputs)} scan outputs")
        chains = []
        on_chain = {}
        for index, out_bit in enumerate(reversed(outputs)):
            chain = self.walk(name, level, out_bit, inputs[outputs.index(out_bit)], on_chain)
            chain["index"] = index
            chains.append(chain)

        # Scan flops and scanned blocks left off every chain
        unstitched = []
        for instance, (master, _) in module.instances.items():
            block = (self.modules.get(master) or self.stubs.get(master))
            block = block and block.direction("scan_in")
            if (SCAN_FLOP.match(master) or block) and instance not in on_chain:
                unstitched.append(plain(instance))
        if unstitched:
            listed = ", ".join(unstitched[:5]) + (", ..." if len(unstitched) > 5 else "")
            self.faults.append(f"{name}: {len(unstitched)} scan flops or blocks are on no "
                               f"chain ({listed})")
        for instance, count in on_chain.items():
            if count > 1:
                self.faults.append(f"{name}: {plain(instance)} is on {count} chains")
        self.chains[name] = chains
        return chains

    def walk(self, name, level, out_bit, in_bit, on_chain):
        module = level.module
        label = f"{name} {out_bit}"
        elements = []
        inverted = 0
        length = 0
        start = None
        seen = set()
        net = out_bit
        while True:
            if net is None:
                self.faults.append(f"{label}: open scan input, {length} flops back from "
                                   f"the scan output")
                break
            if net.startswith("'"):
                self.faults.append(f"{label}: tied to {net[1:]}, {length} flops back from "
                                   f"the scan output")
                break
            if net in seen:
                self.faults.append(f"{label}: loops at net {net}")
                break
            seen.add(net)
            driver = level.drivers.get(net)
            if driver is None:
                self.faults.append(f"{label}: net {net} has no driver, {length} flops back "
                                   f"from the scan output")
                break
            if driver[0] == "port":
                if net == in_bit:
                    start = net
                else:
                    self.faults.append(f"{label}: starts at input port {net}, not at {in_bit}")
                break
            if driver[0] == "assign":
                net = driver[1]
                continue
            instance, pin = driver
            master = module.instances[instance][0]
            if BUFFER.match(master) and pin == "Y":
                net = level.pin_net(instance, "A")
            elif INVERTER.match(master) and pin == "Y":
                net = level.pin_net(instance, "A")
                inverted ^= 1
            elif SCAN_FLOP.match(master) and pin == "QN":
                root = self.clock_root(name, level.pin_net(instance, "CLK"))
                elements.append(("flop", instance, 1, root))
                on_chain[instance] = on_chain.get(instance, 0) + 1
                length += 1
                inverted ^= 1
                net = level.pin_net(instance, "SI")
            elif master in self.modules and pin.startswith("scan_out"):
                inner = self.module_chains(master)
                pin_bits = self.modules[master].bits("scan_out")
                chain = inner[len(pin_bits) - 1 - pin_bits.index(pin)]
                on_chain[instance] = on_chain.get(instance, 0) + 1
                if chain["start"] is None:
                    self.faults.append(f"{label}: passes through the broken chain of {instance}")
                    break
                root = self.outer_root(name, instance, chain["root"])
                elements.append(("block", instance, chain["length"], root))
                length += chain["length"]
                inverted ^= chain["inverted"]
                net = level.pin_net(instance, chain["start"])
            elif master in self.stubs and pin.startswith("scan_out"):
                root = self.clock_root(name, level.pin_net(instance, "clk"))
                elements.append(("stub", instance, 0, root))
                on_chain[instance] = on_chain.get(instance, 0) + 1
                pin_bits = self.stubs[master].bits("scan_out")
                net = level.pin_net(instance, self.stubs[master].bits("scan_in")[pin_bits.index(pin)])
            else:
                self.faults.append(f"{label}: passes through {master} {plain(instance)} pin {pin}, "
                                   f"{length} flops back from the scan output")
                break

        elements.reverse()
        chain = {"start": start, "end": out_bit, "length": length, "inverted": inverted,
                 "elements": elements, "root": None}
        if start is None:
            return chain
        if not elements:
            self.faults.append(f"{label}: holds no flop")
            return chain

        # One clock root and one edge for the whole chain
        roots = {}
        for _, _, count, (root, edge) in elements:
            key = (root, edge)
            roots[key] = roots.get(key, 0) + count
        if len(roots) != 1:
            listed = ", ".join(
                f"{describe(root)}{' inverted' if edge else ''} ({count} flop{'s' * (count > 1)})"
                for (root, edge), count in roots.items())
            self.faults.append(f"{label}: mixes clocks: {listed}")
        chain["root"] = max(roots.items(), key=lambda item: item[1])[0]
        for root, _ in roots:
            if root[0] not in ("port", "net"):
                self.faults.append(f"{label}: clock {describe(root)}")

        # Synchronizer first stages never belong on a chain
        for kind, instance, _, _ in elements:
            if kind == "flop" and FIRST_STAGE.search(instance):
                where = "ends on" if instance == elements[-1][1] else "holds"
                self.faults.append(f"{label}: {where} synchronizer first stage {plain(instance)}")
        return chain


def plain(name):
    return name[1:] if name.startswith("\\") else name


def describe(root):
    if root[0] == "port":
        return root[1]
    if root[0] == "net":
        return root[2]
    return f"{root[0]} net {root[1]}"


def escaped(name):
    if name.startswith("\\"):
        return name + " "
    if SIMPLE_NAME.match(name.split("[")[0]):
        return name
    return "\\" + name + " "


# =============================================================================
# Bench files
# =============================================================================
def stub_text(module):
    """A block that is not linked passes scan_in straight to scan_out."""
    names = ", ".join(port for port, _ in module.ports)
    lines = [f"module {module.name} ({names});"]
    for port, direction in module.ports:
        width = module.widths.get(port)
        vector = f" [{width[0]}:{width[1]}]" if width else ""
        lines.append(f"  {direction}{vector} {port};")
    for port, direction in module.ports:
        if direction == "output":
            value = "scan_in" if port == "scan_out" else "'0"
            lines.append(f"  assign {port} = {value};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


BENCH_INPUTS = {"clk": "clk", "clk_ref": "clk_ref", "scan_en": "scan_en",
                "test_mode": "test_mode", "scan_in": "scan_in"}


def dut_instance(module, chains):
    lines = [f"{module.name} dut ("]
    connections = []
    for port, direction in module.ports:
        if port in BENCH_INPUTS and direction == "input":
            value = BENCH_INPUTS[port]
        elif port == "scan_out":
            value = "scan_out"
        elif direction == "input" and port.endswith("rst_n"):
            value = "reset_n"
        elif direction == "input":
            value = "'0"
        else:
            value = ""
        connections.append(f"  .{port:<16} ({value})")
    lines.append(",\n".join(connections))
    lines.append(");")
    lines.append("")
    for chain in chains:
        root, edge = chain["root"]
        if root[0] == "port":
            if root[1] not in ("clk", "clk_ref"):
                raise NetlistError(f"chain {chain['index']} is clocked from port {root[1]}, "
                                   f"which the bench does not drive")
            source = root[1]
        else:
            source = ".".join(["dut"] + [escaped(part) for part in root[1]])
        invert = "~" if edge else ""
        lines.append(f"assign chain_clock[{chain['index']}] = {invert}{source};")
    return "\n".join(lines) + "\n"


def bench_parameters(chains, source):
    count = len(chains)
    lengths = ", ".join(str(chain["length"]) for chain in chains)
    inverted = ", ".join(str(chain["inverted"]) for chain in chains)
    clocks = ", ".join(f'"{describe(chain["root"][0])}"' for chain in chains)
    return (f"// Written by tests/scan/scan_chains.py from {source}\n"
            f"localparam int CHAINS = {count};\n"
            f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
            f"localparam bit CHAIN_INVERTED [CHAINS] = '{{{inverted}}};\n"
            f"localparam string CHAIN_CLOCK [CHAINS] = '{{{clocks}}};\n")


def report(walker, top, chains, netlists):
    lines = [f"Scan chains of {top}", ""]
    lines += [f"netlist  {path}" for path in netlists]
    lines.append("")
    lines.append(f"{'chain':<6} {'length':>8} {'inverted':>9}  {'clock':<40} first / last element")
    for chain in chains:
        clock = "none"
        if chain["root"]:
            root, edge = chain["root"]
            clock = describe(root) + (" inverted" if edge else "")
        elements = chain["elements"]
        first = plain(elements[0][1]) if elements else "-"
        last = plain(elements[-1][1]) if elements else "-"
        lines.append(f"{chain['index']:<6} {chain['length']:>8} {chain['inverted']:>9}  "
                     f"{clock:<40} {first} / {last}")
        for kind, instance, count, _ in elements:
            if kind in ("block", "stub"):
                shown = "block" if kind == "block" else "pass-through"
                lines.append(f"{'':<6} {count:>8} {'':>9}  {'':<40} {shown} {instance}")
    lines.append("")
    for fault in walker.faults:
        lines.append(f"FAULT {fault}")
    lines.append("CHAINS " + ("FAIL" if walker.faults else "PASS"))
    return "\n".join(lines) + "\n"


# =============================================================================
# Main
# =============================================================================
def main():
    parser = argparse.ArgumentParser(description="Walk the scan chains of a netlist.")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True,
                        help="gate-level netlist; the first holds the top")
    parser.add_argument("--block", action="append", default=[],
                        help="netlist of a block that stands in as a scan pass-through")
    parser.add_argument("--cells", required=True, help="cell models written from the Liberty")
    parser.add_argument("--models", action="append", default=[],
                        help="hand-written models, which take precedence over --cells")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    for name in ("chains.rpt", "cells.v", "scan_chains.svh", "scan_dut.svh"):
        (out / name).unlink(missing_ok=True)

    modules = {}
    for path in args.netlist:
        for name, module in read_modules(path).items():
            if name in modules and modules[name].instances and not module.instances:
                continue
            modules[name] = module
    if args.top not in modules:
        raise NetlistError(f"no module {args.top} in {args.netlist[0]}")

    stubs = {}
    for path in args.block:
        for name, module in read_modules(path, ports_only=True).items():
            if name not in modules:
                stubs[name] = module

    hand_written = {}
    for path in args.models:
        hand_written.update(read_modules(path, ports_only=True))
    generated = read_modules(args.cells, ports_only=True, keep_text=True)
    library = dict(generated)
    library.update(hand_written)
    library.update(stubs)
    library.update(modules)

    # Models of the cells in use
    used = set()
    for module in modules.values():
        for master, _ in module.instances.values():
            used.add(master)
    missing = sorted(master for master in used if master not in library)
    if missing:
        raise NetlistError("no model for " + ", ".join(missing))
    with open(out / "cells.v", "w") as cells:
        cells.write("// Written by tests/scan/scan_chains.py from the kit's Liberty\n")
        for master in sorted(used):
            if master in stubs:
                cells.write(stub_text(stubs[master]) + "\n")
            elif master in generated and master not in hand_written and master not in modules:
                cells.write(generated[master].text + "\n")

    walker = Walker(modules, library, stubs)
    chains = walker.module_chains(args.top)

    text = report(walker, args.top, chains, args.netlist)
    (out / "chains.rpt").write_text(text)
    sys.stdout.write(text)
    if walker.faults:
        return 1
    (out / "scan_chains.svh").write_text(bench_parameters(chains, args.netlist[0]))
    (out / "scan_dut.svh").write_text(
        "// Written by tests/scan/scan_chains.py\n" + dut_instance(modules[args.top], chains))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NetlistError as error:
        print(f"FAULT {error}")
        print("CHAINS FAIL")
        sys.exit(1)
