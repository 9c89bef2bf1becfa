"""Reversible 5/3 lifting of one 8x4 tile channel."""

import numpy as np

LEVEL_SHIFT = 512
ROWS = 4
COLUMNS = 8
SUBBANDS = ("LL", "HL", "LH", "HH")

# Offset of each subband in the transformed tile (row, column)
SUBBAND_OFFSET = {"LL": (0, 0), "HL": (0, 1), "LH": (1, 0), "HH": (1, 1)}


def forward_step(x):
    """One forward lifting step along the last axis."""
    even = x[..., 0::2]
    odd = x[..., 1::2]

    # Symmetric extension: x[N] = x[N-2] and d[-1] = d[0]
    even_right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    detail = odd - (even + even_right) // 2
    detail_left = np.concatenate([detail[..., :1], detail[..., :-1]], axis=-1)
    smooth = even + (detail_left + detail + 2) // 4

    out = np.empty_like(x)
    out[..., 0::2] = smooth
    out[..., 1::2] = detail
    return out


def inverse_step(y):
    """One inverse lifting step along the last axis."""
    smooth = y[..., 0::2]
    detail = y[..., 1::2]

    detail_left = np.concatenate([detail[..., :1], detail[..., :-1]], axis=-1)
    even = smooth - (detail_left + detail + 2) // 4
    even_right = np.concatenate([even[..., 1:], even[..., -1:]], axis=-1)
    odd = detail + (even + even_right) // 2

    out = np.empty_like(y)
    out[..., 0::2] = even
    out[..., 1::2] = odd
    return out


def forward(channel):
    """10-bit channel values (..., 4, 8) to the transformed tile."""
    x = np.asarray(channel, dtype=np.int64) - LEVEL_SHIFT
    x = forward_step(x)
    x = forward_step(x.swapaxes(-1, -2)).swapaxes(-1, -2)
    return x


def inverse(coefficients):
    """Transformed tile (..., 4, 8) back to 10-bit channel values."""
    y = np.asarray(coefficients, dtype=np.int64)
    y = inverse_step(y.swapaxes(-1, -2)).swapaxes(-1, -2)
    y = inverse_step(y)
    return y + LEVEL_SHIFT


def subband(tile, name):
    """The eight coefficients of one subband, j = 4m + n."""
    row, column = SUBBAND_OFFSET[name]
    return np.asarray(tile)[..., row::2, column::2].reshape(tile.shape[:-2] + (8,))


def split_subbands(tile):
    """Transformed tile to a (..., 4, 8) array ordered LL, HL, LH, HH."""
    return np.stack([subband(tile, name) for name in SUBBANDS], axis=-2)


def join_subbands(groups):
    """Inverse of split_subbands."""
    groups = np.asarray(groups, dtype=np.int64)
    tile = np.empty(groups.shape[:-2] + (ROWS, COLUMNS), dtype=np.int64)
    for index, name in enumerate(SUBBANDS):
        row, column = SUBBAND_OFFSET[name]
        tile[..., row::2, column::2] = groups[..., index, :].reshape(groups.shape[:-2] + (2, 4))
    return tile
