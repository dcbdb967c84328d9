#!/usr/bin/env python3
"""Heat map of a level's static IR drop, from the per-pin voltages of ir_drop.tcl."""

import sys
import zlib
import struct

import numpy as np

PANEL_WIDTH = 700
MIN_BIN_UM = 1.0
MARGIN = 16
TEXT_SCALE = 2
BAR_WIDTH = 24
BACKGROUND = (255, 255, 255)
EMPTY = (200, 200, 200)
INK = (0, 0, 0)

# blue through cyan, green and yellow to red
RAMP = np.array([(0.00, 30, 40, 160), (0.25, 0, 160, 220), (0.50, 40, 180, 60),
                 (0.75, 240, 210, 0), (1.00, 210, 20, 20)], dtype=float)

# 5 x 7 glyphs, rows from the top
GLYPHS = {
    "A": ".###. #...# #...# ##### #...# #...# #...#",
    "B": "####. #...# #...# ####. #...# #...# ####.",
    "C": ".###. #...# #.... #.... #.... #...# .###.",
    "D": "####. #...# #...# #...# #...# #...# ####.",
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
    "V": "#...# #...# #...# #...# #...# .#.#. ..#..",
    "W": "#...# #...# #...# #.#.# #.#.# #.#.# .#.#.",
    "X": "#...# #...# .#.#. ..#.. .#.#. #...# #...#",
    "Y": "#...# #...# .#.#. ..#.. ..#.. ..#.. ..#..",
    "Z": "##### ....# ...#. ..#.. .#... #.... #####",
    "0": ".###. #...# #..## #.#.# ##..# #...# .###.",
    "1": "..#.. .##.. ..#.. ..#.. ..#.. ..#.. .###.",
    "2": ".###. #...# ....# ...#. ..#.. .#... #####",
    "3": "##### ...#. ..#.. ...#. ....# #...# .###.",
    "4": "...#. ..##. .#.#. #..#. ##### ...#. ...#.",
    "5": "##### #.... ####. ....# ....# #...# .###.",
    "6": "..##. .#... #.... ####. #...# #...# .###.",
    "7": "##### ....# ...#. ..#.. .#... .#... .#...",
    "8": ".###. #...# #...# .###. #...# #...# .###.",
    "9": ".###. #...# #...# .#### ....# ...#. .##..",
    ".": "..... ..... ..... ..... ..... .##.. .##..",
    ",": "..... ..... ..... ..... .##.. ..#.. .#...",
    "_": "..... ..... ..... ..... ..... ..... #####",
    "-": "..... ..... ..... ##### ..... ..... .....",
    "(": "...#. ..#.. .#... .#... .#... ..#.. ...#.",
    ")": ".#... ..#.. ...#. ...#. ...#. ..#.. .#...",
    "%": "##... ##..# ...#. ..#.. .#... #..## ...##",
    ":": "..... .##.. .##.. ..... .##.. .##.. .....",
    "/": "..... ....# ...#. ..#.. .#... #.... .....",
    "m": "..... ..... ##.#. #.#.# #.#.# #...# #...#",
    " ": "..... ..... ..... ..... ..... ..... .....",
}


def fail(message):
    print(f"FAIL ir_map: {message}")
    sys.exit(1)


def text_width(text):
    return len(text) * 6 * TEXT_SCALE


def draw_text(image, x, y, text, colour=INK):
    for index, char in enumerate(text):
        rows = GLYPHS.get(char, GLYPHS.get(char.upper(), GLYPHS[" "])).split()
        left = x + index * 6 * TEXT_SCALE
        for row, bits in enumerate(rows):
            for column, bit in enumerate(bits):
                if bit == "#":
                    top = y + row * TEXT_SCALE
                    image[top:top + TEXT_SCALE, left + column * TEXT_SCALE:left + (column + 1) * TEXT_SCALE] = colour


