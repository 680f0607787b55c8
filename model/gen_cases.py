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
# Cancelling sums
# ----------------------------------------------------------------------------

def cancellation(a, b, fmt):
    """Leading bits lost in the exact sum a + b, or None for a special, zero or exact-zero sum."""
    kind_a, sign_a, man_a, exp_a = fp.decode(a, fmt)
    kind_b, sign_b, man_b, exp_b = fp.decode(b, fmt)
    if kind_a != fp.NUM or kind_b != fp.NUM:
        return None
    base = min(exp_a, exp_b)
    value_a = (man_a << (exp_a - base)) * (-1 if sign_a else 1)
    value_b = (man_b << (exp_b - base)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return None
    return max(abs(value_a), abs(value_b)).bit_length() - abs(total).bit_length()


def value_of(bits, fmt):
    kind, sign, mantissa, exponent = fp.decode(bits, fmt)
    if kind != fp.NUM:
        return 0.0
    return (-1.0 if sign else 1.0) * mantissa * 2.0 ** exponent


def lane_frame(normal, tangent):
    """Unit tangent, bitangent and unit normal of one interpolated frame, as the lane forms them."""
    n = vde.normalize(normal)
    tn = vde.dot16(tangent, n)
    u = [fp.sub16(tangent[i], fp.mul16(tn, n[i])) for i in range(3)]
    t = vde.normalize(u)
    b = [fp.sub16(fp.mul16(n[1], t[2]), fp.mul16(n[2], t[1])),
         fp.sub16(fp.mul16(n[2], t[0]), fp.mul16(n[0], t[2])),
         fp.sub16(fp.mul16(n[0], t[1]), fp.mul16(n[1], t[0]))]
    return t, b, n


def rotation_sums(frame, displacement):
    """Operand pairs of the two rotation sums of each axis."""
    t, b, n = frame
    dx, dy, dz = (fp.widen(d) for d in displacement)
    pairs = []
    for i in range(3):
        first = (fp.mul32(dx, fp.widen(t[i])), fp.mul32(dy, fp.widen(b[i])))
        second = (fp.add32(*first), fp.mul32(dz, fp.widen(n[i])))
        pairs.append((first, second))
    return pairs


def cancelling_offsets(rng, normal, tangent, scale, bias, count, samples=100000):
    """Offsets for a triangle of constant frame whose rotation sums lose as many
    different numbers of leading bits as a search finds, on every axis."""
    t, b, n = lane_frame(normal, tangent)
    wide_t = [fp.widen(v) for v in t]
    wide_b = [fp.widen(v) for v in b]
    wide_n = [fp.widen(v) for v in n]
    displacement = {o: fp.add16(fp.mul16(fp.int2f(o, FP16), scale), bias) for o in range(-1024, 1024)}
    wide = {o: fp.widen(d) for o, d in displacement.items()}
    step = value_of(scale, FP16)
    offset_bias = value_of(bias, FP16)
    found = {}

    def nearest(target, low, high):
        ideal = int((target - offset_bias) / step)
        return [o for o in range(ideal - 2, ideal + 3) if low <= o <= high]

    # First sum: x offsets near -y b / t for every y
    for axis in range(3):
        ratio = -value_of(b[axis], FP16) / value_of(t[axis], FP16)
        for oy in range(-1024, 1024):
            second = fp.mul32(wide[oy], wide_b[axis])
            for ox in nearest(value_of(displacement[oy], FP16) * ratio, -1024, 1023):
                depth = cancellation(fp.mul32(wide[ox], wide_t[axis]), second, FP32)
                if depth is not None and depth > 0:
                    found.setdefault((axis, 0, depth), (ox, oy, 0))

    # Second sum: y offsets that bring the first sum near -z n, for random x and z
    for _ in range(samples):
        ox, oz = rng.randint(-1024, 1023), rng.randint(-512, 511)
        for axis in range(3):
            first = fp.mul32(wide[ox], wide_t[axis])
            third = fp.mul32(wide[oz], wide_n[axis])
            target = -(value_of(first, FP32) + value_of(third, FP32)) / value_of(b[axis], FP16)
            for oy in nearest(target, -1024, 1023):
                partial = fp.add32(first, fp.mul32(wide[oy], wide_b[axis]))
                depth = cancellation(partial, third, FP32)
                if depth is not None and depth > 0:
                    found.setdefault((axis, 1, depth), (ox, oy, oz))

    # Deepest first, so that a short triangle keeps the rare cases
    chosen = []
    for key in sorted(found, key=lambda k: (-k[2], k[0], k[1])):
        if found[key] not in chosen:
            chosen.append(found[key])
    chosen = chosen[:count]
    while len(chosen) < count:
        chosen.append((rng.randint(-1024, 1023), rng.randint(-1024, 1023), rng.randint(-512, 511)))
    depths = [sorted({d for (a, _, d) in found if a == axis}) for axis in range(3)]
    return [vde.pack_offset(*o) for o in chosen], depths


def position_cancelling_offsets(rng, normal, tangent, count):
    """A position and offsets for a triangle of constant frame and position, unit
    scale and zero bias, whose position sums lose many leading bits on every axis.
    The position cancels the rotated base offset, and the other offsets differ from
    the base by steps whose rotation nearly vanishes."""
    t, b, n = lane_frame(normal, tangent)
    wide = [[fp.widen(v) for v in vector] for vector in (t, b, n)]

    def rotated(o, axis):
        d = [fp.widen(fp.int2f(v, FP16)) for v in o]
        return fp.add32(fp.add32(fp.mul32(d[0], wide[0][axis]), fp.mul32(d[1], wide[1][axis])),
                        fp.mul32(d[2], wide[2][axis]))

    base = (rng.randint(600, 1000), rng.randint(-1000, -600), rng.randint(300, 500))
    position = tuple(rotated(base, axis) ^ 0x80000000 for axis in range(3))
    found = {}
    for axis in range(3):
        along_t, along_b, along_n = (value_of(vector[axis], FP16) for vector in (t, b, n))

        # Steps by the size of their rotation, a few of each power of two
        steps = {}
        for dy in range(-1024 - base[1], 1024 - base[1]):
            for dz in range(-512 - base[2], 512 - base[2], 7):
                dx = round(-(dy * along_b + dz * along_n) / along_t)
                residual = abs(dx * along_t + dy * along_b + dz * along_n)
                if -1024 <= base[0] + dx <= 1023 and residual > 0:
                    group = steps.setdefault(math.floor(math.log2(residual)), [])
                    if len(group) < 16:
                        group.append((base[0] + dx, base[1] + dy, base[2] + dz))
        for group in steps.values():
            for o in group:
                depth = cancellation(position[axis], rotated(o, axis), FP32)
                if depth is not None and depth > 0:
                    found.setdefault((axis, depth), o)

    chosen = [base]
    for key in sorted(found, key=lambda k: (-k[1], k[0])):
        if found[key] not in chosen:
            chosen.append(found[key])
    chosen = chosen[:count]
    while len(chosen) < count:
        chosen.append((rng.randint(-1024, 1023), rng.randint(-1024, 1023), rng.randint(-512, 511)))
    depths = [sorted({d for (a, d) in found if a == axis}) for axis in range(3)]
    return position, [vde.pack_offset(*o) for o in chosen], depths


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

    # Deep cancellation in the rotation sums, with one frame for every micro-vertex
    rng = random.Random(1043)
    normal = vector16((0.3, -0.5, 0.8))
    tangent = vector16((0.9, 0.2, -0.1))
    scale = f16(1.9990234375)
    offsets, depths = cancelling_offsets(rng, normal, tangent, scale, 0, vde.uvert_count(4))
    deepest = ", ".join(str(d[-1]) for d in depths)
    add(f"rotation sums cancel, down to {deepest} leading bits on x, y and z", level=4, offsets=offsets,
        n0=normal, n1=normal, n2=normal, t0=tangent, t1=tangent, t2=tangent, scale=scale, bias=0)

    # Deep cancellation in the position sums, with one frame and one position
    position, offsets, depths = position_cancelling_offsets(rng, normal, tangent, vde.uvert_count(4))
    deepest = ", ".join(str(d[-1]) for d in depths)
    add(f"position sums cancel, down to {deepest} leading bits on x, y and z", level=4, offsets=offsets,
        p0=position, p1=position, p2=position, n0=normal, n1=normal, n2=normal, t0=tangent, t1=tangent,
        t2=tangent, scale=f16(1.0), bias=0)

    # Frame sums whose far corners are the base corner scaled by 2^-k, so that
    # P0 + N dPu gives P1 after losing about k leading bits, and likewise for P2, N and T
    for k in range(1, 25):
        k_v = 25 - k
        k_half = (k - 1) % 11 + 1
        k_half_v = 12 - k_half
        p0 = (1.0, -3.0, 2.0 ** 40)
        n0 = (1.0, -0.75, 0.5)
        t0 = (-0.5, 1.0, 0.625)
        add(f"frame sums cancel to depths {k} and {k_v} (FP16 {k_half} and {k_half_v})", level=0,
            p0=vector32(p0), p1=vector32([v * 2.0 ** -k for v in p0]), p2=vector32([v * 2.0 ** -k_v for v in p0]),
            n0=vector16(n0), n1=vector16([v * 2.0 ** -k_half for v in n0]),
            n2=vector16([v * 2.0 ** -k_half_v for v in n0]),
            t0=vector16(t0), t1=vector16([v * 2.0 ** -k_half for v in t0]),
            t2=vector16([v * 2.0 ** -k_half_v for v in t0]))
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
        self.probes = 0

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
        if self.probes:
            write_file("probes", [format(self.probes, "x")])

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


def signed_zero_frame_descriptor(triangle, normal_axis, tangent_axis, negative):
    """Like zero_sum_descriptor with axis normal and tangent, where the listed normal
    and tangent components are -0 at the base corner and -1 at the others, so that
    their frame sums at micro-vertex 0 are -0 and the sign reaches the position."""
    one, minus_one = f16(1.0), f16(-1.0)
    base = {"n": [0, 0, 0], "t": [0, 0, 0]}
    base["n"][normal_axis] = one
    base["t"][tangent_axis] = one
    corner = {"n": list(base["n"]), "t": list(base["t"])}
    for kind, axis in negative:
        base[kind][axis] = 0x8000
        corner[kind][axis] = minus_one
    return vde.Descriptor(
        p0=(0x80000000,) * 3, p1=vector32((-1.0, -1.0, -1.0)), p2=vector32((-1.0, -1.0, -1.0)),
        n0=tuple(base["n"]), n1=tuple(corner["n"]), n2=tuple(corner["n"]),
        t0=tuple(base["t"]), t1=tuple(corner["t"]), t2=tuple(corner["t"]),
        scale=minus_one, bias=0x8000, level=0, base=0, triangle=triangle)


def power_of_two_descriptor(triangle, exponent32, exponent16):
    """Level 0 from zero base corners to far corners of 2^e, so that every delta has
    a zero mantissa and an exponent field that differs from all ones in one bit."""
    far32 = fp.from_float(2.0 ** exponent32, FP32)
    far16 = f16(2.0 ** exponent16)
    return vde.Descriptor(
        p0=(0, 0, 0), p1=(far32,) * 3, p2=(far32,) * 3,
        n0=(0, 0, 0), n1=(far16,) * 3, n2=(far16,) * 3,
        t0=(0, 0, 0), t1=(far16,) * 3, t2=(far16,) * 3,
        scale=f16(1.0), bias=0, level=0, base=0, triangle=triangle)


def special():
    # Top of the address space, so that the highest address bits are used
    case = Case("special", 104, (1 << vde.ADDRESS_BITS) - 64 * 1024)

    # Lane probes, sent in waves of four so that each lane takes one of every
    # kind: -0 frame sums, -0 normal and tangent sums, and deltas of 2^e. They
    # use identifiers from the other end of the list and their own generator,
    # so the triangles after them keep their data.
    extra = random.Random(1042)
    probes = [(zero_sum_descriptor, (), "-0 frame sums")]
    probes += [(signed_zero_frame_descriptor, (0, 1, [("n", 1), ("n", 2), ("t", 0), ("t", 2)]),
                "-0 normal and tangent sums"),
               (signed_zero_frame_descriptor, (1, 2, [("n", 0), ("t", 1)]), "-0 normal and tangent sums")]
    probes += [(power_of_two_descriptor, (128 - (1 << bit), 16 - (1 << min(bit, 4))), "deltas of 2^e")
               for bit in range(8)]
    for kind, (build, arguments, note) in enumerate(probes):
        for copy in range(4):
            triangle = case.ids[4 * kind + copy]
            case.add(build(triangle, *arguments), [0, 0, 0], note=note, rng=extra)
    case.probes = len(case.descriptors)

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
