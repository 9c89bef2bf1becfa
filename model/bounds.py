#!/usr/bin/env python3
"""Coefficient ranges of 10-bit channels: sound bounds and reached extremes."""

import itertools

import numpy as np

import transform

CHANNEL_MAX = 1023
SIGNED_12 = (-2048, 2047)


# Interval arithmetic

def interval_step(low, high):
    even_low, even_high = low[..., 0::2], high[..., 0::2]
    odd_low, odd_high = low[..., 1::2], high[..., 1::2]

    right_low = np.concatenate([even_low[..., 1:], even_low[..., -1:]], axis=-1)
    right_high = np.concatenate([even_high[..., 1:], even_high[..., -1:]], axis=-1)
    detail_low = odd_low - (even_high + right_high) // 2
    detail_high = odd_high - (even_low + right_low) // 2

    left_low = np.concatenate([detail_low[..., :1], detail_low[..., :-1]], axis=-1)
    left_high = np.concatenate([detail_high[..., :1], detail_high[..., :-1]], axis=-1)
    smooth_low = even_low + (left_low + detail_low + 2) // 4
    smooth_high = even_high + (left_high + detail_high + 2) // 4

    out_low = np.empty_like(low)
    out_high = np.empty_like(high)
    out_low[..., 0::2], out_low[..., 1::2] = smooth_low, detail_low
    out_high[..., 0::2], out_high[..., 1::2] = smooth_high, detail_high
    return out_low, out_high


def interval_bounds():
    """Per-position interval (low, high) of the transformed tile."""
    shape = (transform.ROWS, transform.COLUMNS)
    low = np.full(shape, -transform.LEVEL_SHIFT, dtype=np.int64)
    high = np.full(shape, CHANNEL_MAX - transform.LEVEL_SHIFT, dtype=np.int64)
    low, high = interval_step(low, high)
    low, high = interval_step(low.T, high.T)
    return low.T, high.T


# Support of each coefficient

def dependency_step(sets):
    half = len(sets) // 2
    even, odd = sets[0::2], sets[1::2]
    detail = [odd[i] | even[i] | even[min(i + 1, half - 1)] for i in range(half)]
    smooth = [even[i] | detail[max(i - 1, 0)] | detail[i] for i in range(half)]
    return [value for pair in zip(smooth, detail) for value in pair]


def supports():
    """Set of pixel indices (r * 8 + c) that each coefficient depends on."""
    grid = [[{r * transform.COLUMNS + c} for c in range(transform.COLUMNS)] for r in range(transform.ROWS)]
    grid = [dependency_step(row) for row in grid]
    columns = [dependency_step([grid[r][c] for r in range(transform.ROWS)]) for c in range(transform.COLUMNS)]
    return [[columns[c][r] for c in range(transform.COLUMNS)] for r in range(transform.ROWS)]


# Search over extreme inputs

def vertex_extremes(row, column, support, chunk=1 << 16):
    """Min and max of one coefficient over all 0/1023 patterns of its support."""
    pixels = sorted(support)
    count = 1 << len(pixels)
    best = {"min": (None, None), "max": (None, None)}
    for start in range(0, count, chunk):
        codes = np.arange(start, min(start + chunk, count), dtype=np.int64)
        bits = (codes[:, None] >> np.arange(len(pixels))) & 1
        tiles = np.zeros((len(codes), transform.ROWS * transform.COLUMNS), dtype=np.int64)
        tiles[:, pixels] = bits * CHANNEL_MAX
        tiles = tiles.reshape(-1, transform.ROWS, transform.COLUMNS)
        values = transform.forward(tiles)[:, row, column]
        for key, pick in (("min", np.argmin), ("max", np.argmax)):
            index = pick(values)
            value = int(values[index])
            if best[key][0] is None or (value < best[key][0] if key == "min" else value > best[key][0]):
                best[key] = (value, tiles[index].copy())
    return best


def refine(tile, row, column, support, sign):
    """Single-pixel hill climb over all channel values, sign +1 to raise, -1 to lower."""
    tile = tile.copy()
    levels = np.arange(CHANNEL_MAX + 1, dtype=np.int64)
    current = int(transform.forward(tile)[row, column])
    while True:
        candidates = []
        for pixel in sorted(support):
            trial = np.repeat(tile[None], len(levels), axis=0).reshape(len(levels), -1)
            trial[:, pixel] = levels
            candidates.append(trial.reshape(-1, transform.ROWS, transform.COLUMNS))
        candidates = np.concatenate(candidates)
        values = sign * transform.forward(candidates)[:, row, column]
        index = int(np.argmax(values))
        if values[index] <= sign * current:
            return current, tile
        current = sign * int(values[index])
        tile = candidates[index]


def search_extremes():
    """Per-position reached (min, max) and the channel tiles that reach them."""
    support = supports()
    reached = {}
    for row, column in itertools.product(range(transform.ROWS), range(transform.COLUMNS)):
        best = vertex_extremes(row, column, support[row][column])
        low, low_tile = refine(best["min"][1], row, column, support[row][column], -1)
        high, high_tile = refine(best["max"][1], row, column, support[row][column], +1)
        reached[row, column] = (low, high, low_tile, high_tile)
    return reached


def subband_table():
    """Rows of (subband, bound low, bound high, reached low, reached high)."""
    bound_low, bound_high = interval_bounds()
    reached = search_extremes()
    table = []
    for name in transform.SUBBANDS:
        row0, column0 = transform.SUBBAND_OFFSET[name]
        positions = [(r, c) for r in range(row0, transform.ROWS, 2) for c in range(column0, transform.COLUMNS, 2)]
        table.append((
            name,
            min(int(bound_low[p]) for p in positions),
            max(int(bound_high[p]) for p in positions),
            min(reached[p][0] for p in positions),
            max(reached[p][1] for p in positions),
        ))
    return table


def main():
    table = subband_table()
    print(f"{'subband':8} {'bound':>14} {'reached':>14}")
    for name, bound_low, bound_high, low, high in table:
        print(f"{name:8} {f'[{bound_low}, {bound_high}]':>14} {f'[{low}, {high}]':>14}")
    fits = all(SIGNED_12[0] <= row[1] and row[2] <= SIGNED_12[1] for row in table)
    print("12 bits signed suffice" if fits else "12 bits signed do NOT suffice")
    return 0 if fits else 1


if __name__ == "__main__":
    raise SystemExit(main())
