#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# selftest.py  Checks of the arithmetic model
# ----------------------------------------------------------------------------

import ctypes
import math
import random
import struct
import sys
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))

from model import fparith as fp
from model.fparith import FP16, FP32


# ----------------------------------------------------------------------------
# Hand cases
# ----------------------------------------------------------------------------

HAND_CASES = [
    ("add32", (0x80000000, 0x80000000), 0x80000000, "(-0) + (-0) is -0"),
    ("add32", (0x00000000, 0x80000000), 0x00000000, "(+0) + (-0) is +0"),
    ("add32", (0x3F800000, 0xBF800000), 0x00000000, "exact zero sum is +0"),
    ("sub32", (0x80000000, 0x00000000), 0x80000000, "(-0) - (+0) is -0"),
    ("sub32", (0xBF800000, 0xBF800000), 0x00000000, "x - x is +0"),
    ("add32", (0x7F800000, 0xFF800000), 0x7FC00000, "inf - inf is NaN"),
    ("sub32", (0x7F800000, 0x7F800000), 0x7FC00000, "inf - inf by sub is NaN"),
    ("add32", (0x7F800001, 0x3F800000), 0x7FC00000, "signalling NaN made canonical"),
    ("add32", (0xFFC00000, 0x3F800000), 0x7FC00000, "negative NaN made canonical"),
    ("sub32", (0x3F800000, 0xFFC00001), 0x7FC00000, "NaN stays NaN under sub"),
    ("mul32", (0x00000000, 0x7F800000), 0x7FC00000, "0 x inf is NaN"),
    ("mul32", (0x00400000, 0xFF800000), 0x7FC00000, "subnormal x inf is NaN"),
    ("mul32", (0x80000000, 0x3F800000), 0x80000000, "-0 x 1 is -0"),
    ("mul32", (0x80000000, 0xBF800000), 0x00000000, "-0 x -1 is +0"),
    ("add32", (0x00000001, 0x00000000), 0x00000000, "subnormal read as +0"),
    ("add32", (0x80000001, 0x80000001), 0x80000000, "subnormals read as -0"),
    ("add32", (0x00000001, 0x3F800000), 0x3F800000, "subnormal adds nothing"),
    ("mul32", (0x00800000, 0x3F000000), 0x00000000, "2^-127 flushed"),
    ("mul32", (0x80800000, 0x3F000000), 0x80000000, "-2^-127 flushed to -0"),
    ("mul32", (0x00800000, 0x3F7FFFFF), 0x00000000, "exact below 2^-126 flushed"),
    ("mul32", (0x00800001, 0x3F7FFFFE), 0x00800000, "rounds up into 2^-126"),
    ("sub32", (0x00800001, 0x00800000), 0x00000000, "difference 2^-149 flushed"),
    ("mul32", (0x7F7FFFFF, 0x40000000), 0x7F800000, "overflow to inf"),
    ("mul32", (0xFF7FFFFF, 0x40000000), 0xFF800000, "overflow to -inf"),
    ("add32", (0x7F7FFFFF, 0x73000000), 0x7F800000, "tie above max rounds to inf"),
    ("add32", (0x7F7FFFFF, 0x72800000), 0x7F7FFFFF, "below half ulp stays max"),
    ("add32", (0x3F800000, 0x33800000), 0x3F800000, "tie to even, down"),
    ("add32", (0x3F800001, 0x33800000), 0x3F800002, "tie to even, up"),
    ("add16", (0x3C00, 0x1000), 0x3C00, "FP16 tie to even, down"),
    ("add16", (0x3C01, 0x1000), 0x3C02, "FP16 tie to even, up"),
    ("add16", (0x7BFF, 0x4C00), 0x7C00, "FP16 tie above max rounds to inf"),
    ("add16", (0x7BFF, 0x4BFF), 0x7BFF, "FP16 below half ulp stays max"),
    ("mul16", (0x7BFF, 0x4000), 0x7C00, "FP16 overflow"),
    ("mul16", (0xFE00, 0x3C00), 0x7E00, "FP16 NaN made canonical"),
    ("mul16", (0x0400, 0x3800), 0x0000, "FP16 2^-15 flushed"),
    ("mul16", (0x8400, 0x3800), 0x8000, "FP16 -2^-15 flushed to -0"),
    ("add16", (0x8000, 0x8000), 0x8000, "FP16 (-0) + (-0) is -0"),
    ("add16", (0x0001, 0x8001), 0x0000, "FP16 subnormals read as zeros"),
    ("rsqrt16", (0x3C00,), 0x3C00, "rsqrt(1)"),
    ("rsqrt16", (0x4400,), 0x3800, "rsqrt(4)"),
    ("rsqrt16", (0x0000,), 0x0000, "rsqrt(+0) is +0"),
    ("rsqrt16", (0x8000,), 0x0000, "rsqrt(-0) is +0"),
    ("rsqrt16", (0x0001,), 0x0000, "rsqrt(subnormal) is +0"),
    ("rsqrt16", (0x7C00,), 0x0000, "rsqrt(inf) is +0"),
    ("rsqrt16", (0xFC00,), 0x7E00, "rsqrt(-inf) is NaN"),
    ("rsqrt16", (0xBC00,), 0x7E00, "rsqrt(-1) is NaN"),
    ("rsqrt16", (0x7E01,), 0x7E00, "rsqrt(NaN) is NaN"),
    ("rsqrt16", (0x7BFF,), 0x1C00, "rsqrt(65504)"),
    ("pow2_32", (0x01000000, 2), 0x00000000, "2^-127 flushed"),
    ("pow2_32", (0x81000000, 1), 0x80800000, "-2^-126 kept"),
    ("pow2_32", (0x81000000, 2), 0x80000000, "-2^-127 flushed to -0"),
    ("pow2_32", (0x7F800000, 6), 0x7F800000, "inf unchanged"),
    ("pow2_32", (0x40400000, 6), 0x3D400000, "3 / 64"),
    ("pow2_16", (0xFC00, 3), 0xFC00, "FP16 -inf unchanged"),
    ("pow2_16", (0x8000, 3), 0x8000, "FP16 -0 unchanged"),
    ("pow2_16", (0x0200, 1), 0x0000, "FP16 subnormal read as zero"),
    ("pow2_16", (0x7D00, 1), 0x7E00, "FP16 NaN made canonical"),
    ("widen", (0x3C00,), 0x3F800000, "widen 1"),
    ("widen", (0x7BFF,), 0x477FE000, "widen 65504"),
    ("widen", (0x0400,), 0x38800000, "widen 2^-14"),
    ("widen", (0x8001,), 0x80000000, "widen subnormal to -0"),
    ("widen", (0xFC00,), 0xFF800000, "widen -inf"),
    ("widen", (0x7C01,), 0x7FC00000, "widen NaN to canonical"),
    ("from_int16", (1023,), 0x63FE, "int 1023"),
    ("from_int16", (-1024,), 0xE400, "int -1024"),
    ("from_int16", (0,), 0x0000, "int 0 is +0"),
    ("from_int16", (64,), 0x5400, "int 64"),
]

