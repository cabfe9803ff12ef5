"""Draws a placed or routed database as a PNG: cells coloured by unit (buffers, taps and fill left out), macros dark
with their pin edge marked."""

import struct
import sys
import zlib

WIDTH = 1200
COLOURS = {
    "port0": (220, 70, 50),
    "port1": (50, 110, 220),
    "golden": (50, 160, 70),
    "hosts": (200, 150, 30),
    "regs": (150, 70, 190),
    "conflict": (30, 180, 180),
}


def main(dump, picture):
    rows = [line.split() for line in open(dump) if line.strip()]
    left, bottom, right, top = map(int, rows[0][1:5])
    scale = WIDTH / (right - left)
    height = int((top - bottom) * scale) + 1
    image = [[(255, 255, 255)] * WIDTH for _ in range(height)]

    def pixel(x, y):
        return min(WIDTH - 1, int((x - left) * scale)), min(height - 1, height - 1 - int((y - bottom) * scale))

    for row in rows[1:]:
        if row[0] == "cell" and row[3] != "other":
            column, line = pixel(int(row[1]), int(row[2]))
            for dy in (0, 1):
                for dx in (0, 1):
                    image[min(height - 1, line + dy)][min(WIDTH - 1, column + dx)] = COLOURS[row[3]]
    for row in rows[1:]:
        if row[0] != "macro":
            continue
        x0, y1 = pixel(int(row[1]), int(row[2]))
        x1, y0 = pixel(int(row[3]), int(row[4]))
        pin_edge = x1 if row[5] == "MY" else x0
        for line in range(y0, y1 + 1):
            for column in range(x0, x1 + 1):
                image[line][column] = (40, 40, 40)
            for column in range(max(0, pin_edge - 1), min(WIDTH, pin_edge + 2)):
                image[line][column] = (255, 210, 0)

    raw = b"".join(b"\x00" + bytes(value for point in row for value in point) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    with open(picture, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
