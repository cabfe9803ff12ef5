"""Draws the macros, the south band, the crossbar and each requester's lookup-loop registers from the layout dump of
flow/golden_loop.tcl as a PNG, with the bank numbers on the macros."""

import struct
import sys
import zlib

WIDTH = 1200
SCALE = 3
WHITE = (255, 255, 255)
BAND = (250, 236, 200)
CORE = (170, 170, 170)
CROSSBAR = (110, 190, 110)
BANK = (40, 40, 40)
TRACKER = (120, 120, 120)
PIN_EDGE = (255, 210, 0)
REQUESTERS = [(220, 60, 40), (240, 150, 30), (40, 90, 220), (30, 170, 200)]

# 3 x 5 digits, one string per row
DIGITS = {
    "0": ["###", "#.#", "#.#", "#.#", "###"],
    "1": [".#.", "##.", ".#.", ".#.", "###"],
    "2": ["###", "..#", "###", "#..", "###"],
    "3": ["###", "..#", "###", "..#", "###"],
    "4": ["#.#", "#.#", "###", "..#", "..#"],
    "5": ["###", "#..", "###", "..#", "###"],
    "6": ["###", "#..", "###", "#.#", "###"],
    "7": ["###", "..#", "..#", "..#", "..#"],
    "8": ["###", "#.#", "###", "#.#", "###"],
    "9": ["###", "#.#", "###", "..#", "###"],
}


def main(dump, picture):
    rows = [line.split() for line in open(dump) if line.strip()]
    die = next(map(int, row[1:5]) for row in rows if row[0] == "die")
    left, bottom, right, top = die
    scale = WIDTH / (right - left)
    height = int((top - bottom) * scale) + 1
    image = [[WHITE] * WIDTH for _ in range(height)]

    def pixel(x, y):
        return min(WIDTH - 1, int((x - left) * scale)), min(height - 1, height - 1 - int((y - bottom) * scale))

    def fill(x0, y0, x1, y1, colour):
        for line in range(max(0, y0), min(height, y1 + 1)):
            for column in range(max(0, x0), min(WIDTH, x1 + 1)):
                image[line][column] = colour

    def dot(x, y, size, colour):
        column, line = pixel(x, y)
        fill(column - size, line - size, column + size, line + size, colour)

    def text(label, centre_x, centre_y, colour):
        width = len(label) * 4 * SCALE - SCALE
        start = centre_x - width // 2
        for index, character in enumerate(label):
            for row, pattern in enumerate(DIGITS[character]):
                for column, mark in enumerate(pattern):
                    if mark == "#":
                        x = start + (index * 4 + column) * SCALE
                        y = centre_y - 5 * SCALE // 2 + row * SCALE
                        fill(x, y, x + SCALE - 1, y + SCALE - 1, colour)

    # band between the core's south edge and the lowest macro
    core = next(list(map(int, row[1:5])) for row in rows if row[0] == "core")
    macros = [row for row in rows if row[0] == "macro"]
    band_top = min(int(row[2]) for row in macros)
    x0, y1 = pixel(core[0], core[1])
    x1, y0 = pixel(core[2], band_top)
    fill(x0, y0, x1, y1, BAND)

    for row in rows:
        if row[0] == "crossbar":
            dot(int(row[1]), int(row[2]), 0, CROSSBAR)
    for row in rows:
        if row[0] == "register":
            dot(int(row[2]), int(row[3]), 1, REQUESTERS[int(row[1])])

    for row in macros:
        x0, y1 = pixel(int(row[1]), int(row[2]))
        x1, y0 = pixel(int(row[3]), int(row[4]))
        fill(x0, y0, x1, y1, TRACKER if row[6] == "tracker" else BANK)
        pin_edge = x1 if row[5] == "MY" else x0
        fill(pin_edge - 1, y0, pin_edge + 1, y1, PIN_EDGE)
        if row[6] != "tracker":
            text(row[6], (x0 + x1) // 2, (y0 + y1) // 2, WHITE)

    # centroid of each requester's loop registers
    for requester in range(4):
        points = [(int(row[2]), int(row[3])) for row in rows if row[0] == "register" and int(row[1]) == requester]
        if points:
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            column, line = pixel(x, y)
            fill(column - 9, line - 2, column + 9, line + 2, (0, 0, 0))
            fill(column - 2, line - 9, column + 2, line + 9, (0, 0, 0))
            fill(column - 7, line - 1, column + 7, line + 1, REQUESTERS[requester])
            fill(column - 1, line - 7, column + 1, line + 7, REQUESTERS[requester])

    x0, y1 = pixel(core[0], core[1])
    x1, y0 = pixel(core[2], core[3])
    fill(x0, y0, x1, y0, CORE)
    fill(x0, y1, x1, y1, CORE)
    fill(x0, y0, x0, y1, CORE)
    fill(x1, y0, x1, y1, CORE)

    raw = b"".join(b"\x00" + bytes(value for point in row for value in point) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", WIDTH, height, 8, 2, 0, 0, 0)
    with open(picture, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
