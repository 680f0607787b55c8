#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# vde.py  Transaction-level model of the displacement expander
# ----------------------------------------------------------------------------

import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fparith as fp
from model.fparith import FP16, FP32


# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

BEAT_BITS = 256
FEED_BITS = 64
RECORD_BITS = 768
RECORD_BEATS = RECORD_BITS // FEED_BITS
LINE_BYTES = 64
OFFSETS_PER_LINE = LINE_BYTES // 4
WORDS_PER_LINE = LINE_BYTES // 8
MAX_LEVEL = 6
LANES = 4
INPUT_FIFO_DEPTH = 16
ID_BITS = 20
INDEX_BITS = 12
ADDRESS_BITS = 34


def segments(level):
    return 1 << level


def uvert_count(level):
    n = segments(level)
    return (n + 1) * (n + 2) // 2


def uvert_index(level, row, column):
    n = segments(level)
    return row * (2 * n + 3 - row) // 2 + column


def walk(level):
    """(k, row, column) in issue order."""
    n = segments(level)
    k = 0
    for row in range(n + 1):
        for column in range(n + 1 - row):
            yield k, row, column
            k += 1


def line_count(level):
    return -(-uvert_count(level) // OFFSETS_PER_LINE)


def offset_word_count(level):
    return -(-uvert_count(level) // 2)


def feed_beat_count(level):
    return RECORD_BEATS + offset_word_count(level)


# ----------------------------------------------------------------------------
# Bit fields
# ----------------------------------------------------------------------------

def get_bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def put_bits(value, low, width, data):
    mask = ((1 << width) - 1) << low
    return (value & ~mask) | ((data << low) & mask)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# ----------------------------------------------------------------------------
# Descriptor
# ----------------------------------------------------------------------------

@dataclass
class Descriptor:
    p0: tuple
    p1: tuple
    p2: tuple
    n0: tuple
    n1: tuple
    n2: tuple
    t0: tuple
    t1: tuple
    t2: tuple
    scale: int
    bias: int
    level: int
    base: int
    triangle: int
    reserved: list = field(default_factory=lambda: [0, 0, 0])

    @property
    def effective_level(self):
        return min(self.level & 7, MAX_LEVEL)


# Field layout of the 768 descriptor bits (beat b is bits [256b+255:256b])
DESCRIPTOR_FIELDS = (
    [("p0", i, 32 * i, 32) for i in range(3)]
    + [("p1", i, 96 + 32 * i, 32) for i in range(3)]
    + [("p2", i, 192 + 32 * i, 32) for i in range(3)]
    + [("n0", i, 288 + 16 * i, 16) for i in range(3)]
    + [("n1", i, 336 + 16 * i, 16) for i in range(3)]
    + [("n2", i, 384 + 16 * i, 16) for i in range(3)]
    + [("t0", i, 432 + 16 * i, 16) for i in range(3)]
    + [("t1", i, 480 + 16 * i, 16) for i in range(3)]
    + [("t2", i, 528 + 16 * i, 16) for i in range(3)]
    + [("scale", None, 576, 16), ("bias", None, 592, 16), ("level", None, 608, 3),
       ("base", None, 640, 34), ("triangle", None, 704, 20)]
)


def descriptor_used_mask():
    mask = 0
    for _, _, low, width in DESCRIPTOR_FIELDS:
        mask |= ((1 << width) - 1) << low
    return mask


def pack_descriptor(descriptor):
    """Three 256-bit beats, beat 0 first; reserved bits come from descriptor.reserved."""
    value = 0
    for name, index, low, width in DESCRIPTOR_FIELDS:
        data = getattr(descriptor, name)
        if index is not None:
            data = data[index]
        value = put_bits(value, low, width, data)
    reserved = sum(word << (BEAT_BITS * beat) for beat, word in enumerate(descriptor.reserved))
    value |= reserved & ~descriptor_used_mask()
    return [get_bits(value, BEAT_BITS * beat, BEAT_BITS) for beat in range(3)]


def unpack_descriptor(beats):
    value = sum(beat << (BEAT_BITS * index) for index, beat in enumerate(beats))
    fields = {}
    for name, index, low, width in DESCRIPTOR_FIELDS:
        data = get_bits(value, low, width)
        if index is None:
            fields[name] = data
        else:
            fields.setdefault(name, [0, 0, 0])[index] = data
    for name in fields:
        if isinstance(fields[name], list):
            fields[name] = tuple(fields[name])
    return Descriptor(**fields)


# ----------------------------------------------------------------------------
# Setup and frame record
# ----------------------------------------------------------------------------

@dataclass
class FrameRecord:
    p0: tuple
    dpu: tuple
    dpv: tuple
    n0: tuple
    dnu: tuple
    dnv: tuple
    t0: tuple
    dtu: tuple
    dtv: tuple
    scale: int
    bias: int
    level: int
    triangle: int


RECORD_FIELDS = (
    [("p0", 0, 32), ("dpu", 96, 32), ("dpv", 192, 32)]
    + [("n0", 288, 16), ("dnu", 336, 16), ("dnv", 384, 16)]
    + [("t0", 432, 16), ("dtu", 480, 16), ("dtv", 528, 16)]
)


def setup(descriptor):
    level = descriptor.effective_level

    def deltas(start, end, fmt):
        return tuple(fp.pow2(fp.sub(end[i], start[i], fmt), level, fmt) for i in range(3))

    return FrameRecord(
        p0=tuple(descriptor.p0),
        dpu=deltas(descriptor.p0, descriptor.p1, FP32),
        dpv=deltas(descriptor.p0, descriptor.p2, FP32),
        n0=tuple(descriptor.n0),
        dnu=deltas(descriptor.n0, descriptor.n1, FP16),
        dnv=deltas(descriptor.n0, descriptor.n2, FP16),
        t0=tuple(descriptor.t0),
        dtu=deltas(descriptor.t0, descriptor.t1, FP16),
        dtv=deltas(descriptor.t0, descriptor.t2, FP16),
        scale=descriptor.scale,
        bias=descriptor.bias,
        level=level,
        triangle=descriptor.triangle & ((1 << ID_BITS) - 1),
    )


def pack_record(record):
    value = 0
    for name, low, width in RECORD_FIELDS:
        for i, data in enumerate(getattr(record, name)):
            value = put_bits(value, low + width * i, width, data)
    value = put_bits(value, 576, 16, record.scale)
    value = put_bits(value, 592, 16, record.bias)
    value = put_bits(value, 608, 3, record.level)
    value = put_bits(value, 640, ID_BITS, record.triangle)
    return value


def unpack_record(value):
    fields = {}
    for name, low, width in RECORD_FIELDS:
        fields[name] = tuple(get_bits(value, low + width * i, width) for i in range(3))
    fields["scale"] = get_bits(value, 576, 16)
    fields["bias"] = get_bits(value, 592, 16)
    fields["level"] = get_bits(value, 608, 3)
    fields["triangle"] = get_bits(value, 640, ID_BITS)
    return FrameRecord(**fields)


def record_beats(record):
    value = pack_record(record)
    return [get_bits(value, FEED_BITS * beat, FEED_BITS) for beat in range(RECORD_BEATS)]


def record_sram_words(record):
    """Words of the three record SRAMs: SRAM k holds beats 4k..4k+3."""
    value = pack_record(record)
    return [get_bits(value, 256 * sram, 256) for sram in range(3)]


# ----------------------------------------------------------------------------
# Offsets
# ----------------------------------------------------------------------------

def pack_offset(x, y, z):
    return (x & 0x7FF) | ((y & 0x7FF) << 11) | ((z & 0x3FF) << 22)


def unpack_offset(word):
    return signed(get_bits(word, 0, 11), 11), signed(get_bits(word, 11, 11), 11), signed(get_bits(word, 22, 10), 10)


def offset_words(offsets, padding=0):
    """64-bit feed words of one triangle; padding fills the unused upper half of an odd last word."""
    words = []
    for j in range(0, len(offsets), 2):
        low = offsets[j]
        high = offsets[j + 1] if j + 1 < len(offsets) else padding
        words.append(low | (high << 32))
    return words


def offset_lines(offsets, padding_words=()):
    """512-bit lines of one triangle's offset array; padding_words fill the last line's unused offsets."""
    padded = list(offsets)
    extra = iter(padding_words)
    while len(padded) % OFFSETS_PER_LINE:
        padded.append(next(extra, 0))
    lines = []
    for start in range(0, len(padded), OFFSETS_PER_LINE):
        line = 0
        for i, word in enumerate(padded[start:start + OFFSETS_PER_LINE]):
            line |= word << (32 * i)
        lines.append(line)
    return lines


# ----------------------------------------------------------------------------
# Lane arithmetic
# ----------------------------------------------------------------------------

def vertex(record, row, column, offset):
    """Object-space position (x, y, z FP32 bit patterns) of micro-vertex (row, column)."""
    c32 = fp.int2f(column, FP32)
    r32 = fp.int2f(row, FP32)
    c16 = fp.int2f(column, FP16)
    r16 = fp.int2f(row, FP16)

    # Frame at (row, column)
    position = [fp.add32(fp.add32(record.p0[i], fp.mul32(c32, record.dpu[i])), fp.mul32(r32, record.dpv[i]))
                for i in range(3)]
    normal = [fp.add16(fp.add16(record.n0[i], fp.mul16(c16, record.dnu[i])), fp.mul16(r16, record.dnv[i]))
              for i in range(3)]
    tangent = [fp.add16(fp.add16(record.t0[i], fp.mul16(c16, record.dtu[i])), fp.mul16(r16, record.dtv[i]))
               for i in range(3)]

    # Scaled and biased offset
    displacement = [fp.add16(fp.mul16(fp.int2f(o, FP16), record.scale), record.bias)
                    for o in unpack_offset(offset)]

    # Gram-Schmidt
    n = normalize(normal)
    tn = dot16(tangent, n)
    u = [fp.sub16(tangent[i], fp.mul16(tn, n[i])) for i in range(3)]
    t = normalize(u)
    b = [fp.sub16(fp.mul16(n[1], t[2]), fp.mul16(n[2], t[1])),
         fp.sub16(fp.mul16(n[2], t[0]), fp.mul16(n[0], t[2])),
         fp.sub16(fp.mul16(n[0], t[1]), fp.mul16(n[1], t[0]))]

    # Rotation onto (t, b, n) and position add
    dx, dy, dz = (fp.widen(d) for d in displacement)
    result = []
    for i in range(3):
        w = fp.add32(fp.add32(fp.mul32(dx, fp.widen(t[i])), fp.mul32(dy, fp.widen(b[i]))),
                     fp.mul32(dz, fp.widen(n[i])))
        result.append(fp.add32(position[i], w))
    return tuple(result)


def dot16(a, b):
    return fp.add16(fp.add16(fp.mul16(a[0], b[0]), fp.mul16(a[1], b[1])), fp.mul16(a[2], b[2]))


def normalize(v):
    scale = fp.rsqrt16(dot16(v, v))
    return [fp.mul16(v[i], scale) for i in range(3)]


# ----------------------------------------------------------------------------
# Output records
# ----------------------------------------------------------------------------

def tag_of(triangle, k):
    return ((triangle & ((1 << ID_BITS) - 1)) << INDEX_BITS) | k


def pack_output(x, y, z, triangle, k):
    return x | (y << 32) | (z << 64) | (tag_of(triangle, k) << 96)


def unpack_output(value):
    tag = get_bits(value, 96, 32)
    return {"x": get_bits(value, 0, 32), "y": get_bits(value, 32, 32), "z": get_bits(value, 64, 32),
            "triangle": tag >> INDEX_BITS, "k": tag & ((1 << INDEX_BITS) - 1)}


def pack_output_beat(records):
    """512-bit output beat and keep mask for one to four 128-bit records."""
    assert 1 <= len(records) <= 4
    data = 0
    for j, record in enumerate(records):
        data |= record << (128 * j)
    return data, (1 << len(records)) - 1


def expand(descriptor, offsets):
    """Every output record of one triangle, in index order."""
    record = setup(descriptor)
    level = record.level
    assert len(offsets) >= uvert_count(level)
    outputs = []
    for k, row, column in walk(level):
        x, y, z = vertex(record, row, column, offsets[k])
        outputs.append(pack_output(x, y, z, record.triangle, k))
    return outputs


def lane_feed(descriptor, offsets):
    """Feed bus items of one triangle on its lane: (kind, last, data)."""
    record = setup(descriptor)
    items = [(0, int(beat == RECORD_BEATS - 1), data) for beat, data in enumerate(record_beats(record))]
    words = offset_words(offsets[:uvert_count(record.level)])
    items += [(1, int(j == len(words) - 1), word) for j, word in enumerate(words)]
    return items


# ----------------------------------------------------------------------------
# Rate
# ----------------------------------------------------------------------------

# Intake: three beat writes and a cycle in which the queue SRAMs are read (4),
# and setup, whose two entries are each held about 17 cycles (about 9)
DESCRIPTOR_CYCLES = 4
SETUP_CYCLES = 9


def lane_cycles_per_triangle(level, lane_cycles):
    """Steady cycles per triangle on one lane: the larger of issue time and feed items."""
    return max(uvert_count(level) * lane_cycles, feed_beat_count(level))


def rate_per_kcycle(level, lane_cycles, lanes=LANES):
    """Micro-vertices per 1,000 cycles, limited by the lanes and by intake and setup."""
    lane_limit = 1000.0 * lanes * uvert_count(level) / lane_cycles_per_triangle(level, lane_cycles)
    setup_limit = 1000.0 * uvert_count(level) / max(DESCRIPTOR_CYCLES, SETUP_CYCLES)
    return min(lane_limit, setup_limit)


def rate_table():
    rows = []
    for level in range(MAX_LEVEL + 1):
        rows.append((level, uvert_count(level), feed_beat_count(level),
                     rate_per_kcycle(level, 1), rate_per_kcycle(level, 2)))
    return rows


def main(argv):
    if len(argv) == 2 and argv[1] == "rates":
        print("level  uverts  feed beats  per kcycle (1)  per kcycle (2)")
        for level, uverts, beats, rate1, rate2 in rate_table():
            print(f"{level:5d}  {uverts:6d}  {beats:10d}  {rate1:14.0f}  {rate2:14.0f}")
        return 0
    sys.stderr.write("usage: vde.py rates\n")
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