def colours(values):
    """RGB of each value in 0..1"""
    values = np.clip(values, 0.0, 1.0)
    return np.stack([np.interp(values, RAMP[:, 0], RAMP[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    rows = np.concatenate([np.zeros((height, 1), dtype=np.uint8),
                           image.astype(np.uint8).reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as png:
        png.write(b"\x89PNG\r\n\x1a\n")
        png.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        png.write(chunk(b"IDAT", zlib.compress(rows.tobytes(), 6)))
        png.write(chunk(b"IEND", b""))


def read_report(path):
    report = {"nets": {}, "blocks": {}}
    try:
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                if words[0] == "net":
                    report["nets"][words[1]] = {"drop_mv": float(words[3]), "file": words[5]}
                elif words[0] == "block":
                    report["blocks"][words[1]] = [float(value) for value in words[2:6]]
                else:
                    report[words[0]] = words[1:]
    except OSError:
        fail(f"no report {path}")
    for key in ("design", "workload", "corner", "supply_v", "limit_pct", "die_um"):
        if key not in report:
            fail(f"no {key} in {path}")
    return report


def read_voltages(path):
    """x and y in microns, voltage, and instance name of each pin"""
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path) as lines:
            header = next(lines).strip().split(",")
            if header[-3:] != ["X location", "Y location", "Voltage"]:
                fail(f"unknown columns in {path}: {header}")
            for line in lines:
                fields = line.rstrip("\n").split(",")
                names.append(fields[0])
                xs.append(float(fields[-3]))
                ys.append(float(fields[-2]))
                volts.append(float(fields[-1]))
    except (OSError, StopIteration, ValueError, IndexError) as error:
        fail(f"voltage file {path} unreadable: {error}")
    if not volts:
        fail(f"no pins in {path}")
    return names, np.array(xs), np.array(ys), np.array(volts)


def main():
    if len(sys.argv) != 3:
        fail("usage: ir_map.py REPORT PNG")
    report_path, png_path = sys.argv[1:]
    report = read_report(report_path)
    design = report["design"][0]
    workload = report["workload"][0]
    supply = float(report["supply_v"][0])
    limit_mv = float(report["limit_pct"][0]) / 100 * supply * 1e3
    x0, y0, x1, y1 = (float(value) for value in report["die_um"])

    # Worst drop (VDD) or rise (VSS) in bins of at least 1 um, in mV. A cell's
    # pins sit on the rails of its row, so a finer bin leaves stripes between them.
    bin_um = max(MIN_BIN_UM, (x1 - x0) / PANEL_WIDTH)
    bins_x = int(np.ceil((x1 - x0) / bin_um))
    bins_y = int(np.ceil((y1 - y0) / bin_um))
    zoom = max(1, PANEL_WIDTH // bins_x)
    width = bins_x * zoom
    height = bins_y * zoom
    blocks = {name: (slice(int((y1 - by1) / bin_um), int(np.ceil((y1 - by0) / bin_um))),
                     slice(int((bx0 - x0) / bin_um), int(np.ceil((bx1 - x0) / bin_um))))
              for name, (bx0, by0, bx1, by1) in report["blocks"].items()}
    maps = {}
    marks = {}
    for net in ("VDD", "VSS"):
        if net not in report["nets"]:
            fail(f"no {net} result in {report_path}")
        names, xs, ys, volts = read_voltages(report["nets"][net]["file"])
        drops = 1e3 * ((supply - volts) if net == "VDD" else volts)
        columns = np.clip(((xs - x0) / bin_um).astype(int), 0, bins_x - 1)
        rows = np.clip(((y1 - ys) / bin_um).astype(int), 0, bins_y - 1)
        worst = np.full((bins_y, bins_x), -np.inf)
        np.maximum.at(worst, (rows, columns), drops)
        # The analysis draws a block's power along its supply pins, but the
        # voltage file gives one line per block: the worst of those pins, put
        # at the block's centre. The whole outline takes that value.
        for name, outline in blocks.items():
            drop = drops[[index for index, pin in enumerate(names) if pin == name]]
            if len(drop) == 0:
                fail(f"no pin of {name} in {report['nets'][net]['file']}")
            worst[outline] = drop.max()
        maps[net] = np.repeat(np.repeat(worst, zoom, axis=0), zoom, axis=1)
        at = int(np.argmax(drops))
        marks[net] = (rows[at] * zoom + zoom // 2, columns[at] * zoom + zoom // 2)
        where = ", the block's centre for the worst of its supply pins" if names[at] in report["blocks"] else ""
        print(f"INFO ir_map {net}: {len(drops)} pins, worst {drops[at]:.3f} mV at {names[at]} "
              f"({xs[at]:.2f}, {ys[at]:.2f}) um{where}, mean {drops.mean():.3f} mV")
        if report["blocks"]:
            own = np.array([name not in report["blocks"] for name in names])
            at = int(np.flatnonzero(own)[np.argmax(drops[own])])
            print(f"INFO ir_map {net}: worst of the level's own cells {drops[at]:.3f} mV at {names[at]} "
                  f"({xs[at]:.2f}, {ys[at]:.2f}) um")

    # one scale for both nets, up to the larger worst figure
    top_mv = max([report["nets"][net]["drop_mv"] for net in maps] +
                 [float(np.max(value)) for value in maps.values()])
    top_mv = max(top_mv, 1e-6)

    line = 7 * TEXT_SCALE + 8
    label_room = text_width("000.00") + 8
    image_width = MARGIN + 2 * width + MARGIN + MARGIN + BAR_WIDTH + 8 + label_room + MARGIN
    image_height = MARGIN + 2 * line + height + MARGIN + line
    image = np.empty((image_height, image_width, 3), dtype=np.uint8)
    image[:] = BACKGROUND

    title = f"{design} {workload}, {report['corner'][0]} corner, {supply:g} V"
    draw_text(image, MARGIN, MARGIN, title.upper())
    panel_top = MARGIN + 2 * line
    for index, (net, label) in enumerate((("VDD", "VDD DROP"), ("VSS", "VSS RISE"))):
        left = MARGIN + index * (width + MARGIN)
        draw_text(image, left, MARGIN + line, label)
        worst = maps[net]
        panel = np.empty((height, width, 3))
        panel[:] = EMPTY
        filled = np.isfinite(worst)
        panel[filled] = colours(worst[filled] / top_mv)
        for rows, columns in blocks.values():
            top, bottom = rows.start * zoom, min(rows.stop * zoom, height)
            west, east = columns.start * zoom, min(columns.stop * zoom, width)
            panel[top:bottom, [west, east - 1]] = INK
            panel[[top, bottom - 1], west:east] = INK
        # ring around the worst pin
        row, column = marks[net]
        rows, columns = np.ogrid[:height, :width]
        distance = np.hypot(rows - row, columns - column)
        panel[(distance >= 7) & (distance < 9)] = INK
        image[panel_top:panel_top + height, left:left + width] = panel
        image[panel_top - 1, left - 1:left + width + 1] = INK
        image[panel_top + height, left - 1:left + width + 1] = INK
        image[panel_top - 1:panel_top + height + 1, left - 1] = INK
        image[panel_top - 1:panel_top + height + 1, left + width] = INK

    # colour bar, 0 at the bottom, with ticks in mV and the limit if it is in range
    bar_left = MARGIN + 2 * width + 2 * MARGIN
    draw_text(image, bar_left, MARGIN + line, "mV")
    steps = np.linspace(1.0, 0.0, height)
    image[panel_top:panel_top + height, bar_left:bar_left + BAR_WIDTH] = colours(steps)[:, None, :]
    for fraction in (0.0, 0.25, 0.5, 0.75, 1.0):
        row = panel_top + int(round((1 - fraction) * (height - 1)))
        image[row, bar_left + BAR_WIDTH:bar_left + BAR_WIDTH + 6] = INK
        text_top = min(max(row - 7 * TEXT_SCALE // 2, panel_top), panel_top + height - 7 * TEXT_SCALE)
        draw_text(image, bar_left + BAR_WIDTH + 8, text_top, f"{fraction * top_mv:.2f}")
    limit_text = f"LIMIT {limit_mv:.2f} mV ({float(report['limit_pct'][0]):g}%)"
    if limit_mv <= top_mv:
        row = panel_top + int(round((1 - limit_mv / top_mv) * (height - 1)))
        image[row, bar_left - 4:bar_left + BAR_WIDTH + 4] = INK
    legend = limit_text + ", RING: WORST PIN, GREY: NO PIN"
    if report["blocks"]:
        legend += ", BLOCK: WORST OF ITS SUPPLY PINS"
    draw_text(image, MARGIN, panel_top + height + MARGIN // 2, legend)

    write_png(png_path, image)
    print(f"INFO ir_map {design} {workload}: {png_path}, scale 0 (blue) to {top_mv:.3f} mV (red), "
          f"limit {limit_mv:.2f} mV, grey where no pin lies")


if __name__ == "__main__":
    main()
