#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fparith.py  Bit-exact FP32 and FP16 arithmetic of the block
# ----------------------------------------------------------------------------

import math
import random
import sys
from dataclasses import dataclass


# ----------------------------------------------------------------------------
# Formats
# ----------------------------------------------------------------------------

@dataclass(frozen=True)
class Format:
    name: str
    exp_bits: int
    man_bits: int

    @property
    def width(self):
        return 1 + self.exp_bits + self.man_bits

    @property
    def precision(self):
        return self.man_bits + 1

    @property
    def bias(self):
        return (1 << (self.exp_bits - 1)) - 1

    @property
    def emax(self):
        return self.bias

    @property
    def emin(self):
        return 1 - self.bias

    @property
    def exp_all_ones(self):
        return (1 << self.exp_bits) - 1

    @property
    def nan(self):
        return (self.exp_all_ones << self.man_bits) | (1 << (self.man_bits - 1))

    @property
    def sign_bit(self):
        return 1 << (self.width - 1)

    def inf(self, sign):
        return (sign << (self.width - 1)) | (self.exp_all_ones << self.man_bits)

    def zero(self, sign):
        return sign << (self.width - 1)


FP32 = Format("fp32", 8, 23)
FP16 = Format("fp16", 5, 10)

NAN = "nan"
INF = "inf"
ZERO = "zero"
NUM = "num"


# ----------------------------------------------------------------------------
# Decode and round
# ----------------------------------------------------------------------------

def decode(bits, fmt):
    """Return (kind, sign, mantissa, exponent); a finite value is mantissa * 2**exponent.

    Subnormal inputs are read as zeros of their sign.
    """
    sign = (bits >> (fmt.width - 1)) & 1
    exp_field = (bits >> fmt.man_bits) & fmt.exp_all_ones
    man_field = bits & ((1 << fmt.man_bits) - 1)
    if exp_field == fmt.exp_all_ones:
        if man_field:
            return (NAN, sign, 0, 0)
        return (INF, sign, 0, 0)
    if exp_field == 0:
        return (ZERO, sign, 0, 0)
    mantissa = (1 << fmt.man_bits) | man_field
    exponent = exp_field - fmt.bias - fmt.man_bits
    return (NUM, sign, mantissa, exponent)


def round_pack(sign, mantissa, exponent, fmt):
    """Round sign * mantissa * 2**exponent (mantissa > 0) once and encode it."""
    assert mantissa > 0
    p = fmt.precision
    length = mantissa.bit_length()
    if length > p:
        shift = length - p
        kept = mantissa >> shift
        rest = mantissa - (kept << shift)
        half = 1 << (shift - 1)
        if rest > half or (rest == half and kept & 1):
            kept += 1
        if kept >> p:
            kept >>= 1
            shift += 1
        exponent += shift
    else:
        kept = mantissa << (p - length)
        exponent -= p - length

    # Exponent of the leading bit, unbounded until here
    leading = exponent + p - 1
    if leading > fmt.emax:
        return fmt.inf(sign)
    if leading < fmt.emin:
        return fmt.zero(sign)
    exp_field = leading + fmt.bias
    man_field = kept - (1 << fmt.man_bits)
    return (sign << (fmt.width - 1)) | (exp_field << fmt.man_bits) | man_field


# ----------------------------------------------------------------------------
# Operations
# ----------------------------------------------------------------------------

def add(a, b, fmt, subtract=False):
    kind_a, sign_a, man_a, exp_a = decode(a, fmt)
    kind_b, sign_b, man_b, exp_b = decode(b, fmt)
    if kind_a == NAN or kind_b == NAN:
        return fmt.nan
    if subtract:
        sign_b ^= 1

    if kind_a == INF and kind_b == INF:
        return fmt.inf(sign_a) if sign_a == sign_b else fmt.nan
    if kind_a == INF:
        return fmt.inf(sign_a)
    if kind_b == INF:
        return fmt.inf(sign_b)

    if kind_a == ZERO and kind_b == ZERO:
        return fmt.zero(sign_a & sign_b)
    if kind_a == ZERO:
        return round_pack(sign_b, man_b, exp_b, fmt)
    if kind_b == ZERO:
        return round_pack(sign_a, man_a, exp_a, fmt)

    base = min(exp_a, exp_b)
    value_a = (man_a << (exp_a - base)) * (-1 if sign_a else 1)
    value_b = (man_b << (exp_b - base)) * (-1 if sign_b else 1)
    total = value_a + value_b
    if total == 0:
        return fmt.zero(0)
    return round_pack(1 if total < 0 else 0, abs(total), base, fmt)


