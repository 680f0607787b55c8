#!/usr/bin/env python3
#------------------------------------------------------------------------------
# netlist_logic.py  Random-pattern logic values of a flat gate-level netlist
#------------------------------------------------------------------------------
# Reads a flat structural Verilog netlist and the Liberty files of its cells,
# and gives every net a signature: its value under a set of random patterns,
# with every register output, block output and input port as a free input.
# Two nets with equal signatures compute the same function of those inputs
# with high probability. The ECO generator uses it to find existing nets by
# the function that they carry; the equivalence proof of the result decides.
import gzip
import random
import re
import sys

PATTERNS = 4096
MASK = (1 << PATTERNS) - 1


#==============================================================================
# Liberty
#==============================================================================
def _open(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}      # pin -> function string, or None if stateful
        self.sequential = False


def read_liberty(paths):
    """Cells by name, each with its input pins and output functions."""
    cells = {}
    cell_re = re.compile(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)')
    pin_re = re.compile(r'^\s*pin\s*\(\s*"?([^")\s]+)"?\s*\)')
    dir_re = re.compile(r'^\s*direction\s*:\s*"?(\w+)"?')
    fun_re = re.compile(r'^\s*function\s*:\s*"([^"]*)"')
    seq_re = re.compile(r'^\s*(ff|latch|ff_bank|latch_bank|statetable|clock_gating_integrated_cell)\b')
    for path in paths:
        cell = None
        pin = None
        with _open(path) as handle:
            for line in handle:
                match = cell_re.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), Cell(match.group(1)))
                    pin = None
                    continue
                if cell is None:
                    continue
                match = pin_re.match(line)
                if match:
                    pin = match.group(1)
                    continue
                if seq_re.match(line):
                    cell.sequential = True
                    continue
                match = dir_re.match(line)
                if match and pin is not None:
                    if match.group(1) == "input" and pin not in cell.inputs:
                        cell.inputs.append(pin)
                    elif match.group(1) == "output":
                        cell.outputs.setdefault(pin, None)
                    continue
                match = fun_re.match(line)
                if match and pin is not None and pin in cell.outputs:
                    cell.outputs[pin] = match.group(1)
    return cells


_TOKEN = re.compile(r"\s*(\(|\)|!|\*|\+|\^|&|\||'|[A-Za-z_][A-Za-z0-9_]*|[01])")


def compile_function(text):
    """A Liberty function as a Python expression over a dict v of pin values."""
    tokens = []
    position = 0
    while position < len(text):
        match = _TOKEN.match(text, position)
        if not match:
            if text[position:].strip() == "":
                break
            raise ValueError(f"cannot read function '{text}'")
        tokens.append(match.group(1))
        position = match.end()
    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        left = parse_xor()
        while peek() in ("+", "|"):
            take()
            left = f"({left} | {parse_xor()})"
        return left

    def parse_xor():
        left = parse_and()
        while peek() == "^":
            take()
            left = f"({left} ^ {parse_and()})"
        return left

    def parse_and():
        left = parse_unary()
        while peek() in ("*", "&") or (peek() not in (None, ")", "+", "|", "^")):
            if peek() in ("*", "&"):
                take()
            left = f"({left} & {parse_unary()})"
        return left

    def parse_unary():
        if peek() == "!":
            take()
            return f"(M ^ {parse_unary()})"
        if peek() == "(":
            take()
            inner = parse_or()
            take()
            term = inner
        else:
            token = take()
            term = {"0": "0", "1": "M"}.get(token, f"v[{token!r}]")
        while peek() == "'":
            take()
            term = f"(M ^ {term})"
        return term

    expression = parse_or()
    return eval(f"lambda v, M: {expression}")


#==============================================================================
# Verilog netlist
#==============================================================================
class Instance:
    __slots__ = ("name", "master", "pins")

    def __init__(self, name, master, pins):
        self.name = name
        self.master = master
        self.pins = pins


def _name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].split()[0]
    return text