CALLS = {
    "add32": fp.add32, "sub32": fp.sub32, "mul32": fp.mul32,
    "add16": fp.add16, "sub16": fp.sub16, "mul16": fp.mul16,
    "rsqrt16": fp.rsqrt16, "widen": fp.widen, "mulwide": fp.mul_wide,
    "pow2_32": lambda a, level: fp.pow2(a, level, FP32),
    "pow2_16": lambda a, level: fp.pow2(a, level, FP16),
    "from_int16": lambda value: fp.int2f(value, FP16),
    "scale32": lambda n, a: fp.mul32(fp.int2f(n, FP32), a),
    "scale16": lambda n, a: fp.mul16(fp.int2f(n, FP16), a),
}


def check_hand_cases():
    failures = []
    for operation, operands, expected, text in HAND_CASES:
        result = CALLS[operation](*operands)
        if result != expected:
            failures.append(f"{operation}{tuple(hex(x) for x in operands)}: "
                            f"{result:#x}, expected {expected:#x} ({text})")
    return len(HAND_CASES), failures


# ----------------------------------------------------------------------------
# Comparison with the host's IEEE arithmetic
# ----------------------------------------------------------------------------

# Rounding the exact double result of an FP16 or FP32 add, sub or mul once more
# is correct, because a double has more than 2p + 2 bits.

def host_round32(value):
    return struct.unpack("<I", struct.pack("<f", ctypes.c_float(value).value))[0]


def host_round16(value):
    try:
        return struct.unpack("<H", struct.pack("<e", value))[0]
    except OverflowError:
        return FP16.inf(1 if value < 0 else 0)


def normal_operand(rng, fmt):
    return fp.random_operand(rng, fmt, short=rng.random() < 0.2)


