#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_cases.py  Writes the testbench cases in tests/cases
# ----------------------------------------------------------------------------

import math
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fparith as fp
from model import vde
from model.fparith import FP16, FP32

CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"


# ----------------------------------------------------------------------------
# Values
# ----------------------------------------------------------------------------

def f32(value):
    return fp.from_float(value, FP32)


def f16(value):
    return fp.from_float(value, FP16)


def vector32(values):
    return tuple(f32(v) for v in values)


def vector16(values):
    return tuple(f16(v) for v in values)


def unit_vector(rng):
    while True:
        v = [rng.uniform(-1.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(x * x for x in v))
        if 0.2 < length <= 1.0:
            return [x / length for x in v]


def perturbed(rng, v, amount):
    return [x + rng.uniform(-amount, amount) for x in v]


def cross(a, b):
    return [a[1] * b[2] - a[2] * b[1], a[2] * b[0] - a[0] * b[2], a[0] * b[1] - a[1] * b[0]]


# ----------------------------------------------------------------------------
# Ordinary triangles
# ----------------------------------------------------------------------------

def ordinary_descriptor(rng, level, triangle):
    center = [rng.uniform(-1000.0, 1000.0) for _ in range(3)]
    size = rng.uniform(0.5, 60.0)
    edge_u = [size * x for x in unit_vector(rng)]
    edge_v = [size * x for x in unit_vector(rng)]
    p0 = center
    p1 = [center[i] + edge_u[i] for i in range(3)]
    p2 = [center[i] + edge_v[i] for i in range(3)]

    # Normals near a common direction, lengths near one but not normalized
    normal = unit_vector(rng)
    side = unit_vector(rng)
    tangent = cross(normal, side)
    normals = [perturbed(rng, [x * rng.uniform(0.8, 1.2) for x in normal], 0.2) for _ in range(3)]
    tangents = [perturbed(rng, tangent, 0.3) for _ in range(3)]

    scale = rng.uniform(1.0, 2.0) * 2.0 ** rng.randint(-11, -5)
    bias = rng.uniform(-0.25, 0.25)

    return vde.Descriptor(
        p0=vector32(p0), p1=vector32(p1), p2=vector32(p2),
        n0=vector16(normals[0]), n1=vector16(normals[1]), n2=vector16(normals[2]),
        t0=vector16(tangents[0]), t1=vector16(tangents[1]), t2=vector16(tangents[2]),
        scale=f16(scale), bias=f16(bias), level=level, base=0, triangle=triangle)


def random_offsets(rng, count):
    return [rng.getrandbits(32) for _ in range(count)]


def smooth_offsets(rng, level):
    """A smooth height field with some noise, closer to a real displacement map."""
    n = vde.segments(level)
    phase = [rng.uniform(0.0, 6.3) for _ in range(3)]
    offsets = []
    for _, row, column in vde.walk(level):
        s = column / n
        t = row / n
        x = int(300 * math.sin(3 * s + phase[0])) + rng.randint(-20, 20)
        y = int(300 * math.cos(2 * t + phase[1])) + rng.randint(-20, 20)
        z = int(200 * math.sin(4 * (s + t) + phase[2])) + rng.randint(-10, 10)
        offsets.append(vde.pack_offset(x, y, z))
    return offsets


# ----------------------------------------------------------------------------
# Special values
# ----------------------------------------------------------------------------

NAN32 = 0x7FC00000
SNAN32 = 0xFF800001
INF32 = 0x7F800000
SUB32 = 0x00000123
NAN16 = 0x7E00
INF16 = 0x7C00
SUB16 = 0x0011


def special_descriptors(rng, next_id):
    """Triangles built around one special value each, with a short note."""
    cases = []

    def add(note, level=2, offsets=None, **changes):
        descriptor = ordinary_descriptor(rng, level, next_id())
        for name, value in changes.items():
            setattr(descriptor, name, value)
        cases.append((note, descriptor, offsets))

    add("NaN in P0.x", p0=(NAN32, f32(1.0), f32(2.0)))
    add("signalling NaN in P2.z", p2=(f32(1.0), f32(2.0), SNAN32))
    add("+inf in P1.y (0 x inf at column 0)", p1=(f32(1.0), INF32, f32(2.0)))
    add("edge difference overflows", p0=(f32(-3.0e38), f32(0.0), f32(0.0)),
        p1=(f32(3.0e38), f32(1.0), f32(0.0)), p2=(f32(0.0), f32(3.0e38), f32(1.0)))
    add("deltas flushed by the level shift", level=6,
        p0=vector32((1.0e-37, -1.0e-37, 0.0)), p1=vector32((3.0e-37, -3.0e-37, 1.0e-37)),
        p2=vector32((-1.0e-37, 1.0e-37, 0.0)))
    add("subnormal positions", p0=(SUB32, SUB32 | 0x80000000, 0x00000000),
        p1=(0x80000000, SUB32, f32(1.0)), p2=(0x00000000, 0x80000000, SUB32))
    add("negative zeros everywhere", level=1, p0=(0x80000000,) * 3, p1=(0x80000000,) * 3,
        p2=(0x80000000,) * 3, bias=0x8000)
    add("zero-length normal", n0=(0, 0, 0), n1=(0x8000, 0, 0), n2=(0, 0x8000, 0))
    add("subnormal normal", n0=(SUB16, SUB16, SUB16), n1=(SUB16, 0, 0), n2=(0, SUB16, 0))
    add("tiny normal squares flush", n0=vector16((2.0 ** -9, 0.0, 2.0 ** -9)),
        n1=vector16((0.0, 2.0 ** -9, 0.0)), n2=vector16((2.0 ** -9, 2.0 ** -9, 2.0 ** -9)))
    add("huge normal squares overflow", n0=vector16((300.0, 0.0, 10.0)),
        n1=vector16((0.0, 400.0, 0.0)), n2=vector16((250.0, 250.0, 0.0)))
    add("NaN in the normal", n1=(NAN16, f16(0.0), f16(1.0)))
    add("inf in the normal (0 x inf at column 0)", n1=(INF16, f16(0.0), f16(1.0)))
    add("zero-length tangent", t0=(0, 0, 0), t1=(0, 0, 0), t2=(0, 0, 0))
    add("tangent parallel to the normal", n0=vector16((0.0, 0.0, 1.0)), n1=vector16((0.0, 0.0, 1.0)),
        n2=vector16((0.0, 0.0, 1.0)), t0=vector16((0.0, 0.0, 2.0)), t1=vector16((0.0, 0.0, 3.0)),
        t2=vector16((0.0, 0.0, -1.0)))
    add("huge scale overflows the offset", scale=f16(60000.0))
    add("tiny scale flushes the offset", scale=f16(2.0 ** -14 * 1.5), bias=0x0000)
    add("subnormal scale and bias", scale=SUB16, bias=SUB16 | 0x8000)
    add("NaN scale", scale=NAN16)
    add("infinite bias", bias=INF16 | 0x8000)
    add("extreme offsets", level=3, offsets=[vde.pack_offset(x, y, z)
                                             for x, y, z in [(-1024, 1023, -512), (1023, -1024, 511),
                                                             (0, 0, 0), (-1, -1, -1)] * 12][:45])
    add("zero displacement, signed zero sums", level=2, offsets=[0] * 15,
        p0=(0x80000000,) * 3, p1=vector32((-1.0, -1.0, 1.0)), p2=vector32((-1.0, 1.0, -1.0)),
        scale=0x8000, bias=0x8000)
    add("positions cancel to exact zeros", level=3, offsets=[0] * 45,
        p0=vector32((1.0, -2.0, 4.0)), p1=vector32((0.0, 0.0, 0.0)), p2=vector32((-1.0, 2.0, -4.0)),
        scale=0x0000, bias=0x0000)
    add("level 7 taken as 6", level=7)
    add("huge positions, finite deltas", level=4,
        p0=vector32((3.0e38, -3.0e38, 1.0e38)), p1=vector32((3.1e38, -3.1e38, 1.0e38)),
        p2=vector32((3.0e38, -3.0e38, 1.01e38)))

    # Later additions draw from their own generator, so the triangles above keep their data
    rng = random.Random(1041)
    add("per-step deltas near 2^96", level=5,
        p0=vector32((0.0, 0.0, 1.0)), p1=vector32((1.25 * 2.0 ** 101, 0.0, 1.0)),
        p2=vector32((0.0, -1.5 * 2.0 ** 101, 2.0 ** 100)))
    add("offset sums overflow FP16", scale=f16(64.0), bias=f16(60000.0),
        offsets=[vde.pack_offset(900 + 8 * k, -1024 + k, 511 - k) for k in range(15)])
    tiny = 2.0 ** -120
    add("edge differences flushed after rounding", level=1, scale=0, bias=0, offsets=[0] * 6,
        p0=vector32((tiny * (1 + 2.0 ** -23), -tiny * (1 + 2.0 ** -22), 2 * tiny)),
        p1=vector32((tiny, -tiny * (1 + 2.0 ** -23), 2 * tiny * (1 + 2.0 ** -23))),
        p2=vector32((tiny * (1 + 2.0 ** -22), -tiny, 2 * tiny)))
    return cases


# ----------------------------------------------------------------------------
# Case assembly
# ----------------------------------------------------------------------------

class Case:
    def __init__(self, name, seed, address_base):
        self.name = name
        self.seed = seed
        self.rng = random.Random(seed)
        self.ids = self.rng.sample(range(1 << vde.ID_BITS), 4096)
        self.next_line = address_base >> 6
        self.descriptors = []
        self.memory = []
        self.expected = []
        self.notes = []

    def next_id(self):
        return self.ids.pop()

    def add(self, descriptor, offsets=None, garbage=False, note="", rng=None):
        rng = rng or self.rng
        level = descriptor.effective_level
        count = vde.uvert_count(level)
        if offsets is None:
            offsets = smooth_offsets(rng, level) if rng.random() < 0.5 else random_offsets(rng, count)

        # Offset array on its own lines, after a small random gap
        self.next_line += rng.randint(0, 3)
        lines = vde.offset_lines(offsets, padding_words=random_offsets(rng, vde.OFFSETS_PER_LINE))
        base = self.next_line << 6
        for index, line in enumerate(lines):
            self.memory.append(((self.next_line + index) << 6, line))
        self.next_line += len(lines)
        assert self.next_line <= 1 << (vde.ADDRESS_BITS - 6)

        # Reserved descriptor bits and the ignored low address bits
        if garbage:
            descriptor.base = base | rng.getrandbits(6)
            descriptor.reserved = [rng.getrandbits(256) for _ in range(3)]
        else:
            descriptor.base = base

        self.descriptors.append(descriptor)
        self.expected += vde.expand(descriptor, offsets)
        self.notes.append(note)

    def write(self, directory):
        header = f"// model/gen_cases.py {self.name} seed {self.seed}\n"

        def write_file(suffix, rows):
            with open(directory / f"{self.name}_{suffix}.hex", "w") as handle:
                handle.write(header)
                handle.writelines(row + "\n" for row in rows)

        write_file("desc", [format(beat, "064x") for d in self.descriptors for beat in vde.pack_descriptor(d)])
        write_file("mem_addr", [format(address, "09x") for address, _ in self.memory])
        write_file("mem_data", [format(line, "0128x") for _, line in self.memory])
        write_file("expect", [format(record, "032x") for record in self.expected])
        write_file("count", [format(len(self.descriptors), "x"), format(len(self.memory), "x"),
                             format(len(self.expected), "x")])

    def summary(self):
        levels = {}
        for d in self.descriptors:
            levels[d.effective_level] = levels.get(d.effective_level, 0) + 1
        mix = ", ".join(f"L{level} x{count}" for level, count in sorted(levels.items()))
        return (f"{self.name}: {len(self.descriptors)} triangles ({mix}), "
                f"{len(self.memory)} lines, {len(self.expected)} records")


# ----------------------------------------------------------------------------
# Scenarios
# ----------------------------------------------------------------------------

def workload():
    case = Case("workload", 101, 0x1_2340_0000)
    levels = [6] * 6 + [5] * 12 + [4] * 24 + [3] * 40
    case.rng.shuffle(levels)

    # Larger triangles first, so that the drain after the steady window stays short
    levels.sort(reverse=True)
    for level in levels:
        case.add(ordinary_descriptor(case.rng, level, case.next_id()))
    return case


def level6():
    case = Case("level6", 102, 0x0_8000_0000)
    for _ in range(12):
        case.add(ordinary_descriptor(case.rng, 6, case.next_id()))
    return case


def small():
    case = Case("small", 103, 0x2_0000_0000)
    for _ in range(160):
        case.add(ordinary_descriptor(case.rng, case.rng.randint(0, 2), case.next_id()),
                 garbage=case.rng.random() < 0.3)
    return case


def zero_sum_descriptor(triangle):
    """Level 0 with every term of micro-vertex 0 a -0, so its position is (-0, -0, -0)."""
    minus_one = vector32((-1.0, -1.0, -1.0))
    normal = vector16((0.0, 0.0, 1.0))
    tangent = vector16((1.0, 0.0, 0.0))
    return vde.Descriptor(
        p0=(0x80000000,) * 3, p1=minus_one, p2=minus_one,
        n0=normal, n1=normal, n2=normal, t0=tangent, t1=tangent, t2=tangent,
        scale=f16(-1.0), bias=0x8000, level=0, base=0, triangle=triangle)


def special():
    # Top of the address space, so that the highest address bits are used
    case = Case("special", 104, (1 << vde.ADDRESS_BITS) - 64 * 512)

    # One -0 frame sum for each lane, first so that the scheduler spreads them.
    # They use identifiers from the other end of the list and their own
    # generator, so the triangles after them keep their data.
    extra = random.Random(1042)
    for copy in range(4):
        case.add(zero_sum_descriptor(case.ids[copy]), [0, 0, 0], note="-0 frame sums", rng=extra)

    for note, descriptor, offsets in special_descriptors(case.rng, case.next_id):
        case.add(descriptor, offsets, garbage=True, note=note)
    return case


def latency():
    case = Case("latency", 105, 0x0_0000_0000)
    for _ in range(48):
        level = case.rng.choice((0, 1, 2, 3, 3, 4, 4, 5))
        case.add(ordinary_descriptor(case.rng, level, case.next_id()), garbage=case.rng.random() < 0.2)
    return case


def reset():
    case = Case("reset", 106, 0x3_0000_0000)
    for _ in range(40):
        level = case.rng.choice((1, 2, 3, 3, 4, 4))
        case.add(ordinary_descriptor(case.rng, level, case.next_id()))
    return case


SCENARIOS = {
    "workload": workload,
    "level6": level6,
    "small": small,
    "special": special,
    "latency": latency,
    "reset": reset,
}


def main(argv):
    names = argv[1:] or list(SCENARIOS)
    CASES_DIR.mkdir(parents=True, exist_ok=True)
    for name in names:
        case = SCENARIOS[name]()
        case.write(CASES_DIR)
        print(case.summary())
        if name == "special":
            for descriptor, note in zip(case.descriptors, case.notes):
                print(f"  {descriptor.triangle:05x}  L{descriptor.effective_level}  {note}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
