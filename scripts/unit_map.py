#!/usr/bin/env python3
"""Unit map: a small PNG of a placed level, each unit in its own colour."""

import struct
import sys
import zlib

COLOURS = {
    "u_median.u_sort": (230, 60, 60),
    "u_median.u_merge": (250, 160, 40),
    "u_median": (240, 220, 60),
    "u_median.u_select": (200, 200, 120),
    "u_history": (60, 200, 240),
    "u_detect": (250, 110, 200),
    "u_schedule": (170, 90, 250),
    "u_fft64": (70, 200, 90),
    "u_ifft64": (40, 120, 220),
    "u_logpow": (150, 240, 150),
    "u_binstore": (160, 110, 70),
    "u_ring": (255, 255, 255),
}
OTHER = (120, 120, 120)
MACRO = (70, 70, 70)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def main():
    source, target = sys.argv[1], sys.argv[2]
    width = int(sys.argv[3]) if len(sys.argv) > 3 else 800
    lines = [line.rstrip("\n").split("\t") for line in open(source)]
    if not lines or lines[0][0] != "die":
        sys.exit(f"unit map: {source} has no die line")
    die_x, die_y = float(lines[0][1]), float(lines[0][2])
    scale = width / die_x
    height = int(die_y * scale + 0.5)
    pixels = bytearray([0] * (width * height * 3))
    counts = {}
    for fields in lines[1:]:
        if len(fields) != 6:
            sys.exit(f"unit map: unparsed line {fields!r}")
        kind, owner = fields[0], fields[1]
        x0, y0, x1, y1 = (float(value) for value in fields[2:])
        colour = MACRO if kind == "macro" else COLOURS.get(owner, OTHER)
        counts[owner] = counts.get(owner, 0) + 1
        for y in range(int(y0 * scale), max(int(y0 * scale) + 1, int(y1 * scale))):
            for x in range(int(x0 * scale), max(int(x0 * scale) + 1, int(x1 * scale))):
                if 0 <= x < width and 0 <= y < height:
                    row = height - 1 - y
                    pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)
    write_png(target, width, height, pixels)
    print(f"unit map: {sum(counts.values())} objects drawn into {target} ({width} x {height})")


if __name__ == "__main__":
    main()
