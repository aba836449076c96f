#!/usr/bin/env python3
import argparse
import csv
import struct
import sys
import zlib

import numpy as np

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
MAP_PIXELS = 320
BAR_WIDTH = 16
MARGIN = 12
LABEL_WIDTH = 64
TITLE_HEIGHT = 22
EMPTY = (235, 235, 235)

# 5 x 7 GLYPHS
FONT = {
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
    "(": ["00010", "00100", "01000", "01000", "01000", "00100", "00010"],
    ")": ["01000", "00100", "00010", "00010", "00010", "00100", "01000"],
    " ": ["00000"] * 7,
    "A": ["01110", "10001", "10001", "11111", "10001", "10001", "10001"],
    "D": ["11110", "10001", "10001", "10001", "10001", "10001", "11110"],
    "S": ["01111", "10000", "10000", "01110", "00001", "00001", "11110"],
    "V": ["10001", "10001", "10001", "10001", "10001", "01010", "00100"],
    "a": ["00000", "00000", "01110", "00001", "01111", "10001", "01111"],
    "d": ["00001", "00001", "01101", "10011", "10001", "10001", "01111"],
    "e": ["00000", "00000", "01110", "10001", "11111", "10000", "01110"],
    "i": ["00100", "00000", "01100", "00100", "00100", "00100", "01110"],
    "m": ["00000", "00000", "11010", "10101", "10101", "10001", "10001"],
    "o": ["00000", "00000", "01110", "10001", "10001", "10001", "01110"],
    "p": ["00000", "00000", "11110", "10001", "11110", "10000", "10000"],
    "r": ["00000", "00000", "10110", "11001", "10000", "10000", "10000"],
    "t": ["01000", "01000", "11100", "01000", "01000", "01001", "00110"],
    "u": ["00000", "00000", "10001", "10001", "10001", "10011", "01101"],
    "w": ["00000", "00000", "10001", "10001", "10101", "10101", "01010"],
    "x": ["00000", "00000", "10001", "01010", "00100", "01010", "10001"],
}

# COLOUR SCALE
# Dark blue at no drop to dark red at the worst pin.
RAMP = np.array([
    [0.00, 48, 18, 59], [0.15, 65, 105, 225], [0.35, 38, 188, 225],
    [0.55, 120, 230, 90], [0.75, 250, 190, 40], [0.90, 230, 90, 20], [1.00, 122, 4, 3]])


def colours(share):
    share = np.clip(share, 0.0, 1.0)
    return np.stack([np.interp(share, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)],
                    axis=-1).astype(np.uint8)


