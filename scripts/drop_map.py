#!/usr/bin/env python3
"""Static drop map of one rail"""

import argparse
import csv
import re
import struct
import sys
import zlib

# Glyphs of five columns by seven rows, one string a row
GLYPHS = {
    " ": ["00000"] * 7,
    "0": ["01110", "10001", "10011", "10101", "11001", "10001", "01110"],
    "1": ["00100", "01100", "00100", "00100", "00100", "00100", "01110"],
    "2": ["01110", "10001", "00001", "00010", "00100", "01000", "11111"],
    "3": ["11110", "00001", "00001", "01110", "00001", "00001", "11110"],
    "4": ["00010", "00110", "01010", "10010", "11111", "00010", "00010"],
    "5": ["11111", "10000", "11110", "00001", "00001", "10001", "01110"],
    "6": ["00110", "01000", "10000", "11110", "10001", "10001", "01110"],
    "7": ["11111", "00001", "00010", "00100", "01000", "01000", "01000"],
    "8": ["01110", "10001", "10001", "01110", "10001", "10001", "01110"],
    "9": ["01110", "10001", "10001", "01111", "00001", "00010", "01100"],
    ".": ["00000", "00000", "00000", "00000", "00000", "01100", "01100"],
    ",": ["00000", "00000", "00000", "00000", "01100", "00100", "01000"],
    "%": ["11000", "11001", "00010", "00100", "01000", "10011", "00011"],
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "c": ["00000", "00000", "01110", "10000", "10000", "10001", "01110"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "g": ["00000", "01111", "10001", "10001", "01111", "00001", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "l": ["01100", "00100", "00100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "n": ["00000", "00000", "10110", "11001", "10001", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "10001", "11110", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "s": ["00000", "00000", "01111", "10000", "01110", "00001", "11110"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
}
PALETTE = [(40, 40, 160), (0, 170, 220), (40, 190, 60), (240, 220, 0), (220, 30, 20)]
BACKGROUND = (225, 225, 225)
TEXT = (20, 20, 20)


def fail(message):
    print(f"drop-map: FAIL  {message}")
    sys.exit(1)


def colour(fraction):
    fraction = min(max(fraction, 0.0), 1.0) * (len(PALETTE) - 1)
    index = min(int(fraction), len(PALETTE) - 2)
    step = fraction - index
    low, high = PALETTE[index], PALETTE[index + 1]
    return tuple(round(a + (b - a) * step) for a, b in zip(low, high))


def draw_text(image, x, y, text, size):
    for character in text:
        glyph = GLYPHS.get(character)
        if glyph is None:
            fail(f"no glyph for '{character}'")
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    for dy in range(size):
                        for dx in range(size):
                            put(image, x + column * size + dx, y + row * size + dy, TEXT)
        x += 6 * size


def put(image, x, y, value):
    if 0 <= y < len(image) and 0 <= x < len(image[0]):
        image[y][x] = value


def write_png(path, image):
    height, width = len(image), len(image[0])
    raw = b"".join(b"\x00" + bytes(channel for pixel in row for channel in pixel) for row in image)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def die_area(def_path):
    with open(def_path) as source:
        units = None
        for line in source:
            match = re.match(r"\s*UNITS DISTANCE MICRONS (\d+)", line)
            if match:
                units = int(match.group(1))
            match = re.match(r"\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
            if match:
                if units is None:
                    fail(f"{def_path} gives DIEAREA before UNITS")
                x0, y0, x1, y1 = (int(value) / units for value in match.groups())
                return x0, y0, x1, y1
            if line.startswith("COMPONENTS"):
                break
    fail(f"no DIEAREA in {def_path}")


def rail_report(log_path):
    with open(log_path) as source:
        text = source.read()
    fields = {}
    for name in ("Net", "Supply voltage", "Worstcase IR drop", "Percentage drop"):
        match = re.search(rf"^{name}\s*:\s*(\S+)", text, re.MULTILINE)
        if not match:
            fail(f"no '{name}' line in {log_path}")
        fields[name] = match.group(1)
    return fields


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("voltages", help="NET.voltage.csv of the drop analysis")
    parser.add_argument("output", help="PNG to write")
    parser.add_argument("--log", required=True, help="NET.log of the same analysis")
    parser.add_argument("--def", dest="def_path", required=True, help="DEF of the layout, for its die")
    parser.add_argument("--pixels-per-um", type=float, default=2.0)
    arguments = parser.parse_args()

    report = rail_report(arguments.log)
    net = report["Net"]
    supply = float(report["Supply voltage"])
    reported_drop = float(report["Worstcase IR drop"])
    x0, y0, x1, y1 = die_area(arguments.def_path)
    print(f"drop-map: {net} of {arguments.voltages}, die {x1 - x0:.3f} x {y1 - y0:.3f} um, supply {supply} V")

    # Read every terminal's voltage as a drop from its rail
    points = []
    with open(arguments.voltages, newline="") as source:
        rows = csv.reader(source)
        header = next(rows, None)
        if header is None or header[3:6] != ["X location", "Y location", "Voltage"]:
            fail(f"{arguments.voltages} has an unknown header {header}")
        for number, row in enumerate(rows, start=2):
            try:
                x, y, voltage = float(row[3]), float(row[4]), float(row[5])
            except (IndexError, ValueError):
                fail(f"{arguments.voltages} line {number} is not understood: {row}")
            if row[1] != net:
                fail(f"{arguments.voltages} line {number} is on {row[1]}, not {net}")
            if not (x0 <= x <= x1 and y0 <= y <= y1):
                fail(f"{arguments.voltages} line {number} lies outside the die: {x}, {y}")
            points.append((x, y, abs(voltage - supply)))
    if not points:
        fail(f"{arguments.voltages} has no terminals")
    worst = max(drop for _, _, drop in points)

    # The map must agree with the analysis' own worst drop to its three digits
    if abs(worst - reported_drop) > 0.01 * reported_drop + 1e-6:
        fail(f"worst drop {worst * 1e3:.2f} mV of the map against {reported_drop * 1e3:.2f} mV in {arguments.log}")

    # Take the nominal voltage from the report, since a ground rail gives 0 as its supply
    nominal = reported_drop * 100.0 / float(report["Percentage drop"])
    percent = 100.0 * worst / nominal
    print(f"drop-map: {len(points)} terminals, worst {worst * 1e3:.2f} mV ({percent:.2f}%), "
          f"report {reported_drop * 1e3:.2f} mV ({report['Percentage drop']}%)")

    # Lay out the map with a title above and a colour bar to the east
    scale = arguments.pixels_per_um
    map_width = round((x1 - x0) * scale)
    map_height = round((y1 - y0) * scale)
    text_size = 2
    title_height = 12 * text_size
    bar_width = 16
    bar_margin = 12 + 6 * text_size * 8
    width = map_width + 2 * 8 + bar_width + bar_margin
    height = map_height + title_height + 16
    image = [[(255, 255, 255)] * width for _ in range(height)]
    left, top = 8, title_height + 8
    for y in range(map_height):
        for x in range(map_width):
            image[top + y][left + x] = BACKGROUND

    # Paint each terminal, keeping the worst drop where they share a pixel
    worst_in_pixel = {}
    for x, y, drop in points:
        column = min(int((x - x0) * scale), map_width - 1)
        row = min(int((y1 - y) * scale), map_height - 1)
        for dy in (-1, 0, 1):
            for dx in (-1, 0, 1):
                key = (column + dx, row + dy)
                if drop > worst_in_pixel.get(key, -1.0):
                    worst_in_pixel[key] = drop
    for (column, row), drop in worst_in_pixel.items():
        if 0 <= column < map_width and 0 <= row < map_height:
            image[top + row][left + column] = colour(drop / worst if worst > 0 else 0.0)

    # Draw the colour bar from no drop at the south to the worst at the north
    bar_left = left + map_width + 12
    for y in range(map_height):
        shade = colour(1.0 - y / max(map_height - 1, 1))
        for x in range(bar_width):
            image[top + y][bar_left + x] = shade
    draw_text(image, bar_left + bar_width + 4, top, f"{worst * 1e3:.1f}", text_size)
    draw_text(image, bar_left + bar_width + 4, top + 9 * text_size, "mV", text_size)
    draw_text(image, bar_left + bar_width + 4, top + map_height - 7 * text_size, "0", text_size)
    draw_text(image, left, 4, f"{net} drop, worst {worst * 1e3:.1f} mV ({percent:.2f}%)", text_size)

    write_png(arguments.output, image)
    print(f"drop-map: wrote {arguments.output}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
