#!/usr/bin/env python3
#------------------------------------------------------------------------------
# eco_map.py  Release 1.1 interrupt mapped onto the top's spare cells
#------------------------------------------------------------------------------
# Reads the routed base top (netlist and DEF) and writes the edits of the
# metal-only ECO as a Tcl file for the layout tool, with a report.
#
# The patch is written here by hand as gates of the spare kinds. Each input
# that comes from the existing design is named by the function that it must
# carry, in terms of ports and registers of the RTL. The existing net is found
# by that function (random-pattern signatures of the whole netlist), and of
# the nets that carry it, the one whose pins lie nearest the new gate is
# taken, so that only short leaf nets of buffer trees change. Each gate takes
# the nearest free spare of its kind, and each flop a spare flop clocked from
# the root of the register file's clock. The equivalence proof of the ECO
# netlist against the patched RTL decides whether the map is right.
import argparse
import glob
import math
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netlist_logic as nl  # noqa: E402

MASK = nl.MASK

#==============================================================================
# The patch
#==============================================================================
# Registers of the RTL that the ECO adds, with the suffix that synthesis gives
# a register, so that the equivalence checker and the benches find them.
FLOPS = {
    "S": "u_axi_regs.hold_sample_q$_DFF_P_",
    "R": "u_axi_regs.irq_status_q[2]$_DFF_P_",
    "E": "u_axi_regs.irq_enable_q[2]$_DFFE_PP_",
}

# Gates: name, spare kind, {input pin: source}, output net. A source is an
# existing function (@name), an ECO net (n_*), or the tie of the spare's own
# group (tie). The flop's outputs are QN (the register's complement).
#
#   hold_sample_q  <= rst & hold
#   irq_status_q[2]<= rst & (alarm_event ? ~hold
#                            : hold_sample_q & ~hold | irq_status_q[2] & ~clear2)
#                   = rst & (~hold & (alarm_event | hold_sample_q)
#                            | ~alarm_event & irq_status_q[2] & ~clear2)
#   irq_enable_q[2]<= write_enable ? rst & wdata[2] : irq_enable_q[2]
#   irq_q          <= old_irq_d | (rst & irq_status_q[2] & irq_enable_q[2])
#   rdata_q[2]     <= old_rdata_d | (~read_done & (word2 & status2 | word3 & enable2))
# hold, which comes from the clk side, passes at most three gates.
GATES = [
    # sampler
    ("g_hold_n",   "inv",   {"A": "@hold"},                                   "n_hold_n"),
    ("g_sample_d", "nor2",  {"A": "@rst_n", "B": "n_hold_n"},                 "n_sample_d"),
    # RELEASE
    ("g_fall",     "aoi22", {"A1": "@alarm_event_n", "A2": "n_sample_qn",
                             "B1": "@hold", "B2": "tie"},                     "n_fall"),
    ("g_clear_n",  "nand2", {"A": "@write_status", "B": "@wdata2"},           "n_clear_n"),
    ("g_clear",    "inv",   {"A": "n_clear_n"},                               "n_clear"),
    ("g_keep",     "nor2",  {"A": "n_status_qn", "B": "n_clear"},             "n_keep"),
    ("g_next_n",   "aoi22", {"A1": "@alarm_event_n", "A2": "n_keep",
                             "B1": "n_fall", "B2": "tie"},                    "n_next_n"),
    ("g_status_d", "nor2",  {"A": "@rst_n", "B": "n_next_n"},                 "n_status_d"),
    # IRQ_ENABLE[2]
    ("g_enable",   "inv",   {"A": "n_enable_qn"},                             "n_enable"),
    ("g_wdata_n",  "inv",   {"A": "@wdata2"},                                 "n_wdata_n"),
    ("g_load",     "nor2",  {"A": "@rst_n", "B": "n_wdata_n"},                "n_load"),
    ("g_enable_dn", "oai22", {"A1": "@write_enable", "A2": "n_enable",
                              "B1": "@write_enable_n", "B2": "n_load"},      "n_enable_dn"),
    ("g_enable_d", "inv",   {"A": "n_enable_dn"},                             "n_enable_d"),
    # axi_irq
    ("g_both",     "nor2",  {"A": "n_status_qn", "B": "n_enable_qn"},         "n_both"),
    ("g_irq_n",    "aoi22", {"A1": "@irq_d_old", "A2": "tie",
                             "B1": "@rst", "B2": "n_both"},                   "n_irq_n"),
    ("g_irq_d",    "inv",   {"A": "n_irq_n"},                                 "n_irq_d"),
    # read data bit 2
    ("g_status",   "inv",   {"A": "n_status_qn"},                             "n_status"),
    ("g_words",    "aoi22", {"A1": "@read_word2", "A2": "n_status",
                             "B1": "@read_word3", "B2": "n_enable"},         "n_words_n"),
    ("g_rdata_n",  "inv",   {"A": "@rdata_d_old"},                            "n_rdata_n"),
    ("g_rdata_d",  "oai22", {"A1": "n_rdata_n", "A2": "tie",
                             "B1": "@read_done", "B2": "n_words_n"},         "n_rdata_d"),
]

