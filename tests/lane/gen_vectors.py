#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gen_vectors.py  Feed items and expected records for the lane testbench
# ----------------------------------------------------------------------------

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent.parent))

from model import fparith as fp
from model import vde
from model.fparith import FP16, FP32


# ----------------------------------------------------------------------------
# Random descriptors
# ----------------------------------------------------------------------------

def vector16(rng, low=-1.0, high=1.0):
    return tuple(fp.from_float(rng.uniform(low, high), FP16) for _ in range(3))


def vector32(rng, low=-100.0, high=100.0):
    return tuple(fp.from_float(rng.uniform(low, high), FP32) for _ in range(3))


def special16(rng):
    return rng.choice(fp.special_values(FP16))


def special32(rng):
    return rng.choice(fp.special_values(FP32))


def ordinary_descriptor(rng, level, triangle):
    return vde.Descriptor(
        p0=vector32(rng), p1=vector32(rng), p2=vector32(rng),
        n0=vector16(rng), n1=vector16(rng), n2=vector16(rng),
        t0=vector16(rng), t1=vector16(rng), t2=vector16(rng),
        scale=fp.from_float(rng.uniform(0.001, 0.05), FP16),
        bias=fp.from_float(rng.uniform(-0.5, 0.5), FP16),
        level=level, base=0, triangle=triangle,
    )


def special_descriptor(rng, level, triangle):
    """Special values, zero-length normals and tangents, huge and tiny scales."""
    descriptor = ordinary_descriptor(rng, level, triangle)
    case = rng.randrange(6)
    if case == 0:
        descriptor.n0 = descriptor.n1 = descriptor.n2 = (0, 0, 0x8000)
    elif case == 1:
        descriptor.t0 = descriptor.n0
        descriptor.t1 = descriptor.n1
        descriptor.t2 = descriptor.n2
    elif case == 2:
        descriptor.scale = rng.choice([0x7BFF, 0x0400, 0x0001, 0x7C00, 0x7E01])
    elif case == 3:
        descriptor.p1 = (special32(rng), descriptor.p1[1], special32(rng))
        descriptor.bias = special16(rng)
    elif case == 4:
        descriptor.n1 = (special16(rng), special16(rng), descriptor.n1[2])
        descriptor.t2 = (descriptor.t2[0], special16(rng), special16(rng))
    else:
        descriptor.p0 = vector32(rng, -1e38, 1e38)
        descriptor.scale = fp.from_float(rng.uniform(100.0, 60000.0), FP16)
    return descriptor


def random_offset(rng):
    return rng.getrandbits(32)


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--levels", default="0,1,2,3,4,5,6")
    parser.add_argument("--triangles", type=int, default=40)
    parser.add_argument("--special", type=float, default=0.2)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    levels = [int(level) for level in arguments.levels.split(",")]
    folder = Path(arguments.out)
    folder.mkdir(parents=True, exist_ok=True)

    feed_lines = []
    expect_lines = []
    for index in range(arguments.triangles):
        level = rng.choice(levels)
        triangle = (arguments.seed * 4099 + index) & 0xFFFFF
        if rng.random() < arguments.special:
            descriptor = special_descriptor(rng, level, triangle)
        else:
            descriptor = ordinary_descriptor(rng, level, triangle)

        # Odd counts leave the upper half of the last word as noise
        uverts = vde.uvert_count(level)
        offsets = [random_offset(rng) for _ in range(uverts)]
        beats = vde.record_beats(vde.setup(descriptor))
        words = vde.offset_words(offsets, padding=random_offset(rng))
        items = [(0, int(beat == len(beats) - 1), data) for beat, data in enumerate(beats)]
        items += [(1, int(word == len(words) - 1), data) for word, data in enumerate(words)]
        for kind, last, data in items:
            feed_lines.append(f"{(kind << 65) | (last << 64) | data:017x}")
        expect_lines += [f"{record:032x}" for record in vde.expand(descriptor, offsets)]

    (folder / "feed.hex").write_text("\n".join(feed_lines) + "\n")
    (folder / "expect.hex").write_text("\n".join(expect_lines) + "\n")
    (folder / "count.hex").write_text(f"{len(feed_lines):x}\n{len(expect_lines):x}\n{arguments.triangles:x}\n")
    print(f"{arguments.triangles} triangles, {len(feed_lines)} feed items, {len(expect_lines)} records")
    return 0


if __name__ == "__main__":
    sys.exit(main())
