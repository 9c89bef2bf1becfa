#!/usr/bin/env python3
"""Writes the tile test inputs of tests/cases."""

import argparse
import filecmp
import pathlib
import sys
import tempfile

import numpy as np

import bounds
import packing
import secded
import transform

TILES = 1024
BEATS_PER_TILE = 5
PAIRS_PER_TILE = 16
CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"
GENERATOR = "model/gen_cases.py"

# Index ranges of the tile classes
CLASSES = [
    ("worst case", 128, "0/1023 patterns that reach the coefficient extremes, 5 beats"),
    ("flat, one beat", 64, "one value per channel within 32 of mid-grey"),
    ("flat", 64, "one value per channel anywhere in 0 to 1023"),
    ("gradient", 128, "linear ramps in any direction, clipped"),
    ("noise", 128, "uniform noise over 0 to 1023"),
    ("natural", 256, "8x4 windows of a smooth synthetic image"),
    ("width sweep", 156, "group (i - 768) / 13, rounded down, at width (i - 768) mod 13"),
    ("mixed noise", 100, "noise of random amplitude about a random level"),
]


# Channel tiles, shape (3, 4, 8), values 0..1023

def total_width(channel_tiles):
    groups = transform.split_subbands(transform.forward(channel_tiles))
    magnitude = np.maximum(groups, -groups - 1)
    width = np.where(groups == 0, 0, np.ceil(np.log2(magnitude + 1)).astype(np.int64) + 1)
    return width.max(axis=-1).sum(axis=-1)


def widest(tile, rng, free=None):
    """Hill climb of 0/1023 pixels towards full width in every subband."""
    tile = tile.reshape(-1).copy()
    free = np.arange(tile.size) if free is None else np.asarray(free)

    def score(tiles):
        coefficients = transform.forward(tiles.reshape(-1, transform.ROWS, transform.COLUMNS))
        peaks = np.abs(transform.split_subbands(coefficients)).max(axis=-1)
        return total_width(tiles.reshape(-1, transform.ROWS, transform.COLUMNS)) * 10000 + peaks.sum(axis=-1)

    current = score(tile[None])[0]
    while True:
        trials = np.repeat(tile[None], len(free), axis=0)
        trials[np.arange(len(free)), free] = bounds.CHANNEL_MAX - trials[np.arange(len(free)), free]
        values = score(trials)
        index = int(np.argmax(values))
        if values[index] <= current:
            return tile.reshape(transform.ROWS, transform.COLUMNS)
        current = values[index]
        tile = trials[index]


def worst_case_pool(rng):
    """Extreme patterns of every coefficient, completed, and climbed 0/1023 patterns."""
    extremes = []
    support = bounds.supports()
    for (row, column), (_, _, low_tile, high_tile) in sorted(bounds.search_extremes().items()):
        free = [p for p in range(32) if p not in support[row][column]]
        for tile in (low_tile, high_tile):
            extremes.append(widest(tile, rng, free) if free else tile)

    climbed = []
    while len(climbed) < 200:
        tile = widest(rng.integers(0, 2, (transform.ROWS, transform.COLUMNS)) * bounds.CHANNEL_MAX, rng)
        if total_width(tile[None])[0] == 4 * packing.MAX_WIDTH:
            climbed.append(tile)
    return extremes, climbed


def worst_case_tiles(rng, count):
    extremes, climbed = worst_case_pool(rng)
    tiles = []
    for i in range(count):
        own = extremes[i] if i < len(extremes) else climbed[rng.integers(len(climbed))]
        channels = [own] + [climbed[rng.integers(len(climbed))] for _ in range(2)]
        order = rng.permutation(3)
        tiles.append(np.stack([channels[k] for k in order]))
    return tiles, climbed


def flat_tiles(rng, count, spread):
    tiles = []
    for _ in range(count):
        levels = rng.integers(512 - spread, 512 + spread, 3) if spread else rng.integers(0, 1024, 3)
        tiles.append(np.broadcast_to(levels[:, None, None], (3, 4, 8)).copy())
    if spread:
        tiles[0][:] = 512
    else:
        tiles[0][:] = 0
        tiles[1][:] = 1023
    return tiles


def gradient_tiles(rng, count):
    rows, columns = np.mgrid[0:4, 0:8]
    tiles = []
    for i in range(count):
        base = rng.integers(0, 1024, (3, 1, 1))
        limit = [4, 40, 140][i % 3]
        slope_row = rng.integers(-limit, limit + 1, (3, 1, 1)) * (i % 4 != 1)
        slope_column = rng.integers(-limit, limit + 1, (3, 1, 1)) * (i % 4 != 2)
        tiles.append(np.clip(base + slope_row * rows + slope_column * columns, 0, 1023))
    return tiles