# Where synthesis left the word decodes only in complement, the read bit is
# formed from them and the flops' QN: an OAI22 gives the selected bit
# directly, and an inverter gives its complement to the OAI22 in front of
# rdata_q[2]. The inverter of the status QN is then not needed.
GATES_WORDS_N = [gate for gate in GATES if gate[0] not in ("g_status", "g_words")]
GATES_WORDS_N[GATES_WORDS_N.index(next(g for g in GATES_WORDS_N if g[0] == "g_rdata_n")):0] = [
    ("g_words",    "oai22", {"A1": "@read_word2_n", "A2": "n_status_qn",
                             "B1": "@read_word3_n", "B2": "n_enable_qn"},    "n_words"),
    ("g_words_n",  "inv",   {"A": "n_words"},                                 "n_words_n"),
]


def uses(gates):
    """The existing functions that a set of gates reads."""
    return {source[1:] for gate in gates for source in gate[2].values() if source.startswith("@")}


# Gates on an existing register's D path go beside that register, so that
# the register's old paths gain no long wire (flat timing in run r30: the
# AXI read path into rdata_q[2] missed setup by 12.4 ps with these gates
# 39 um away, beside the new flops).
BESIDE = {
    "g_rdata_n": "u_axi_regs.rdata_q[2]$_DFF_P_",
    "g_rdata_d": "u_axi_regs.rdata_q[2]$_DFF_P_",
    "g_irq_n": "u_axi_regs.irq_q$_DFF_P_",
    "g_irq_d": "u_axi_regs.irq_q$_DFF_P_",
}

# Flop connections: D from an ECO net; QN drives an ECO net.
FLOP_PINS = {
    "S": ("n_sample_d", "n_sample_qn"),
    "R": ("n_status_d", "n_status_qn"),
    "E": ("n_enable_d", "n_enable_qn"),
}

# Existing flops whose D moves to an ECO net
REDIRECT = [
    ("u_axi_regs.irq_q$_DFF_P_", "D", "n_irq_d"),
    ("u_axi_regs.rdata_q[2]$_DFF_P_", "D", "n_rdata_d"),
]

# Spare kinds by master prefix; a group's tie is its tie cell of the level
# that its inputs are held at (high for NAND2 and AOI22, low for the rest).
KINDS = {"inv": ("inv1", "inv3"), "nor2": ("nor2",), "nand2": ("nand2",),
         "aoi22": ("aoi22",), "oai22": ("oai22",), "flop": ("flop",)}
TIE_HIGH = {"nand2", "aoi22"}
OUTPUT_PIN = {"flop": "QN"}


#==============================================================================
# Functions of existing nets
#==============================================================================
def word(logic, prefix, value):
    result = MASK
    for bit in range(2, 12):
        net = logic.value[f"{prefix}[{bit}]"]
        result &= net if (value >> (bit - 2)) & 1 else MASK ^ net
    return result


