"""Heat maps as PNG files, in plain Python (zlib only), for the layout reports.

A map is a list of rows of values, row 0 at the bottom of the die. Values
are scaled between low and high onto a blue-green-yellow-red ramp; a value
above high is drawn magenta, a missing value (None) light grey.
"""

import struct
import zlib

RAMP = [(0.0, (49, 54, 149)), (0.25, (69, 117, 180)), (0.5, (116, 196, 118)),
        (0.75, (254, 224, 76)), (1.0, (215, 48, 39))]
OVER = (200, 0, 200)
EMPTY = (225, 225, 225)
GAP = (255, 255, 255)


def colour(value, low, high):
    if value is None:
        return EMPTY
    if value > high:
        return OVER
    share = 0.0 if high <= low else max(0.0, (value - low) / (high - low))
    for (left, left_rgb), (right, right_rgb) in zip(RAMP, RAMP[1:]):
        if share <= right:
            t = (share - left) / (right - left)
            return tuple(round(a + (b - a) * t) for a, b in zip(left_rgb, right_rgb))
    return RAMP[-1][1]


def write_png(path, pixels):
    """pixels: list of rows (top row first) of (r, g, b) tuples."""
    height = len(pixels)
    width = len(pixels[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in pixels)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                   + chunk(b"IEND", b""))


def panels_png(path, maps, low, high, scale=6, gap=12, columns=3):
    """Several maps of one size side by side, each tile scale x scale pixels,
    with a ramp strip from low to high along the bottom."""
    rows = len(maps[0])
    cols = len(maps[0][0])
    lines = (len(maps) + columns - 1) // columns
    width = columns * cols * scale + (columns + 1) * gap
    ramp_height = 3 * gap
    height = lines * rows * scale + (lines + 1) * gap + ramp_height
    pixels = [[GAP] * width for _ in range(height)]
    for number, grid in enumerate(maps):
        top = gap + (number // columns) * (rows * scale + gap)
        left = gap + (number % columns) * (cols * scale + gap)
        for row in range(rows):
            y0 = top + (rows - 1 - row) * scale
            for col in range(cols):
                rgb = colour(grid[row][col], low, high)
                for y in range(y0, y0 + scale):
                    line = pixels[y]
                    for x in range(left + col * scale, left + (col + 1) * scale):
                        line[x] = rgb
    # ramp, low on the left, with the over colour at its right end
    y0 = height - ramp_height + gap // 2
    span = width - 2 * gap
    for x in range(span):
        value = low + (high - low) * x / max(span - 1, 1)
        rgb = colour(value, low, high) if x < span - gap else OVER
        for y in range(y0, y0 + gap):
            pixels[y][gap + x] = rgb
    write_png(path, pixels)
