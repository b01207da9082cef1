#!/usr/bin/env python3
"""Picture of the static IR drop of one supply net, drawn from the sign-off voltage file."""

import argparse
import array
import csv
import math
import pathlib
import struct
import sys
import zlib

HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]

# picture layout in pixels
WIDTH = 600
MAP_SIZE = 480
MAP_LEFT = 16
MAP_TOP = 40
FOOT = 32
BAR_LEFT = MAP_LEFT + MAP_SIZE + 16
BAR_WIDTH = 20
BAR_MINIMUM = 160
TEXT_SCALE = 2

# viridis, low drop dark and high drop bright
ANCHORS = [(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)]
STEPS = 200
WHITE, BLACK, EMPTY, MARK = range(STEPS, STEPS + 4)
FIXED = [(255, 255, 255), (0, 0, 0), (200, 200, 200), (228, 26, 28)]

# 5x7 glyphs, top row first
FONT = {
    " ": "..... ..... ..... ..... ..... ..... .....",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "####. ....# ....# .###. ....# ....# ####.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "m": "..... ..... ##.#. #.#.# #.#.# #.#.# #.#.#",
    "u": "..... ..... #...# #...# #...# #..## .##.#",
    "x": "..... ..... #...# .#.#. ..#.. .#.#. #...#",
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "###.. #..#. #...# #...# #...# #..#. ###..",
    "E": "##### #.... #.... ####. #.... #.... #####",
    "F": "##### #.... #.... ####. #.... #.... #....",
    "G": ".###. #...# #.... #.### #...# #...# .####",
    "H": "#...# #...# #...# ##### #...# #...# #...#",
    "I": ".###. ..#.. ..#.. ..#.. ..#.. ..#.. .###.",
    "J": "..### ...#. ...#. ...#. ...#. #..#. .##..",
    "K": "#...# #..#. #.#.. ##... #.#.. #..#. #...#",
    "L": "#.... #.... #.... #.... #.... #.... #####",
    "M": "#...# ##.## #.#.# #.#.# #...# #...# #...#",
    "N": "#...# #...# ##..# #.#.# #..## #...# #...#",
    "O": ".###. #...# #...# #...# #...# #...# .###.",
    "P": "####. #...# #...# ####. #.... #.... #....",
    "Q": ".###. #...# #...# #...# #.#.# #..#. .##.#",
    "R": "####. #...# #...# ####. #.#.. #..#. #...#",
    "S": ".#### #.... #.... .###. ....# ....# ####.",
    "T": "##### ..#.. ..#.. ..#.. ..#.. ..#.. ..#..",
    "U": "#...# #...# #...# #...# #...# #...# .###.",
    "V": "#...# #...# #...# .#.#. .#.#. ..#.. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
}


class Unusable(Exception):
    pass


def read_pins(path):
    if not path.is_file():
        raise Unusable(f"no voltage file at {path}")
    names = []
    xs, ys, volts = array.array("d"), array.array("d"), array.array("d")
    with path.open(newline="") as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if header is None:
            raise Unusable(f"{path} is empty")
        if [field.strip() for field in header] != HEADER:
            raise Unusable(f"{path} has the header {','.join(header)}, not {','.join(HEADER)}")
        for row in rows:
            if not row:
                continue
            if len(row) != len(HEADER):
                raise Unusable(f"{path} line {rows.line_num}: {len(row)} fields, not {len(HEADER)}")
            try:
                x, y, volt = float(row[3]), float(row[4]), float(row[5])
            except ValueError:
                raise Unusable(f"{path} line {rows.line_num}: can't read a number in {','.join(row[3:])}")
            if not all(math.isfinite(value) for value in (x, y, volt)):
                raise Unusable(f"{path} line {rows.line_num}: {','.join(row[3:])} is not finite")
            names.append(row[0])
            xs.append(x)
            ys.append(y)
            volts.append(volt)
    if not volts:
        raise Unusable(f"{path} has no pins")
    return names, xs, ys, volts


def ramp(fraction):
    position = min(max(fraction, 0.0), 1.0) * (len(ANCHORS) - 1)
    low = min(int(position), len(ANCHORS) - 2)
    part = position - low
    return tuple(round(a + (b - a) * part) for a, b in zip(ANCHORS[low], ANCHORS[low + 1]))


def nice_step(scale):
    rough = scale / 4
    magnitude = 10 ** math.floor(math.log10(rough))
    for factor in (1, 2, 5, 10):
        if factor * magnitude >= rough * (1 - 1e-9):
            return factor * magnitude