def check_against_host(fmt, count, seed):
    rng = random.Random(seed)
    host_round = host_round32 if fmt is FP32 else host_round16
    limit = math.ldexp(1.0, fmt.emin + 1)
    compared = 0
    failures = []
    for index in range(count):
        a = normal_operand(rng, fmt)
        if index % 3 == 0:
            spread = fmt.precision + 2
            exp_a = (a >> fmt.man_bits) & fmt.exp_all_ones
            b = fp.random_operand(rng, fmt, (exp_a - spread, exp_a + spread))
        else:
            b = normal_operand(rng, fmt)
        value_a = fp.to_float(a, fmt)
        value_b = fp.to_float(b, fmt)
        for name, exact, model in (("add", value_a + value_b, fp.add(a, b, fmt)),
                                   ("sub", value_a - value_b, fp.sub(a, b, fmt)),
                                   ("mul", value_a * value_b, fp.mul(a, b, fmt))):
            reference = host_round(exact)
            if 0.0 < abs(fp.to_float(reference, fmt)) < limit or 0.0 < abs(exact) < limit:
                continue
            compared += 1
            if model != reference:
                failures.append(f"{name}{fmt.width}({a:#x}, {b:#x}): {model:#x}, host {reference:#x}")
    return compared, failures


# ----------------------------------------------------------------------------
# Exhaustive rsqrt16, widen and exact wide products
# ----------------------------------------------------------------------------

def check_rsqrt16():
    failures = []
    for s in range(1 << 16):
        result = fp.rsqrt16(s)
        kind, sign, mantissa, exponent = fp.decode(s, FP16)
        if kind != fp.NUM or sign:
            continue
        value = Fraction(mantissa) * Fraction(2) ** exponent
        kind_r, _, man_r, exp_r = fp.decode(result, FP16)
        if kind_r != fp.NUM:
            failures.append(f"rsqrt16({s:#06x}) = {result:#06x} is not finite")
            continue
        half_ulp = Fraction(2) ** exp_r / 2
        y = Fraction(man_r) * Fraction(2) ** exp_r
        # y is the nearest value exactly when (y - ulp/2)^2 s < 1 < (y + ulp/2)^2 s
        if man_r == 1 << FP16.man_bits:
            low = y - half_ulp / 2
        else:
            low = y - half_ulp
        high = y + half_ulp
        if not (low * low * value < 1 < high * high * value):
            failures.append(f"rsqrt16({s:#06x}) = {result:#06x} is not correctly rounded")
    return 1 << 16, failures


def check_widen_and_wide_products(count, seed):
    failures = []
    for h in range(1 << 16):
        kind, sign, _, _ = fp.decode(h, FP16)
        result = fp.widen(h)
        if kind in (fp.NUM, fp.INF, fp.ZERO):
            if fp.to_float(result, FP32) != fp.to_float(h, FP16) or (result >> 31) != sign:
                failures.append(f"widen({h:#06x}) = {result:#010x}")
        elif result != FP32.nan:
            failures.append(f"widen({h:#06x}) = {result:#010x}, expected canonical NaN")

    rng = random.Random(seed)
    for _ in range(count):
        a = normal_operand(rng, FP16)
        b = normal_operand(rng, FP16)
        exact = fp.to_float(a, FP16) * fp.to_float(b, FP16)
        if fp.to_float(fp.mul_wide(a, b), FP32) != exact:
            failures.append(f"mulwide({a:#06x}, {b:#06x}) is not exact")
    return (1 << 16) + count, failures


# ----------------------------------------------------------------------------
# Block model
# ----------------------------------------------------------------------------

