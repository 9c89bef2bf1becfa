"""Tile packet packing and unpacking."""

import numpy as np

import transform

BEAT_BITS = 256
HEADER_BITS = 112
MAX_BEATS = 5
MAX_WIDTH = 12
GROUPS = 12
CHANNELS = 3
TYPE_TILE = 1


def channels_of(pixels):
    """30-bit pixels (..., 4, 8) to channel values (..., 3, 4, 8)."""
    pixels = np.asarray(pixels, dtype=np.int64)
    return np.stack([(pixels >> (10 * c)) & 0x3FF for c in range(CHANNELS)], axis=-3)


def pixels_of(channels):
    """Channel values (..., 3, 4, 8) to 30-bit pixels (..., 4, 8)."""
    channels = np.asarray(channels, dtype=np.int64)
    return channels[..., 0, :, :] | (channels[..., 1, :, :] << 10) | (channels[..., 2, :, :] << 20)


def groups_of(pixels):
    """Pixels of one tile to the twelve coefficient groups, g = 3 * subband + channel."""
    per_channel = transform.split_subbands(transform.forward(channels_of(pixels)))
    return per_channel.swapaxes(-3, -2).reshape(per_channel.shape[:-3] + (GROUPS, 8))


def pixels_from_groups(groups):
    groups = np.asarray(groups, dtype=np.int64)
    per_channel = groups.reshape(groups.shape[:-2] + (4, CHANNELS, 8)).swapaxes(-3, -2)
    return pixels_of(transform.inverse(transform.join_subbands(per_channel)))


def value_width(value):
    """Minimum two's-complement width, 0 for 0."""
    value = int(value)
    if value == 0:
        return 0
    magnitude = value if value > 0 else -value - 1
    return magnitude.bit_length() + 1


def group_widths(groups):
    return [max(value_width(v) for v in group) for group in np.asarray(groups).reshape(GROUPS, 8)]


def beat_count(widths):
    return -(-(HEADER_BITS + 8 * sum(widths)) // BEAT_BITS)


def pack(groups, frame=0, band=0, column=0):
    """Twelve groups to the list of beats (256-bit integers)."""
    groups = np.asarray(groups).reshape(GROUPS, 8)
    widths = group_widths(groups)
    if max(widths) > MAX_WIDTH:
        raise ValueError(f"width {max(widths)} above {MAX_WIDTH}")
    beats = beat_count(widths)
    if beats > MAX_BEATS:
        raise ValueError(f"{beats} beats")

    # Header
    packet = TYPE_TILE | (beats - 1) << 4 | (frame & 0xFF) << 8 | (band & 0x3FF) << 16 | (column & 0x1FF) << 26
    for g, width in enumerate(widths):
        packet |= width << (64 + 4 * g)

    # Payload
    position = HEADER_BITS
    for g, width in enumerate(widths):
        for value in groups[g]:
            if width:
                packet |= (int(value) & ((1 << width) - 1)) << position
            position += width

    return [(packet >> (BEAT_BITS * b)) & ((1 << BEAT_BITS) - 1) for b in range(beats)]


def unpack(beats):
    """Beats to a dict of header fields, widths and groups; ValueError on a malformed tile."""
    packet = 0
    for b, beat in enumerate(beats):
        packet |= int(beat) << (BEAT_BITS * b)

    # Header
    if packet & 0xF != TYPE_TILE:
        raise ValueError("not a tile packet")
    length = (packet >> 4 & 0x7) + 1
    widths = [packet >> (64 + 4 * g) & 0xF for g in range(GROUPS)]
    if length != len(beats):
        raise ValueError(f"length field {length}, {len(beats)} beats given")
    if max(widths) > MAX_WIDTH:
        raise ValueError("width above 12")
    if beat_count(widths) != length:
        raise ValueError(f"widths need {beat_count(widths)} beats, length field says {length}")

    # Payload
    groups = np.zeros((GROUPS, 8), dtype=np.int64)
    position = HEADER_BITS
    for g, width in enumerate(widths):
        for j in range(8):
            if width:
                raw = packet >> position & ((1 << width) - 1)
                groups[g, j] = raw - (1 << width) if raw >> (width - 1) else raw
            position += width

    return {
        "frame": packet >> 8 & 0xFF,
        "band": packet >> 16 & 0x3FF,
        "column": packet >> 26 & 0x1FF,
        "widths": widths,
        "groups": groups,
    }


def encode_tile(pixels, frame=0, band=0, column=0):
    return pack(groups_of(pixels), frame, band, column)


def decode_tile(beats):
    return pixels_from_groups(unpack(beats)["groups"])