def _bits(text, widths):
    """The single-bit nets of a connection expression."""
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        bits = []
        for part in _split_top(text[1:-1]):
            bits.extend(_bits(part, widths))
        return bits
    if re.fullmatch(r"\d+'[bB][01xz]+", text):
        return [f"1'b{c}" for c in text.split("'")[1][1:]]
    name = _name(text)
    rest = text[len(text.split()[0]):].strip() if text.startswith("\\") else ""
    match = re.fullmatch(r"([^\s\[]+)\s*\[(\d+)\]", text) if not text.startswith("\\") else None
    if match:
        return [f"{match.group(1)}[{match.group(2)}]"]
    match = re.fullmatch(r"([^\s\[]+)\s*\[(\d+):(\d+)\]", text) if not text.startswith("\\") else None
    if match:
        high, low = int(match.group(2)), int(match.group(3))
        step = -1 if high >= low else 1
        return [f"{match.group(1)}[{i}]" for i in range(high, low + step, step)]
    if rest.startswith("["):
        return [f"{name}{rest.replace(' ', '')}"]
    if name in widths:
        high, low = widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]
    return [name]


def _split_top(text):
    parts, depth, current = [], 0, ""
    for char in text:
        if char == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += char in "({"
        depth -= char in ")}"
        current += char
    if current.strip():
        parts.append(current)
    return parts