def functions(logic):
    """Each existing function that the patch reads, as a signature."""
    v = logic.value
    reg = logic.register_state
    rst = reg(r"u_reset\.axi_q\$.*")
    write_fire = v["axi_awvalid"] & v["axi_wvalid"] & reg(r"u_axi_regs\.write_ready_q\$.*")
    strobe = v["axi_wstrb[0]"]
    write_status = write_fire & word(logic, "axi_awaddr", 2) & strobe
    write_enable = (MASK ^ rst) | (write_fire & word(logic, "axi_awaddr", 3) & strobe)
    status = [reg(rf"u_axi_regs\.irq_status_q\[{i}\]\$.*") for i in range(2)]
    enable = [reg(rf"u_axi_regs\.irq_enable_q\[{i}\]\$.*") for i in range(2)]
    # read_done from the RTL's terms
    sent = reg(r"u_axi_regs\.sent_q\$.*")
    sent_write = reg(r"u_axi_regs\.sent_write_q\$.*")
    read_job = reg(r"u_axi_regs\.read_job_q\$.*")
    write_job = reg(r"u_axi_regs\.write_job_q\$.*")
    # read_done = (sensor_done & sent & ~sent_write) | (job_fail & read_job), with
    # sensor_done = request & (acknowledge_seen | ~active_seen) from the bridge
    # and job_fail = ~sent & (read_job | write_job) & ref_in_reset.
    active_seen = reg(r"u_sensor_bridge\.u_active_sync\.stage2_q\$.*")
    sensor_done = reg(r"u_sensor_bridge\.request_q\$.*") & \
        (reg(r"u_sensor_bridge\.u_acknowledge_sync\.stage2_q\$.*") | (MASK ^ active_seen))
    job_fail = (MASK ^ sent) & (read_job | write_job) & (MASK ^ active_seen)
    read_done = (sensor_done & sent & (MASK ^ sent_write)) | (job_fail & read_job)
    lane_hold = None
    for inst in logic.instances:
        if inst.master == "vde_lane" and "hold" in inst.pins:
            lane_hold = v[inst.pins["hold"][0]]
            break
    if lane_hold is None:
        raise SystemExit("eco_map: no lane instance with a hold pin")
    return {
        "hold": lane_hold,
        "rst": rst,
        "rst_n": MASK ^ rst,
        "alarm_event_n": MASK ^ reg(r"u_counters\.alarm_stretch_q\$.*"),
        "write_status": write_status,
        "wdata2": v["axi_wdata[2]"],
        "write_enable": write_enable,
        "write_enable_n": MASK ^ write_enable,
        "irq_d_old": rst & ((status[0] & enable[0]) | (status[1] & enable[1])),
        "read_word2": word(logic, "axi_araddr", 2),
        "read_word3": word(logic, "axi_araddr", 3),
        "read_word2_n": MASK ^ word(logic, "axi_araddr", 2),
        "read_word3_n": MASK ^ word(logic, "axi_araddr", 3),
        "read_done": read_done,
    }


#==============================================================================
# Layout places
#==============================================================================
def read_places(def_path):
    places, units = {}, 1000
    component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    with open(def_path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = int(line.split()[3])
            match = component.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)) / units, int(match.group(4)) / units, match.group(2))
    return places