def noise_tiles(rng, count):
    return [rng.integers(0, 1024, (3, 4, 8)) for _ in range(count)]


def natural_tiles(rng, count):
    """Tiles cut from a 64 x 256 image of a few low-frequency waves per channel."""
    height, width = 64, 256
    y, x = np.mgrid[0:height, 0:width].astype(float)
    image = np.zeros((3, height, width))
    for channel in range(3):
        level = np.full((height, width), rng.uniform(200, 800))
        for _ in range(5):
            frequency_y, frequency_x = rng.uniform(-0.06, 0.06, 2)
            phase = rng.uniform(0, 2 * np.pi)
            level += rng.uniform(5, 120) * np.cos(2 * np.pi * (frequency_y * y + frequency_x * x) + phase)
        image[channel] = level + rng.normal(0, 1.0, (height, width))
    image = np.clip(np.rint(image), 0, 1023).astype(np.int64)

    tiles = []
    for band in range(height // 4):
        for column in range(width // 8):
            tiles.append(image[:, 4 * band:4 * band + 4, 8 * column:8 * column + 8])
    order = rng.permutation(len(tiles))[:count]
    return [tiles[k] for k in sorted(order)]


def channel_groups(tile):
    """Coefficients of a (3, 4, 8) tile as twelve groups."""
    return packing.groups_of(packing.pixels_of(tile))


def tile_from_groups(groups):
    """Channel tile with these coefficients, or None when a value leaves 0..1023."""
    per_channel = np.asarray(groups, dtype=np.int64).reshape(4, 3, 8).swapaxes(0, 1)
    channels = transform.inverse(transform.join_subbands(per_channel))
    return channels if channels.min() >= 0 and channels.max() <= 1023 else None


def random_width_values(rng, width, count=8):
    if width == 0:
        return np.zeros(count, dtype=np.int64)
    values = rng.integers(-(1 << (width - 1)), 1 << (width - 1), count)
    values[rng.integers(count)] = -(1 << (width - 1)) if rng.integers(2) else (1 << (width - 1)) - 1
    return values


def width_tile(rng, group, width, pool):
    """A tile whose group has exactly the given width."""
    for _ in range(400):
        groups = np.stack([random_width_values(rng, int(rng.integers(0, 5))) for _ in range(12)])
        groups[group] = random_width_values(rng, width)
        tile = tile_from_groups(groups)
        if tile is not None:
            return tile

    # Large widths: scale a full-width pattern about mid-grey
    for _ in range(50):
        base = np.stack([pool[rng.integers(len(pool))] for _ in range(3)])
        for factor in rng.permutation(np.linspace(0.0, 1.0, 401)):
            tile = np.rint(512 + factor * (base - 512)).astype(np.int64)
            if packing.group_widths(channel_groups(tile))[group] == width:
                return tile
    raise RuntimeError(f"no tile found for group {group} at width {width}")


def mixed_noise_tiles(rng, count):
    tiles = []
    for _ in range(count):
        level = rng.integers(0, 1024, (3, 1, 1))
        amplitude = np.rint(2 ** rng.uniform(0, 10, (3, 1, 1))).astype(np.int64)
        tiles.append(np.clip(level + rng.integers(-amplitude, amplitude + 1, (3, 4, 8)), 0, 1023))
    return tiles


def all_tiles():
    rng = np.random.default_rng(20261222)
    worst, pool = worst_case_tiles(rng, 128)
    tiles = worst
    tiles += flat_tiles(rng, 64, 32)
    tiles += flat_tiles(rng, 64, 0)
    tiles += gradient_tiles(rng, 128)
    tiles += noise_tiles(rng, 128)
    tiles += natural_tiles(rng, 256)
    tiles += [width_tile(rng, group, width, pool) for group in range(12) for width in range(13)]
    tiles += mixed_noise_tiles(rng, 100)
    assert len(tiles) == TILES == sum(size for _, size, _ in CLASSES)
    return [packing.pixels_of(np.asarray(tile, dtype=np.int64)) for tile in tiles]


# Line-buffer writes of one tile

def line_words(pixels):
    """The 16 78-bit writes, row 0 pairs 0..3 first, as {odd, even} code words."""
    words = []
    for row in range(4):
        for pair in range(4):
            even = secded.encode_pixel(int(pixels[row, 2 * pair]))
            odd = secded.encode_pixel(int(pixels[row, 2 * pair + 1]))
            words.append(odd << secded.WORD_BITS | even)
    return words


def class_ranges():
    start = 0
    for name, size, description in CLASSES:
        yield name, start, start + size - 1, description
        start += size


def readme(histogram):
    beat_columns = range(1, 6)
    lines = [
        "Tile test inputs",
        "================",
        "",
        f"This README and the three hex files are written by ``{GENERATOR}`` from",
        "fixed seeds, so running it again gives the same bytes. The files hold 1,024",
        "tiles of 8 x 4 pixels and serve the lane testbench and any other bench that",
        "needs legal tile packets with known pixels. Each hex file can be read with",
        "``$readmemh``, and its first line is a comment that names the generator.",
        "",
        "Files",
        "-----",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - File",
        "     - Lines per tile",
        "     - Word",
        "   * - ``tile_beats.hex``",
        "     - 5",
        "     - 256-bit packet beat, beat 0 first, unused beats 0. Frame, band and",
        "       column of the header are 0, to be filled in by the bench.",
        "   * - ``tile_pixels.hex``",
        "     - 32",
        "     - 30-bit source pixel ``{channel 2, channel 1, channel 0}``, line",
        "       ``r * 8 + c`` for row ``r`` and column ``c``",
        "   * - ``tile_words.hex``",
        "     - 16",
        "     - 78-bit line-buffer write ``{odd code word, even code word}``, line",
        "       ``4 * r + k`` for row ``r`` and pixel pair ``k`` (pixels ``2k`` and",
        "       ``2k + 1``)",
        "",
        "Tile ``i`` starts at line ``5 i``, ``32 i`` and ``16 i`` of the three",
        "files, not counting the comment line.",
        "",
        "Tile classes",
        "------------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Tiles",
        "     - Class",
        "     - Content",
    ]
    for name, first, last, description in class_ranges():
        lines += [f"   * - {first} to {last}", f"     - {name}", f"     - {description}"]
    lines += [
        "",
        "Tiles 0 to 63 carry, in one channel each, the pattern that reaches the",
        "minimum or maximum of one coefficient position in the search of",
        "``model/bounds.py`` (tile ``2 (8 r + c)`` the minimum at row ``r`` and",
        "column ``c`` of the transformed tile, the next one the maximum). The pixels",
        "outside that coefficient's support are chosen to widen the other subbands.",
        "The other channels, and all three channels of tiles 64 to 127, are 0/1023",
        "patterns climbed until every subband is 12 bits wide. The width sweep covers",
        "every width from 0 to 12 in every group.",
        "",
        "Beat counts",
        "-----------",
        "",
        ".. list-table::",
        "   :header-rows: 1",
        "",
        "   * - Class",
    ]
    lines += [f"     - {beats} beat{'s' if beats > 1 else ''}" for beats in beat_columns]
    for name, first, last, _ in list(class_ranges()) + [("all", 0, TILES - 1, "")]:
        counts = [sum(1 for i in range(first, last + 1) if histogram[i] == beats) for beats in beat_columns]
        lines += [f"   * - {name}"] + [f"     - {count}" for count in counts]
    return "\n".join(lines) + "\n"


def write(directory):
    directory = pathlib.Path(directory)
    directory.mkdir(parents=True, exist_ok=True)
    tiles = all_tiles()
    header = f"// Generated by {GENERATOR}; do not edit."

    beats_lines, pixel_lines, word_lines, histogram = [header], [header], [header], []
    for pixels in tiles:
        beats = packing.encode_tile(pixels)
        assert np.array_equal(packing.decode_tile(beats), pixels)
        histogram.append(len(beats))
        beats_lines += [f"{beat:064x}" for beat in beats + [0] * (BEATS_PER_TILE - len(beats))]
        pixel_lines += [f"{int(p):08x}" for p in pixels.reshape(-1)]
        word_lines += [f"{word:020x}" for word in line_words(pixels)]

    (directory / "tile_beats.hex").write_text("\n".join(beats_lines) + "\n")
    (directory / "tile_pixels.hex").write_text("\n".join(pixel_lines) + "\n")
    (directory / "tile_words.hex").write_text("\n".join(word_lines) + "\n")
    (directory / "README.rst").write_text(readme(histogram))
    return histogram


FILES = ("tile_beats.hex", "tile_pixels.hex", "tile_words.hex", "README.rst")


def check(directory=CASES):
    """True when a fresh run gives the files in directory, byte for byte."""
    with tempfile.TemporaryDirectory() as scratch:
        write(scratch)
        match, mismatch, errors = filecmp.cmpfiles(scratch, directory, FILES, shallow=False)
        return not mismatch and not errors


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=str(CASES), help="output folder")
    parser.add_argument("--check", action="store_true", help="compare a fresh run with the output folder")
    arguments = parser.parse_args()
    if arguments.check:
        same = check(arguments.out)
        print(f"{arguments.out}: {'up to date' if same else 'differs from a fresh run'}")
        return 0 if same else 1

    histogram = write(arguments.out)
    print(f"{len(histogram)} tiles, beats 1..5: {[histogram.count(b) for b in range(1, 6)]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