def sub(a, b, fmt):
    return add(a, b, fmt, subtract=True)


def mul(a, b, fmt):
    kind_a, sign_a, man_a, exp_a = decode(a, fmt)
    kind_b, sign_b, man_b, exp_b = decode(b, fmt)
    sign = sign_a ^ sign_b
    if kind_a == NAN or kind_b == NAN:
        return fmt.nan
    if (kind_a == INF and kind_b == ZERO) or (kind_a == ZERO and kind_b == INF):
        return fmt.nan
    if kind_a == INF or kind_b == INF:
        return fmt.inf(sign)
    if kind_a == ZERO or kind_b == ZERO:
        return fmt.zero(sign)
    return round_pack(sign, man_a * man_b, exp_a + exp_b, fmt)


def int2f(value, fmt):
    """Exact conversion of a small integer (the lane uses 0..64 and signed offset fields)."""
    if value == 0:
        return fmt.zero(0)
    sign = 1 if value < 0 else 0
    magnitude = abs(value)
    if magnitude.bit_length() > fmt.precision:
        raise ValueError(f"{value} is not exact in {fmt.name}")
    return round_pack(sign, magnitude, 0, fmt)


def pow2(a, level, fmt):
    """Multiply by 2**-level exactly, then flush a result below 2**emin to a signed zero."""
    kind, sign, mantissa, exponent = decode(a, fmt)
    if kind == NAN:
        return fmt.nan
    if kind == INF:
        return fmt.inf(sign)
    if kind == ZERO:
        return fmt.zero(sign)
    return round_pack(sign, mantissa, exponent - level, fmt)


def widen(h):
    kind, sign, mantissa, exponent = decode(h, FP16)
    if kind == NAN:
        return FP32.nan
    if kind == INF:
        return FP32.inf(sign)
    if kind == ZERO:
        return FP32.zero(sign)
    return round_pack(sign, mantissa, exponent, FP32)