def check_block_model():
    from model import vde

    failures = []
    checked = 0

    def expect(condition, text):
        nonlocal checked
        checked += 1
        if not condition:
            failures.append(text)

    # Micro-vertex counts, index formula and rates
    expect([vde.uvert_count(level) for level in range(7)] == [3, 6, 15, 45, 153, 561, 2145], "U by level")
    for level in range(7):
        n = vde.segments(level)
        expect(all(vde.uvert_index(level, row, column) == k for k, row, column in vde.walk(level)),
               f"index formula at level {level}")
        expect(list(vde.walk(level))[-1][1:] == (n, 0), f"last micro-vertex at level {level}")
    rates = [round(rate) for _, _, _, rate, _ in vde.rate_table()]
    expect(rates == [333, 667, 1667, 4000, 4000, 4000, 4000], f"rates {rates}")

    # Descriptor and record layouts
    rng = random.Random(5)
    for _ in range(50):
        beats = [rng.getrandbits(256) for _ in range(3)]
        descriptor = vde.unpack_descriptor(beats)
        again = vde.pack_descriptor(descriptor)
        mask = vde.descriptor_used_mask()
        whole = sum(b << (256 * i) for i, b in enumerate(beats))
        expect(sum(b << (256 * i) for i, b in enumerate(again)) == whole & mask, "descriptor round trip")
        record = vde.setup(descriptor)
        expect(vde.unpack_record(vde.pack_record(record)) == record, "record round trip")
        expect(vde.pack_record(record) >> 660 == 0, "record bits above 659 are zero")
    expect(vde.unpack_descriptor([0, 0, 7 << 96]).effective_level == 6, "level 7 taken as 6")

    # Field positions against the descriptor table
    one = FP32.inf(0)
    descriptor = vde.unpack_descriptor([one << 224, 0x3C00 << 240, (0x12345 << 192) | (5 << 96)])
    expect(descriptor.p2[1] == one and descriptor.t1[1] == 0x3C00, "beat field positions")
    expect(descriptor.triangle == 0x12345 and descriptor.level == 5, "beat 2 field positions")

    # A flat triangle worked by hand: offset (64, -64, 128) at scale 1/64 is (1, -1, 2) in (t, b, n)
    f32 = lambda v: fp.from_float(v, FP32)
    f16 = lambda v: fp.from_float(v, FP16)
    descriptor = vde.Descriptor(
        p0=(f32(0.0),) * 3, p1=(f32(8.0), 0, 0), p2=(0, f32(8.0), 0),
        n0=(0, 0, f16(1.0)), n1=(0, 0, f16(1.0)), n2=(0, 0, f16(1.0)),
        t0=(f16(1.0), 0, f16(0.5)), t1=(f16(1.0), 0, 0), t2=(f16(1.0), 0, 0),
        scale=f16(1.0 / 64), bias=0, level=3, base=0, triangle=0xABCDE)
    outputs = vde.expand(descriptor, [vde.pack_offset(64, -64, 128)] * 45)
    positions = [(k, row, column) for k, row, column in vde.walk(3)]
    for (k, row, column), record in zip(positions, outputs):
        fields = vde.unpack_output(record)
        got = tuple(fp.to_float(fields[name], FP32) for name in "xyz")
        expect(got == (column + 1.0, row - 1.0, 2.0) and fields["k"] == k and fields["triangle"] == 0xABCDE,
               f"flat triangle k {k}: {got}")
    return checked, failures


# ----------------------------------------------------------------------------
# Vector files
# ----------------------------------------------------------------------------

def check_vector_file(path):
    """Recompute every line of a file written by 'fparith.py vectors'."""
    failures = []
    lines = Path(path).read_text().splitlines()
    operation = lines[0].split()[3]
    checked = 0
    for number, line in enumerate(lines[1:], start=2):
        fields = [int(x, 16) for x in line.split()]
        *operands, expected = fields
        if operation in ("add32", "add16"):
            fmt = FP32 if operation == "add32" else FP16
            result = fp.add(operands[0], operands[1], fmt, subtract=bool(operands[2]))
        elif operation == "from_int16":
            value = operands[0] - (1 << 11) if operands[0] >> 10 else operands[0]
            result = fp.int2f(value, FP16)
        else:
            result = CALLS[operation](*operands)
        checked += 1
        if result != expected:
            failures.append(f"{path}:{number}: {line} -> model gives {result:x}")
    return checked, failures


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main(argv):
    checks = [
        ("hand cases", check_hand_cases),
        ("FP32 against host", lambda: check_against_host(FP32, 60000, 1)),
        ("FP16 against host", lambda: check_against_host(FP16, 60000, 2)),
        ("rsqrt16 exhaustive", check_rsqrt16),
        ("widen and wide products", lambda: check_widen_and_wide_products(20000, 3)),
        ("block model", check_block_model),
    ]
    checks += [(f"vectors {path}", lambda path=path: check_vector_file(path)) for path in argv[1:]]

    failed = 0
    for name, check in checks:
        count, failures = check()
        for failure in failures[:10]:
            print(f"  FAIL {failure}")
        print(f"{name}: {count - len(failures)} passed, {len(failures)} failed")
        failed += len(failures)
        if count == 0:
            print(f"{name}: nothing checked")
            failed += 1

    print("SELFTEST PASS" if failed == 0 else "SELFTEST FAIL")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main(sys.argv))
