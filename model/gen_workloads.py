#!/usr/bin/env python3
"""Writes the power workloads' input vectors in tests/cases/ from the reference model.

Each workload NAME (power_virus, power_sustained) has the five $readmemh files of
model/gen_cases.py (meta, in, ctl, out, hdr), so both benches read them as they read
a directed case. The benches replay them with +vectors=tests/cases/NAME in the runs
+test=virus and +test=sustained. Run with --check to compare the committed files
against a fresh generation (exit 1 on any difference).
"""

import argparse
import random
import sys
from pathlib import Path

from fbc_model import (TILE_PIXELS, TILE_WIDTH, Stream, code_tokens,
                       encode_tile)
from gen_cases import stream_files
import tiles

GENERATOR = "model/gen_workloads.py"
CASES_DIR = Path(__file__).resolve().parent.parent / "tests" / "cases"

# The lane's WINDOW_DEPTH, as in model/gen_cases.py
WINDOW_DEPTH = 16
LANES = 8
TILES = 480
FRAME_TILES = 64

# A lane fills its two slots in turn, so it rewrites a slot every 16 tiles of the
# stream. Flipping the whole stream's polarity every 16 tiles makes every slot
# write, and every other output buffer load, flip all 1,024 bits, at the cost of
# one input beat in 64 that repeats the beat before it.
POLARITY_TILES = 2 * LANES


# Virus

def virus_base(rng):
    # Channels of 0x40 to 0x5F or 0xC0 to 0xDF keep every literal long, so the
    # tile goes raw and its rows leave on the output bus as they came in.
    value = 0
    for index in range(4):
        value |= ((rng.getrandbits(8) & 0x9F) | 0x40) << (8 * index)
    return value


def virus_tile(base):
    # Blocks of four alternating complementary pixels, the third a match of
    # length one. The LSB flip keeps the middle pair out of the first pair's
    # bucket, and the 0x00210000 flip keeps the last pair in it. Each row is the
    # complement of the row above, the same tile as the benches' virus_tile.
    row = []
    x = base
    for _ in range(2):
        row += [x, tiles.complement(x) ^ 0x00000001, x, tiles.complement(x) ^ 0x00210001]
        x ^= 0x00210001
    flipped = [tiles.complement(pixel) for pixel in row]
    return row + flipped + row + flipped