def fill(canvas, x0, y0, x1, y1, colour):
    for y in range(max(y0, 0), min(y1, len(canvas))):
        row = canvas[y]
        row[max(x0, 0):min(x1, len(row))] = bytes([colour]) * (min(x1, len(row)) - max(x0, 0))


def outline(canvas, x0, y0, x1, y1, colour):
    fill(canvas, x0, y0, x1, y0 + 1, colour)
    fill(canvas, x0, y1 - 1, x1, y1, colour)
    fill(canvas, x0, y0, x0 + 1, y1, colour)
    fill(canvas, x1 - 1, y0, x1, y1, colour)


def text(canvas, x, y, words, colour=BLACK):
    for character in words:
        glyph = FONT.get(character, FONT.get(character.upper(), FONT[" "]))
        for line, bits in enumerate(glyph.split()):
            for column, bit in enumerate(bits):
                if bit == "#":
                    fill(canvas, x + column * TEXT_SCALE, y + line * TEXT_SCALE,
                         x + (column + 1) * TEXT_SCALE, y + (line + 1) * TEXT_SCALE, colour)
        x += 6 * TEXT_SCALE


def write_png(path, canvas):
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    palette = [ramp(index / (STEPS - 1)) for index in range(STEPS)] + FIXED
    pixels = b"".join(b"\x00" + bytes(row) for row in canvas)
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_bytes(b"\x89PNG\r\n\x1a\n"
                     + chunk(b"IHDR", struct.pack(">IIBBBBB", len(canvas[0]), len(canvas), 8, 3, 0, 0, 0))
                     + chunk(b"PLTE", bytes(value for colour in palette for value in colour))
                     + chunk(b"IDAT", zlib.compress(pixels, 9))
                     + chunk(b"IEND", b""))


def die_box(words):
    try:
        box = [float(word) for word in words.split()]
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{words}' is not four numbers")
    if len(box) != 4 or box[2] <= box[0] or box[3] <= box[1]:
        raise argparse.ArgumentTypeError(f"'{words}' is not x0 y0 x1 y1 with x1 > x0 and y1 > y0")
    return box


def positive(words):
    try:
        value = float(words)
    except ValueError:
        raise argparse.ArgumentTypeError(f"'{words}' is not a number")
    if not (value > 0 and math.isfinite(value)):
        raise argparse.ArgumentTypeError(f"'{words}' is not above zero")
    return value