def read_voltages(path):
    with open(path, newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header != HEADER:
            found = ",".join(header) if header else "missing"
            raise ValueError(f"the header is {found}, not {','.join(HEADER)}")
        names, points = [], []
        for number, row in enumerate(rows, start=2):
            if len(row) != len(HEADER):
                raise ValueError(f"line {number} has {len(row)} fields, not {len(HEADER)}")
            try:
                points.append((float(row[3]), float(row[4]), float(row[5])))
            except ValueError:
                raise ValueError(f"line {number} holds a field that is not a number: {','.join(row[3:])}")
            names.append(row[0])
    if not points:
        raise ValueError("no pin voltages")
    values = np.array(points)
    if not np.all(np.isfinite(values)):
        raise ValueError("a location or voltage is not finite")
    return names, values


def text_width(text):
    return 6 * len(text) - 1


def draw_text(image, text, left, top, colour=(0, 0, 0)):
    for index, character in enumerate(text):
        glyph = FONT[character]
        for row, bits in enumerate(glyph):
            for column, bit in enumerate(bits):
                if bit == "1":
                    image[top + row, left + 6 * index + column] = colour


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        stream.write(chunk(b"IEND", b""))


def scale_top(worst):
    for step in (0.5, 1.0, 2.0, 5.0, 10.0, 20.0, 50.0):
        if worst <= 5 * step:
            return step, step * np.ceil(worst / step)
    raise ValueError(f"a drop of {worst:.1f} mV is beyond the colour scale")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("voltage_csv", help="ir/NET.voltage.csv of a sign-off run")
    parser.add_argument("png")
    parser.add_argument("--net", default="VDD")
    parser.add_argument("--supply", type=float, default=1.2, help="volts at the feed points")
    parser.add_argument("--nominal", type=float, default=1.2, help="core supply for the drop in percent")
    parser.add_argument("--load", type=float, default=1.25, help="load factor for the scaled drop")
    args = parser.parse_args()

    try:
        names, values = read_voltages(args.voltage_csv)
    except (OSError, ValueError) as error:
        sys.exit(f"ir picture: cannot read {args.voltage_csv}: {error}")

    # DROP PER PIN
    x, y = values[:, 0], values[:, 1]
    drop = np.abs(args.supply - values[:, 2]) * 1e3
    worst = int(np.argmax(drop))
    if drop[worst] <= 0:
        sys.exit(f"ir picture: {args.voltage_csv} shows no drop from {args.supply:g} V")

    # BINS
    # Every bin shows its worst pin, so a hot spot stays visible at this size.
    left, bottom = x.min(), y.min()
    span = max(x.max() - left, y.max() - bottom)
    column = np.minimum((x - left) / span * MAP_PIXELS, MAP_PIXELS - 1).astype(int)
    row = np.minimum((y - bottom) / span * MAP_PIXELS, MAP_PIXELS - 1).astype(int)
    bins = np.full((MAP_PIXELS, MAP_PIXELS), -1.0)
    np.maximum.at(bins, (MAP_PIXELS - 1 - row, column), drop)

    step, top = scale_top(drop[worst])
    title = f"{args.net} drop (mV)"
    width = MARGIN + MAP_PIXELS + MARGIN + BAR_WIDTH + 4 + LABEL_WIDTH
    height = TITLE_HEIGHT + MAP_PIXELS + MARGIN + 10
    image = np.full((height, width, 3), 255, dtype=np.uint8)
    draw_text(image, title, MARGIN, 8)

    # DIE MAP
    tile = np.where(bins[..., None] < 0, np.array(EMPTY, dtype=np.uint8), colours(bins / top))
    image[TITLE_HEIGHT:TITLE_HEIGHT + MAP_PIXELS, MARGIN:MARGIN + MAP_PIXELS] = tile
    image[TITLE_HEIGHT - 1, MARGIN - 1:MARGIN + MAP_PIXELS + 1] = 0
    image[TITLE_HEIGHT + MAP_PIXELS, MARGIN - 1:MARGIN + MAP_PIXELS + 1] = 0
    image[TITLE_HEIGHT - 1:TITLE_HEIGHT + MAP_PIXELS + 1, MARGIN - 1] = 0
    image[TITLE_HEIGHT - 1:TITLE_HEIGHT + MAP_PIXELS + 1, MARGIN + MAP_PIXELS] = 0
    mark_row = TITLE_HEIGHT + MAP_PIXELS - 1 - row[worst]
    mark_column = MARGIN + column[worst]
    for offset in range(-5, 6):
        for along, across in ((mark_row + offset, mark_column), (mark_row, mark_column + offset)):
            if TITLE_HEIGHT <= along < TITLE_HEIGHT + MAP_PIXELS and MARGIN <= across < MARGIN + MAP_PIXELS:
                image[along, across] = 0
    scale_label = f"{span:.0f} um"
    draw_text(image, scale_label, MARGIN + MAP_PIXELS - text_width(scale_label), TITLE_HEIGHT + MAP_PIXELS + 4)

    # COLOUR BAR
    bar_left = MARGIN + MAP_PIXELS + MARGIN
    shares = (MAP_PIXELS - 1 - np.arange(MAP_PIXELS)) / (MAP_PIXELS - 1)
    image[TITLE_HEIGHT:TITLE_HEIGHT + MAP_PIXELS, bar_left:bar_left + BAR_WIDTH] = colours(shares)[:, None, :]
    ticks = int(round(top / step))
    for tick in range(ticks + 1):
        level = TITLE_HEIGHT + MAP_PIXELS - 1 - round(tick / ticks * (MAP_PIXELS - 1))
        image[level, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 3] = 0
        label = f"{tick * step:g}"
        draw_text(image, label, bar_left + BAR_WIDTH + 5, min(max(level - 3, TITLE_HEIGHT), height - 8))

    write_png(args.png, image)
    print(f"{args.net} worst drop {drop[worst]:.3f} mV ({0.1 * drop[worst] / args.nominal:.3f}% of {args.nominal:g} V) "
          f"at {names[worst]} ({x[worst]:.1f}, {y[worst]:.1f}), "
          f"{args.load * drop[worst]:.3f} mV at {args.load:g} times the load, "
          f"{len(drop)} pins, picture {args.png}")


if __name__ == "__main__":
    main()