def clock_root(logic, net):
    """The net at which a clock pin's net leaves the chain of buffers."""
    seen = 0
    while seen < 64:
        driver = logic.drivers.get(net)
        if driver is None:
            return net
        inst, _ = driver
        cell = logic.cells.get(inst.master)
        if cell is None or not re.match(r"(BUF|CKINV|INV|HB)", inst.master) or len(cell.inputs) != 1:
            return net
        net = inst.pins[cell.inputs[0]][0]
        seen += 1
    return net


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    logic = nl.Logic(args.netlist, args.lib, sparse=[(r"axi_(aw|ar)addr\[([4-9]|1[01])\]", 3)])
    # A second draw with dense address bits. The sparse draw hits the word
    # decodes, but it rarely sets several high address bits at once, so a
    # net that adds such a term to a function agreed with it there (the AXI
    # reset against an AO21 of it with a HOLD_OFF write, on the spares base of
    # the mended setup partition). A source must agree in both draws.
    dense = nl.Logic(args.netlist, args.lib, seed=2)
    places = read_places(args.def_path)
    wanted = functions(logic)
    wanted_dense = functions(dense)
    problems = []

    #---- Existing nets by function
    by_name = logic.by_name
    d_net = {}
    for flop, pin, _ in REDIRECT:
        inst = by_name.get(flop)
        if inst is None:
            raise SystemExit(f"eco_map: no register {flop} in the base netlist")
        d_net[flop] = inst.pins[pin][0]
    irq_old = d_net["u_axi_regs.irq_q$_DFF_P_"]
    rdata_old = d_net["u_axi_regs.rdata_q[2]$_DFF_P_"]
    if logic.value[irq_old] != wanted["irq_d_old"]:
        problems.append(f"irq_q's D ({irq_old}) does not carry the release 1.0 interrupt term")

    candidates = {}
    for net, value in logic.value.items():
        if not net.startswith("1'b"):
            candidates.setdefault(value, []).append(net)

    def usable(net):
        """Not a port's net, no block pin on it, not a spare's tie or a clock."""
        if net.startswith("spare_") or net in logic.ports or net.startswith("clknet"):
            return False
        entries = ([logic.drivers[net]] if net in logic.drivers else []) + logic.loads.get(net, [])
        return all(inst.master in logic.cells for inst, _ in entries)

    def tree_driven(net):
        driver = logic.drivers.get(net)
        return driver is not None and re.match(r"(BUF|INV|HB)", driver[0].master) is not None

    def tree_root(net):
        """The net at which a chain of buffers and inverters begins."""
        for _ in range(64):
            driver = logic.drivers.get(net)
            if driver is None or not re.match(r"(BUF|INV|HB)", driver[0].master):
                return net
            net = driver[0].pins["A"][0]
        return net

    def state_rooted(net):
        """A port's, register's or block's own net, or a buffer tree of it."""
        root = tree_root(net)
        driver = logic.drivers.get(root)
        if driver is None:
            return root in logic.ports
        cell = logic.cells.get(driver[0].master)
        return cell is None or cell.sequential

    def nets_with(name, signature):
        """Nets that carry a function in both draws. A function of a state
        alone is taken from that state's own buffer tree, since a gate can
        agree with it on every pattern and still differ (the AXI reset and
        an AO21 that adds a HOLD_OFF write to it). Where some are driven by
        buffers or inverters, only those: a leaf of a buffer tree rather
        than its root."""
        nets = [n for n in candidates.get(signature, [])
                if usable(n) and dense.value.get(n) == wanted_dense[name]]
        rooted = [n for n in nets if state_rooted(n)]
        nets = rooted or nets
        leaves = [n for n in nets if tree_driven(n)]
        return leaves or nets

    wanted["irq_d_old"] = logic.value[irq_old]
    wanted["rdata_d_old"] = logic.value[rdata_old]

    sources = {}
    for name, signature in wanted.items():
        nets = [irq_old] if name == "irq_d_old" else [rdata_old] if name == "rdata_d_old" else nets_with(name, signature)
        sources[name] = nets
    gates = GATES
    if not all(sources[name] for name in uses(GATES)) and all(sources[name] for name in uses(GATES_WORDS_N)):
        gates = GATES_WORDS_N
        print("eco_map: the word decodes stand in complement only; the read bit uses them so")
    for name in sorted(uses(gates)):
        if not sources[name]:
            problems.append(f"no existing net carries {name}")

    if problems:
        for problem in problems:
            print(f"eco_map: {problem}", file=sys.stderr)
        sys.exit(1)

    #---- Places of nets and registers
    def pin_places(net):
        found = []
        for inst, _ in [logic.drivers[net]] if net in logic.drivers else []:
            pass
        entries = ([logic.drivers[net]] if net in logic.drivers else []) + logic.loads.get(net, [])
        for inst, _ in entries:
            if inst.name in places and inst.master not in ("vde_lane", "vde_setup"):
                found.append(places[inst.name][:2])
        return found

    def distance(a, b):
        return math.hypot(a[0] - b[0], a[1] - b[1])

    #---- Spares
    spares = {}
    for name, (x, y, master) in places.items():
        match = re.fullmatch(r"spare_(\d+)_([a-z0-9]+)_(\d+)", name)
        if match:
            spares.setdefault(match.group(2), []).append((name, x, y, int(match.group(1))))
    axi_root = clock_root(logic, by_name["u_axi_regs.irq_q$_DFF_P_"].pins["CLK"][0])
    flop_spares = [s for s in spares.get("flop", [])
                   if clock_root(logic, by_name[s[0]].pins["CLK"][0]) == axi_root]
    if len(flop_spares) < len(FLOPS):
        sys.exit(f"eco_map: {len(flop_spares)} spare flops on the register file's clock, {len(FLOPS)} needed")

    # Flops go to the spare flops nearest the registers that they join.
    home = [places[n][:2] for n in ("u_axi_regs.irq_q$_DFF_P_", "u_axi_regs.irq_status_q[0]$_DFF_P_",
                                   "u_axi_regs.irq_enable_q[0]$_DFFE_PP_", "u_axi_regs.rdata_q[2]$_DFF_P_")]
    centre = (sum(p[0] for p in home) / len(home), sum(p[1] for p in home) / len(home))
    used = set()
    assignment = {}
    for key in ("R", "E", "S"):
        best = min((s for s in flop_spares if s[0] not in used), key=lambda s: distance(centre, s[1:3]))
        assignment[key] = best
        used.add(best[0])

    flop_centre = (sum(a[1] for a in assignment.values()) / len(assignment),
                   sum(a[2] for a in assignment.values()) / len(assignment))

    # Gates, the one with most placed neighbours first
    net_place = {}
    for key, (d, qn) in FLOP_PINS.items():
        net_place.setdefault(qn, []).append(assignment[key][1:3])
        net_place.setdefault(d, []).append(assignment[key][1:3])
    for flop, _, new_net in REDIRECT:
        net_place.setdefault(new_net, []).append(places[flop][:2])

    def anchor(gate):
        if gate[0] in BESIDE:
            return places[BESIDE[gate[0]]][:2], 1000
        _, _, inputs, output = gate
        points = list(net_place.get(output, []))
        for source in inputs.values():
            if source.startswith("n_"):
                points += net_place.get(source, [])
            # Existing nets are brought to the gates, so that the new logic
            # stays together beside its flops and only leaf nets grow.
        points.append(flop_centre)
        if len(points) == 1:
            return flop_centre, 0
        return (sum(p[0] for p in points) / len(points), sum(p[1] for p in points) / len(points)), len(points)

    gate_spare = {}
    remaining = list(gates)
    while remaining:
        remaining.sort(key=lambda g: -anchor(g)[1])
        gate = remaining.pop(0)
        place, _ = anchor(gate)
        kinds = KINDS[gate[1]]
        pool = [s for kind in kinds for s in spares.get(kind, []) if s[0] not in used]
        if not pool:
            sys.exit(f"eco_map: no free spare {gate[1]} for {gate[0]}")
        best = min(pool, key=lambda s: distance(place, s[1:3]))
        gate_spare[gate[0]] = best
        used.add(best[0])
        net_place.setdefault(gate[3], []).append(best[1:3])
        for source in gate[2].values():
            if source.startswith("n_"):
                net_place.setdefault(source, []).append(best[1:3])

    #---- Refinement
    # The first pass takes spares greedily, so chained gates can alternate
    # between two groups. Each gate then moves to the free spare of its kind
    # that most shortens the nets it touches (half perimeter of the new nets,
    # and the way to the nearest pin of each existing input), until no move
    # gains.
    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    source_points = {name: [p for net in nets for p in pin_places(net)] for name, nets in sources.items()}

    def terminals(net, skip):
        points = [assignment[key][1:3] for key, (d, qn) in FLOP_PINS.items() if net in (d, qn)]
        points += [places[flop][:2] for flop, _, new_net in REDIRECT if net == new_net]
        for other in gates:
            if other[0] != skip and (other[3] == net or net in other[2].values()):
                points.append(gate_spare[other[0]][1:3])
        return points

    def cost(gate, spot):
        total = 0.0
        for net in [gate[3]] + [v for v in gate[2].values() if v.startswith("n_")]:
            points = terminals(net, gate[0]) + [spot]
            total += max(p[0] for p in points) - min(p[0] for p in points)
            total += max(p[1] for p in points) - min(p[1] for p in points)
        for source in gate[2].values():
            if source.startswith("@"):
                total += min((manhattan(p, spot) for p in source_points[source[1:]]), default=0.0)
        return total

    for _ in range(8):
        moved = 0
        for gate in gates:
            current = gate_spare[gate[0]]
            pool = [s for kind in KINDS[gate[1]] for s in spares.get(kind, [])
                    if s[0] not in used or s[0] == current[0]]
            best = min(pool, key=lambda s: (cost(gate, s[1:3]), s[0]))
            if best[0] != current[0] and cost(gate, best[1:3]) < cost(gate, current[1:3]) - 0.01:
                used.discard(current[0])
                used.add(best[0])
                gate_spare[gate[0]] = best
                moved += 1
        if not moved:
            break

    #---- A spare flop's QN keeps its scan net, which the new gates join
    existing_used = {}
    qn_nets = {}
    for key, (_, qn) in FLOP_PINS.items():
        spare = assignment[key][0]
        net = by_name[spare].pins.get("QN", [None])[0]
        if net is None:
            sys.exit(f"eco_map: spare flop {spare} has no QN net")
        qn_nets[qn] = net
        existing_used[net] = f"scan net of {spare}, joined by the new gates"

    #---- Existing net for each input: the nearest of those that carry it
    connections = []   # (instance, pin, net, how)
    for gate in gates:
        name, kind, inputs, output = gate
        spare = gate_spare[name]
        for pin, source in inputs.items():
            if source == "tie":
                level = "high" if kind in TIE_HIGH else "low"
                connections.append((spare[0], pin, f"spare_{spare[3]:02d}_{level}", "tie"))
            elif source.startswith("@"):
                nets = sources[source[1:]]
                best = min(nets, key=lambda n: min((distance(p, spare[1:3]) for p in pin_places(n)),
                                                   default=1e9))
                reach = min((distance(p, spare[1:3]) for p in pin_places(best)), default=float("nan"))
                connections.append((spare[0], pin, best, f"existing {source[1:]} ({reach:.1f} um)"))
                existing_used.setdefault(best, source[1:])
            elif source in qn_nets:
                connections.append((spare[0], pin, qn_nets[source], f"QN of {source[2:-3]}"))
            else:
                connections.append((spare[0], pin, source, "eco"))
        connections.append((spare[0], "Y", output, "eco"))
    for key, (d, qn) in FLOP_PINS.items():
        connections.append((assignment[key][0], "D", d, "eco"))
    for flop, pin, new_net in REDIRECT:
        connections.append((flop, pin, new_net, f"redirected from {d_net[flop]}"))
        existing_used.setdefault(d_net[flop], "loses " + flop)

    #---- Tcl
    eco_nets = sorted({c[2] for c in connections if c[3] == "eco"} | {r[2] for r in REDIRECT})
    with open(args.tcl, "w") as out:
        out.write("# Generated by scripts/eco_map.py from the base top's netlist and DEF.\n")
        out.write("# Do not edit: rerun make eco.\n")
        out.write(f"set ::eco_new_nets {{{' '.join(eco_nets)}}}\n")
        out.write("set ::eco_connections {\n")
        for inst, pin, net, how in connections:
            out.write(f"  {{{{{inst}}} {pin} {{{net}}}}}\n")
        out.write("}\n")
        out.write("set ::eco_renames {\n")
        for key, spare in assignment.items():
            out.write(f"  {{{spare[0]} {{{FLOPS[key]}}}}}\n")
        out.write("}\n")
        out.write(f"set ::eco_existing_nets {{{' '.join('{' + n + '}' for n in sorted(existing_used))}}}\n")

    #---- Report
    with open(args.report, "w") as out:
        out.write("ECO map (generated by scripts/eco_map.py)\n\n")
        out.write(f"base netlist {args.netlist}\nbase DEF     {args.def_path}\n")
        out.write(f"register file clock root {axi_root}\n\n")
        out.write("Flops\n")
        for key, spare in assignment.items():
            out.write(f"  {FLOPS[key]:40s} <- {spare[0]} at ({spare[1]:.2f}, {spare[2]:.2f})\n")
        out.write("\nGates\n")
        for gate in gates:
            spare = gate_spare[gate[0]]
            out.write(f"  {gate[0]:12s} {gate[1]:6s} <- {spare[0]} at ({spare[1]:.2f}, {spare[2]:.2f})\n")
        out.write("\nConnections\n")
        for inst, pin, net, how in connections:
            out.write(f"  {inst}/{pin} -> {net}  [{how}]\n")
        out.write("\nExisting nets that change\n")
        for net, why in sorted(existing_used.items()):
            out.write(f"  {net}  ({why})\n")
        groups = sorted({s[3] for s in list(gate_spare.values()) + list(assignment.values())})
        out.write(f"\nSpares used: {len(gate_spare)} gates and {len(assignment)} flops from groups "
                  f"{', '.join(f'{g:02d}' for g in groups)}\n")
    print(open(args.report).read())


def read_map(path):
    """Renamed spare flops (old name -> new name) and every spare that a
    written map connects, from its Tcl file."""
    text = open(path).read()
    renames = {}
    block = re.search(r"set ::eco_renames \{(.*?)\n\}", text, re.S)
    if not block:
        raise ValueError(f"{path} has no renames")
    for old, new in re.findall(r"\{(\S+) \{([^}]*)\}\}", block.group(1)):
        renames[old] = new
    used = set(re.findall(r"\{\{(spare_[^}]+)\}", text)) | set(renames)
    if not used:
        raise ValueError(f"{path} connects no spare")
    return renames, used


if __name__ == "__main__":
    main()