def main():
    parser = argparse.ArgumentParser(description="Draw the static IR drop of one net as a PNG.")
    parser.add_argument("voltages", type=pathlib.Path, help="NET.voltage.csv from the sign-off IR run")
    parser.add_argument("-o", "--out", type=pathlib.Path, required=True, help="PNG to write")
    parser.add_argument("--net", help="net name for the picture (default: from the file name)")
    parser.add_argument("--die", type=die_box, help="'x0 y0 x1 y1' in um (default: bounding box of the pins)")
    parser.add_argument("--scale-mv", type=positive, help="drop at the top of the colour bar (default: worst drop)")
    parser.add_argument("--supply-v", type=positive, help="nominal supply (default: highest pin voltage)")
    parser.add_argument("--bin-um", type=positive, default=1.0, help="side of a square bin")
    args = parser.parse_args()

    net = args.net or args.voltages.name.removesuffix(".voltage.csv").removesuffix(".csv")
    try:
        names, xs, ys, volts = read_pins(args.voltages)
        supply = args.supply_v if args.supply_v else max(volts)
        if max(volts) > supply + 1e-9:
            raise Unusable(f"pins reach {max(volts):.6f} V, above the supply of {supply:.6f} V")
        x0, y0, x1, y1 = args.die or (min(xs), min(ys), max(xs), max(ys))
        for index in range(len(xs)):
            if not (x0 - 1e-6 <= xs[index] <= x1 + 1e-6 and y0 - 1e-6 <= ys[index] <= y1 + 1e-6):
                raise Unusable(f"{names[index]} at ({xs[index]}, {ys[index]}) lies outside the die "
                               f"{x0:g} {y0:g} {x1:g} {y1:g}")
    except Unusable as error:
        sys.exit(f"ir_map: FAIL: {error}")
    except (UnicodeDecodeError, csv.Error) as error:
        sys.exit(f"ir_map: FAIL: {args.voltages} can't be read as CSV ({error})")

    worst = min(range(len(volts)), key=volts.__getitem__)
    drop = (supply - volts[worst]) * 1000
    scale = args.scale_mv or drop or 1.0

    # bins, at most MAP_SIZE on a side
    extent = max(x1 - x0, y1 - y0, 1e-6)
    size = max(args.bin_um, extent / MAP_SIZE)
    across = max(1, math.ceil((x1 - x0) / size - 1e-9))
    down = max(1, math.ceil((y1 - y0) / size - 1e-9))
    pixels = max(1, MAP_SIZE // max(across, down))
    lowest = [math.inf] * (across * down)
    for x, y, volt in zip(xs, ys, volts):
        column = min(max(int((x - x0) / size), 0), across - 1)
        row = min(max(int((y - y0) / size), 0), down - 1)
        cell = row * across + column
        if volt < lowest[cell]:
            lowest[cell] = volt

    # map, north up
    map_height = down * pixels
    height = MAP_TOP + max(map_height, BAR_MINIMUM) + FOOT
    canvas = [bytearray([WHITE]) * WIDTH for _ in range(height)]
    for row in range(down):
        top = MAP_TOP + (down - 1 - row) * pixels
        for column in range(across):
            volt = lowest[row * across + column]
            if volt == math.inf:
                colour = EMPTY
            else:
                colour = min(STEPS - 1, round((supply - volt) * 1000 / scale * (STEPS - 1)))
            left = MAP_LEFT + column * pixels
            fill(canvas, left, top, left + pixels, top + pixels, colour)
    outline(canvas, MAP_LEFT - 1, MAP_TOP - 1, MAP_LEFT + across * pixels + 1, MAP_TOP + map_height + 1, BLACK)

    # ring around the worst pin, clear of its own bin
    column = min(max(int((xs[worst] - x0) / size), 0), across - 1)
    row = min(max(int((ys[worst] - y0) / size), 0), down - 1)
    centre_x = MAP_LEFT + column * pixels + pixels // 2
    centre_y = MAP_TOP + (down - 1 - row) * pixels + pixels // 2
    radius = pixels // 2 + 4
    for width in (0, 1):
        outline(canvas, centre_x - radius - width, centre_y - radius - width,
                centre_x + radius + width + 1, centre_y + radius + width + 1, MARK)

    # colour bar and ticks in mV
    bar_height = max(map_height, BAR_MINIMUM)
    for line in range(bar_height):
        colour = round((1 - line / (bar_height - 1)) * (STEPS - 1))
        fill(canvas, BAR_LEFT, MAP_TOP + line, BAR_LEFT + BAR_WIDTH, MAP_TOP + line + 1, colour)
    outline(canvas, BAR_LEFT - 1, MAP_TOP - 1, BAR_LEFT + BAR_WIDTH + 1, MAP_TOP + bar_height + 1, BLACK)
    step = nice_step(scale)
    places = max(0, -math.floor(math.log10(step) + 1e-9))
    tick = 0
    while tick * step <= scale * (1 + 1e-9):
        y = MAP_TOP + round((1 - tick * step / scale) * (bar_height - 1))
        fill(canvas, BAR_LEFT + BAR_WIDTH, y, BAR_LEFT + BAR_WIDTH + 4, y + 1, BLACK)
        text(canvas, BAR_LEFT + BAR_WIDTH + 6, y - 7, f"{tick * step:.{places}f}")
        tick += 1
    text(canvas, BAR_LEFT - 2, MAP_TOP - 22, "mV")

    percent = drop / (supply * 1000) * 100
    text(canvas, MAP_LEFT, 12, f"{net}   {drop:.3f} mV   {percent:.3f} %")
    text(canvas, MAP_LEFT, MAP_TOP + max(map_height, BAR_MINIMUM) + 10, f"{x1 - x0:.1f} x {y1 - y0:.1f} um")
    write_png(args.out, canvas)

    over = sum(1 for volt in volts if (supply - volt) * 1000 > scale * (1 + 1e-9))
    if over:
        print(f"ir_map: {over} pin(s) above the full scale of {scale:g} mV are drawn in its top colour",
              file=sys.stderr)
    print(f"{net}: {len(volts)} pins, worst drop {drop:.3f} mV ({percent:.3f} % of {supply:.3f} V) "
          f"at {names[worst]} ({xs[worst]:.3f}, {ys[worst]:.3f}) um")


if __name__ == "__main__":
    main()