def rsqrt16(s):
    kind, sign, mantissa, exponent = decode(s, FP16)
    if kind == NAN:
        return FP16.nan
    if kind == ZERO:
        return FP16.zero(0)
    if sign:
        return FP16.nan
    if kind == INF:
        return FP16.zero(0)

    # Even exponent, so that sqrt(2**exponent) is a power of two
    if exponent & 1:
        mantissa <<= 1
        exponent -= 1

    # floor(2**guard / sqrt(mantissa)) and a sticky bit for the remainder
    guard = 30
    numerator = 1 << (2 * guard)
    root = math.isqrt(numerator // mantissa)
    inexact = 0 if root * root * mantissa == numerator else 1
    return round_pack(0, 2 * root + inexact, -guard - 1 - exponent // 2, FP16)


def add32(a, b):
    return add(a, b, FP32)


def sub32(a, b):
    return add(a, b, FP32, subtract=True)


def mul32(a, b):
    return mul(a, b, FP32)


def add16(a, b):
    return add(a, b, FP16)


def sub16(a, b):
    return add(a, b, FP16, subtract=True)


def mul16(a, b):
    return mul(a, b, FP16)


def mul_wide(a, b):
    return mul32(widen(a), widen(b))


# ----------------------------------------------------------------------------
# Conversions for tests and debugging
# ----------------------------------------------------------------------------

def to_float(bits, fmt):
    """Value as a Python float, with subnormal inputs read as zero."""
    kind, sign, mantissa, exponent = decode(bits, fmt)
    if kind == NAN:
        return math.nan
    if kind == INF:
        return -math.inf if sign else math.inf
    if kind == ZERO:
        return -0.0 if sign else 0.0
    return (-1.0 if sign else 1.0) * math.ldexp(mantissa, exponent)


def from_float(value, fmt):
    """Round a Python float to fmt by the block's rules (NaN canonical, flush to zero)."""
    if math.isnan(value):
        return fmt.nan
    sign = 1 if math.copysign(1.0, value) < 0 else 0
    if math.isinf(value):
        return fmt.inf(sign)
    if value == 0.0:
        return fmt.zero(sign)
    numerator, denominator = abs(value).as_integer_ratio()
    exponent = -(denominator.bit_length() - 1)
    return round_pack(sign, numerator, exponent, fmt)


# ----------------------------------------------------------------------------
# Operand generators
# ----------------------------------------------------------------------------

def special_values(fmt):
    man_mask = (1 << fmt.man_bits) - 1
    top = fmt.exp_all_ones
    values = []
    for sign in (0, 1):
        s = sign << (fmt.width - 1)
        values += [
            s,
            s | 1,
            s | man_mask,
            s | (1 << fmt.man_bits),
            s | (1 << fmt.man_bits) | 1,
            s | ((top - 1) << fmt.man_bits) | man_mask,
            s | ((top - 1) << fmt.man_bits),
            s | (top << fmt.man_bits),
            s | (top << fmt.man_bits) | 1,
            s | (top << fmt.man_bits) | (1 << (fmt.man_bits - 1)),
            s | (fmt.bias << fmt.man_bits),
            s | ((fmt.bias + 1) << fmt.man_bits) | (1 << (fmt.man_bits - 1)),
        ]
    return values


def random_operand(rng, fmt, exponent_range=None, short=False):
    sign = rng.getrandbits(1)
    if exponent_range is None:
        exp_field = rng.randint(1, fmt.exp_all_ones - 1)
    else:
        low, high = exponent_range
        exp_field = max(1, min(fmt.exp_all_ones - 1, rng.randint(low, high)))
    if short:
        kept = rng.randint(1, 4)
        man_field = rng.getrandbits(kept) << (fmt.man_bits - kept)
    else:
        man_field = rng.getrandbits(fmt.man_bits)
    return (sign << (fmt.width - 1)) | (exp_field << fmt.man_bits) | man_field


def operand_pair(rng, fmt, kind):
    """Two operands, biased toward the hard cases of an add or a multiply."""
    choice = rng.random()
    specials = special_values(fmt)
    if choice < 0.08:
        return rng.choice(specials), rng.getrandbits(fmt.width)
    if choice < 0.12:
        return rng.choice(specials), rng.choice(specials)
    if choice < 0.30:
        return rng.getrandbits(fmt.width), rng.getrandbits(fmt.width)
    if choice < 0.45:
        return random_operand(rng, fmt, short=True), random_operand(rng, fmt, short=rng.random() < 0.5)
    a = random_operand(rng, fmt)
    exp_a = (a >> fmt.man_bits) & fmt.exp_all_ones
    if kind == "add":
        if choice < 0.65:
            # Near cancellation
            b = (a ^ fmt.sign_bit) + rng.randint(-4, 4)
            return a, b & ((1 << fmt.width) - 1)
        spread = fmt.precision + 3
        b = random_operand(rng, fmt, (exp_a - spread, exp_a + spread))
        if exp_a < 3 or rng.random() < 0.15:
            b = random_operand(rng, fmt, (1, 4))
        return a, b

    # Products near overflow and near the flush limit
    if choice < 0.65:
        target = fmt.bias + (fmt.emin if rng.random() < 0.5 else fmt.emax)
        exp_b = target - exp_a + fmt.bias + rng.randint(-2, 2)
        return a, random_operand(rng, fmt, (exp_b, exp_b))
    return a, random_operand(rng, fmt, (exp_a - 20, exp_a + 20) if fmt is FP32 else None)


# ----------------------------------------------------------------------------
# Vector files for unit tests
# ----------------------------------------------------------------------------

OPERATIONS = {
    "add32": "a b subtract result",
    "add16": "a b subtract result",
    "mul32": "a b result",
    "mul16": "a b result",
    "mulwide": "a b result (FP16 operands, FP32 result)",
    "scale32": "count a result",
    "scale16": "count a result",
    "pow2_32": "a level result",
    "pow2_16": "a level result",
    "widen": "a result",
    "rsqrt16": "a result (all 65536 inputs)",
    "from_int16": "value result (all 2048 inputs)",
}


def hex_of(value, bits):
    return format(value, "0" + str((bits + 3) // 4) + "x")


def vector_rows(operation, count, rng):
    if operation in ("add32", "add16"):
        fmt = FP32 if operation == "add32" else FP16
        rows = [(a, b, subtract) for a in special_values(fmt) for b in special_values(fmt)
                for subtract in (0, 1)]
        while len(rows) < count:
            a, b = operand_pair(rng, fmt, "add")
            rows.append((a, b, rng.getrandbits(1)))
        for a, b, subtract in rows:
            yield (hex_of(a, fmt.width), hex_of(b, fmt.width), str(subtract),
                   hex_of(add(a, b, fmt, subtract=bool(subtract)), fmt.width))
        return

    if operation in ("mul32", "mul16", "mulwide"):
        fmt = FP32 if operation == "mul32" else FP16
        pairs = [(a, b) for a in special_values(fmt) for b in special_values(fmt)]
        while len(pairs) < count:
            pairs.append(operand_pair(rng, fmt, "mul"))
        for a, b in pairs:
            if operation == "mulwide":
                yield hex_of(a, 16), hex_of(b, 16), hex_of(mul_wide(a, b), 32)
            else:
                yield hex_of(a, fmt.width), hex_of(b, fmt.width), hex_of(mul(a, b, fmt), fmt.width)
        return

    if operation in ("scale32", "scale16"):
        fmt = FP32 if operation == "scale32" else FP16
        rows = [(n, a) for n in (0, 1, 2, 3, 63, 64) for a in special_values(fmt)]
        while len(rows) < count:
            a = operand_pair(rng, fmt, "mul")[0]
            rows.append((rng.randint(0, 64), a))
        for n, a in rows:
            yield hex_of(n, 8), hex_of(a, fmt.width), hex_of(mul(int2f(n, fmt), a, fmt), fmt.width)
        return

    if operation in ("pow2_32", "pow2_16"):
        fmt = FP32 if operation == "pow2_32" else FP16
        rows = [(a, level) for a in special_values(fmt) for level in range(8)]
        while len(rows) < count:
            low = random_operand(rng, fmt, (1, 10))
            rows.append((rng.choice((low, rng.getrandbits(fmt.width))), rng.randint(0, 7)))
        for a, level in rows:
            yield hex_of(a, fmt.width), str(level), hex_of(pow2(a, level, fmt), fmt.width)
        return

    if operation == "widen":
        for h in range(1 << 16):
            yield hex_of(h, 16), hex_of(widen(h), 32)
        return

    if operation == "rsqrt16":
        for s in range(1 << 16):
            yield hex_of(s, 16), hex_of(rsqrt16(s), 16)
        return

    if operation == "from_int16":
        for field in range(1 << 11):
            value = field - (1 << 11) if field >> 10 else field
            yield hex_of(field, 11), hex_of(int2f(value, FP16), 16)
        return

    raise ValueError(f"unknown operation {operation}")


def write_vectors(operation, count, seed, path):
    rng = random.Random(seed)
    rows = list(vector_rows(operation, count, rng))
    with open(path, "w") as handle:
        handle.write(f"// model/fparith.py vectors {operation} {count} {seed}: "
                     f"{OPERATIONS[operation]}\n")
        for row in rows:
            handle.write(" ".join(row) + "\n")
    return len(rows)


# ----------------------------------------------------------------------------
# Command line
# ----------------------------------------------------------------------------

USAGE = """usage: fparith.py vectors OP COUNT SEED OUTFILE
       fparith.py OP OPERAND... (hex operands, prints the hex result)
operations and line layout:
""" + "".join(f"  {name:<11} {fields}\n" for name, fields in OPERATIONS.items())

SINGLE = {
    "add32": (add32, 32), "sub32": (sub32, 32), "mul32": (mul32, 32),
    "add16": (add16, 16), "sub16": (sub16, 16), "mul16": (mul16, 16),
    "mulwide": (mul_wide, 32), "widen": (widen, 32), "rsqrt16": (rsqrt16, 16),
}


def main(argv):
    if len(argv) == 6 and argv[1] == "vectors":
        count = write_vectors(argv[2], int(argv[3]), int(argv[4]), argv[5])
        print(f"{count} vectors written to {argv[5]}")
        return 0
    if len(argv) >= 3 and argv[1] in SINGLE:
        function, bits = SINGLE[argv[1]]
        print(hex_of(function(*[int(x, 16) for x in argv[2:]]), bits))
        return 0
    sys.stderr.write(USAGE)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