def virus_workload(rng):
    tile = virus_tile(virus_base(rng))
    inverse = [tiles.complement(pixel) for pixel in tile]
    coded = [encode_tile(pixels, WINDOW_DEPTH) for pixels in (tile, inverse)]
    assert all(c.raw for c in coded)
    for pixels in (tile, inverse):
        matches = [token for token in code_tokens(pixels, WINDOW_DEPTH) if token[0] == "match"]
        assert len(matches) == 8 and all(token[3] == 1 for token in matches)
    return [inverse if (n // POLARITY_TILES) % 2 else tile for n in range(TILES)]


# Sustained: the mix of the benches' pick_kind, with smooth tiles for virus ones

def small(rng, spread):
    value = 0
    for index in range(4):
        value |= (rng.randint(-spread, spread) & 0xFF) << (8 * index)
    return value


def add_channels(a, b):
    total = 0
    for index in range(4):
        total |= (((a >> (8 * index)) + (b >> (8 * index))) & 0xFF) << (8 * index)
    return total


def gradient_tile(rng):
    colour = rng.getrandbits(32)
    step_x = small(rng, 6)
    step_y = small(rng, 6)
    pixels = []
    for i in range(TILE_PIXELS):
        value = colour
        for _ in range(i % TILE_WIDTH):
            value = add_channels(value, step_x)
        for _ in range(i // TILE_WIDTH):
            value = add_channels(value, step_y)
        if rng.randrange(8) == 0:
            value = add_channels(value, small(rng, 2))
        pixels.append(value)
    return pixels


def periodic_tile(rng):
    period = rng.randint(1, 12)
    palette = [rng.getrandbits(32) for _ in range(6)]
    pixels = []
    for i in range(TILE_PIXELS):
        if i < period:
            pixels.append(rng.choice(palette) if rng.randrange(3) == 0 else rng.getrandbits(32))
        elif rng.randrange(10) == 0:
            pixels.append(rng.getrandbits(32))
        else:
            pixels.append(pixels[i - period])
    return pixels


def row_copy_tile(rng):
    colour = rng.getrandbits(32)
    step = small(rng, 20)
    pixels = []
    for _ in range(TILE_WIDTH):
        pixels.append(colour)
        colour = add_channels(colour, step)
        if rng.randrange(3) == 0:
            colour = rng.getrandbits(32)
    for i in range(TILE_WIDTH, TILE_PIXELS):
        shift = rng.randrange(3)
        source = i - TILE_WIDTH - shift if i % TILE_WIDTH >= shift else i - TILE_WIDTH
        pixels.append(rng.getrandbits(32) if rng.randrange(12) == 0 else pixels[source])
    return pixels


def near_tile(rng):
    pixels = tiles.noise(rng)
    for _ in range(rng.randrange(14)):
        target = rng.randint(1, 30)
        source = rng.randrange(target)
        pixels[target] = pixels[source]
        pixels[target + 1] = pixels[source + 1]
    return pixels


def smooth_tile(rng):
    spread = 1 << rng.randrange(5)
    pixels = [rng.getrandbits(32)]
    for i in range(1, TILE_PIXELS):
        previous = pixels[i - TILE_WIDTH] if i % TILE_WIDTH == 0 else pixels[i - 1]
        pixels.append(add_channels(previous, small(rng, spread)))
    return pixels


def edges_tile(rng):
    colour = rng.getrandbits(32)
    other = rng.getrandbits(32)
    split_column = rng.randrange(TILE_WIDTH)
    split_row = rng.randrange(4)
    pixels = []
    for i in range(TILE_PIXELS):
        if rng.randrange(2) == 0:
            side = i % TILE_WIDTH >= split_column
        else:
            side = i // TILE_WIDTH >= split_row
        pixels.append(other if side else add_channels(colour, small(rng, 1)))
    return pixels


# Percent of tiles of each kind, as pick_kind in tb/common/fbc_ref_pkg.sv
SUSTAINED_MIX = [
    (8, lambda rng: tiles.flat(rng.getrandbits(32))),
    (8, tiles.noise),
    (14, gradient_tile),
    (12, lambda rng: tiles.palette(rng, rng.randint(2, 5))),
    (12, periodic_tile),
    (10, row_copy_tile),
    (12, near_tile),
    (16, smooth_tile),
    (8, edges_tile),
]


def sustained_workload(rng):
    weights = [weight for weight, _ in SUSTAINED_MIX]
    makers = [maker for _, maker in SUSTAINED_MIX]
    return [rng.choices(makers, weights)[0](rng) for _ in range(TILES)]


WORKLOADS = {
    "power_virus": virus_workload,
    "power_sustained": sustained_workload,
}


# Vector files

def workload_files(name):
    rng = random.Random(name)
    pixels_list = WORKLOADS[name](rng)
    stream = Stream(WINDOW_DEPTH)
    users = []
    for n, pixels in enumerate(pixels_list):
        users.append(int(n % FRAME_TILES == 0))
        stream.push_tile(pixels, frame_start=bool(users[-1]))
    banner = f"// Generated by {GENERATOR} (python3 {GENERATOR}) from the reference model. Do not edit."
    return stream_files(name, pixels_list, users, WINDOW_DEPTH, stream, banner)


def all_files():
    files = {}
    for name in WORKLOADS:
        files.update(workload_files(name))
    return files


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--check", action="store_true", help="compare instead of writing")
    parser.add_argument("--dir", type=Path, default=CASES_DIR, help="vector folder")
    args = parser.parse_args(argv)

    files = all_files()
    if args.check:
        differ = [name for name, text in files.items()
                  if not (args.dir / name).is_file() or (args.dir / name).read_text() != text]
        for name in differ:
            print(f"gen_workloads: {name} is missing or out of date")
        if differ:
            return 1
        print(f"gen_workloads: {len(files)} files up to date")
        return 0

    args.dir.mkdir(parents=True, exist_ok=True)
    for name, text in files.items():
        (args.dir / name).write_text(text)
    total = sum(len(text) for text in files.values())
    print(f"gen_workloads: wrote {len(files)} files, {total} bytes, to {args.dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