def read_netlist(path, top=None):
    """Ports (name -> direction), instances and assigns of the top module."""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.split(r"\bmodule\s+", text)[1:]
    chosen = None
    for module in modules:
        name = module.split("(")[0].split()[0]
        if top is None or name == top:
            chosen = module
            top = name
    if chosen is None:
        raise SystemExit(f"netlist_logic: no module {top} in {path}")
    body = chosen.split(";", 1)[1].rsplit("endmodule", 1)[0]
    widths, ports, assigns, instances = {}, {}, [], []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        head = statement.split()[0]
        if head in ("input", "output", "inout", "wire"):
            match = re.match(r"(\w+)\s*(\[(\d+):(\d+)\])?\s*(.*)$", statement, re.S)
            names = [_name(n) for n in match.group(5).split(",") if n.strip()]
            for name in names:
                if match.group(2):
                    widths[name] = (int(match.group(3)), int(match.group(4)))
                if head != "wire":
                    ports[name] = head
            continue
        if head == "assign":
            left, right = statement[len("assign"):].split("=", 1)
            assigns.append((left.strip(), right.strip()))
            continue
        match = re.match(r"(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise SystemExit(f"netlist_logic: cannot read '{statement[:80]}'")
        master, name, connections = match.group(1), _name(match.group(2)), match.group(3)
        pins = {}
        for connection in re.finditer(r"\.(\w+)\s*\(([^()]*)\)", connections):
            bits = _bits(connection.group(2), widths)
            pins[connection.group(1)] = bits
        instances.append(Instance(name, master, pins))
    port_bits = {}
    for name, direction in ports.items():
        for bit in _bits(name, widths):
            port_bits[bit] = direction
    assign_bits = []
    for left, right in assigns:
        for l, r in zip(_bits(left, widths), _bits(right, widths)):
            assign_bits.append((l, r))
    return top, port_bits, instances, assign_bits


#==============================================================================
# Signatures
#==============================================================================
class Logic:
    """Signatures of every net of a flat netlist."""

    def __init__(self, netlist, libs, seed=1, sparse=()):
        # sparse: (regex, k) pairs; a free input whose name matches is 1 in
        # one pattern of 2**k, so that wide decodes of it are seen.
        self.sparse = [(re.compile(pattern), k) for pattern, k in sparse]
        self.top, self.ports, self.instances, self.assigns = read_netlist(netlist)
        self.cells = read_liberty(libs)
        self.random = random.Random(seed)
        self.drivers = {}      # net -> (instance, pin)
        self.loads = {}        # net -> [(instance, pin)]
        self.by_name = {inst.name: inst for inst in self.instances}
        self.value = {"1'b0": 0, "1'b1": MASK}
        self.free = {}         # net -> description of the free input
        self._connect()
        self._evaluate()

    def _connect(self):
        for inst in self.instances:
            cell = self.cells.get(inst.master)
            for pin, bits in inst.pins.items():
                if not bits:
                    continue
                net = bits[0]
                if cell is not None and pin in cell.outputs:
                    self.drivers[net] = (inst, pin)
                elif cell is None and len(bits) == 1 and pin.lower() in ("q", "qn", "y", "z"):
                    self.drivers[net] = (inst, pin)
                else:
                    for bit_index, bit in enumerate(bits):
                        self.loads.setdefault(bit, []).append((inst, pin))

    def new_free(self, net, why):
        value = self.random.getrandbits(PATTERNS)
        for pattern, k in self.sparse:
            if pattern.fullmatch(net):
                for _ in range(k):
                    value &= self.random.getrandbits(PATTERNS)
        self.value[net] = value
        self.free[net] = why
        return value

    def _evaluate(self):
        # Free inputs: input ports, outputs of registers, blocks and macros.
        for net, direction in self.ports.items():
            if direction == "input":
                self.new_free(net, f"port {net}")
        unknown_outputs = {}
        for inst in self.instances:
            cell = self.cells.get(inst.master)
            if cell is None:
                # A block or macro: every bit it drives is free. Its output
                # pins are told from inputs by the nets that nothing else drives.
                unknown_outputs[inst.name] = inst
                continue
            if cell.sequential or any(f is None for f in cell.outputs.values()):
                state = self.random.getrandbits(PATTERNS)
                for pin in cell.outputs:
                    bits = inst.pins.get(pin, [])
                    if not bits:
                        continue
                    function = cell.outputs[pin] or ""
                    inverted = "N" in pin.upper()[1:] or function.strip().startswith("I") and "N" in function
                    self.value[bits[0]] = (MASK ^ state) if inverted else state
                    self.free[bits[0]] = f"{inst.master} {inst.name}/{pin}"
        driven = set(self.drivers) | set(self.value)
        for inst in unknown_outputs.values():
            for pin, bits in inst.pins.items():
                for bit in bits:
                    if bit not in driven and bit not in self.ports:
                        self.new_free(bit, f"{inst.master} {inst.name}/{pin}")
        # Combinational cells in dependence order
        functions = {}
        pending = []
        for inst in self.instances:
            cell = self.cells.get(inst.master)
            if cell is None or cell.sequential or any(f is None for f in cell.outputs.values()):
                continue
            pending.append(inst)
        waiting = {}
        count = {}
        ready = []
        for inst in pending:
            cell = self.cells[inst.master]
            missing = 0
            for pin in cell.inputs:
                bits = inst.pins.get(pin, [])
                if bits and bits[0] not in self.value:
                    missing += 1
                    waiting.setdefault(bits[0], []).append(inst)
            count[inst.name] = missing
            if missing == 0:
                ready.append(inst)
        assign_of = {}
        for left, right in self.assigns:
            assign_of.setdefault(right, []).append(left)

        def settle(net):
            for left in assign_of.get(net, []):
                if left not in self.value:
                    self.value[left] = self.value[net]
                    release(left)

        def release(net):
            for inst in waiting.pop(net, []):
                count[inst.name] -= 1
                if count[inst.name] == 0:
                    ready.append(inst)

        for net in list(self.value):
            settle(net)
            release(net)
        while ready:
            inst = ready.pop()
            cell = self.cells[inst.master]
            values = {}
            for pin in cell.inputs:
                bits = inst.pins.get(pin, [])
                values[pin] = self.value[bits[0]] if bits else 0
            for pin, function in cell.outputs.items():
                bits = inst.pins.get(pin, [])
                if not bits:
                    continue
                key = (inst.master, pin)
                if key not in functions:
                    functions[key] = compile_function(function)
                self.value[bits[0]] = functions[key](values, MASK) & MASK
                settle(bits[0])
                release(bits[0])
        self.unsettled = [name for name, missing in count.items() if missing]

    #---- Queries
    def matches(self, signature, nets=None):
        """Nets equal to a signature, and nets equal to its complement."""
        same, complement = [], []
        inverse = MASK ^ signature
        for net, value in (self.value.items() if nets is None else ((n, self.value[n]) for n in nets)):
            if net.startswith("1'b"):
                continue
            if value == signature:
                same.append(net)
            elif value == inverse:
                complement.append(net)
        return same, complement

    def register_state(self, pattern):
        """Signature of the state of the register whose name matches."""
        found = []
        for inst in self.instances:
            cell = self.cells.get(inst.master)
            if cell is None or not cell.sequential or not re.fullmatch(pattern, inst.name):
                continue
            for pin in cell.outputs:
                bits = inst.pins.get(pin)
                if bits:
                    value = self.value[bits[0]]
                    inverted = pin.upper().endswith("N")
                    found.append(MASK ^ value if inverted else value)
                    break
        if len(found) != 1:
            raise SystemExit(f"netlist_logic: {len(found)} registers match {pattern}")
        return found[0]


if __name__ == "__main__":
    logic = Logic(sys.argv[1], sys.argv[2:])
    print(f"{len(logic.value)} nets, {len(logic.free)} free, {len(logic.unsettled)} unsettled cells")
