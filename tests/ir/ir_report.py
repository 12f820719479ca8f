#!/usr/bin/env python3
# IR drop report and voltage maps

import argparse
import csv
import os
import re
import struct
import sys
import zlib

import numpy

SUPPLY = 0.70
# The budget is 3% at 1.25 times the workload's power, so 2.4% of the supply at its own power
SCALE = float(os.environ.get("IR_SCALE", "1.25"))
BUDGET_PCT = 2.4 * SCALE
MACRO_POWER = os.environ.get("IR_MACRO_POWER", "spec")
FEED = os.environ.get("IR_FEED", "overlap")
PIXELS_PER_UM = 4
BIN_UM = 1.0
NETS = ("VDD", "VDD_SW", "VSS")

# 5 x 7 glyphs, one hex byte a row from the top, bit 4 at the left
FONT = {
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c", "A": "0e11111f111111", "B": "1e11111e11111e",
    "C": "0e11101010110e", "D": "1c12111111121c", "E": "1f10101e10101f",
    "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211",
    "L": "1010101010101f", "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e",
    "P": "1e11111e101010", "Q": "0e11111115120d", "R": "1e11111e141211",
    "S": "0f10100e01011e", "T": "1f040404040404", "U": "1111111111110e", "V": "11111111110a04",
    "W": "1111111515150a", "X": "11110a040a1111", "Y": "1111110a040404", "Z": "1f01020408101f",
    "m": "00001a15151111", "x": "0000110a040a11", " ": "00000000000000", ".": "00000000000c0c",
    ",": "000000000c0408", "%": "18190204081303", "=": "00001f001f0000", "_": "0000000000001f",
    "-": "0000001f000000", "(": "02040808080402", ")": "08040202020408", ":": "000c0c000c0c00",
    "/": "00010204081000",
}


def fail(message):
    print(f"ir_report: {message}")
    sys.exit(2)


# Read the die, notch, switched region and bumps that ir_solve.tcl wrote
def read_layout(path):
    layout = {"notch": [], "table": [], "bump": [], "macro": {}}
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            fields = line.split()
            try:
                if fields[0] in ("die", "notch", "table") and len(fields) == 5:
                    box = tuple(float(value) for value in fields[1:])
                    if fields[0] == "die":
                        layout["die"] = box
                    else:
                        layout[fields[0]].append(box)
                elif fields[0] == "macro" and len(fields) == 6:
                    layout["macro"][fields[1]] = tuple(float(value) for value in fields[2:])
                elif fields[0] == "bump" and len(fields) == 5 and fields[1] in NETS:
                    layout["bump"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
                else:
                    raise ValueError
            except (ValueError, IndexError):
                fail(f"{path} line {number} not understood: {line.rstrip()}")
    if "die" not in layout:
        fail(f"{path} gives no die")
    return layout


# Read the rail powers that ir_solve.tcl wrote
def read_power(path):
    power = {}
    pattern = re.compile(r"power (\S+) cells_mw (\S+) macros_mw (\S+) total_mw (\S+) scaled_mw (\S+)$")
    with open(path) as handle:
        for number, line in enumerate(handle, start=1):
            match = pattern.match(line.strip())
            if not match:
                fail(f"{path} line {number} not understood: {line.rstrip()}")
            power[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    if set(power) != {"VDD", "VDD_SW"}:
        fail(f"{path} lacks a rail: {sorted(power)}")
    return power


# Worst drop of the whole grid from each analyze_power_grid report in the log
def read_grid_worst(path):
    worst = {}
    net = None
    with open(path, errors="replace") as handle:
        for line in handle:
            match = re.match(r"Net\s+:\s+(\S+)", line)
            if match:
                net = match.group(1)
            match = re.match(r"Worstcase IR drop:\s+(\S+) V", line)
            if match and net:
                worst[net] = float(match.group(1))
                net = None
    missing = [net for net in NETS if net not in worst]
    if missing:
        fail(f"{path} has no IR report for {', '.join(missing)}")
    return worst


# Drop at every instance supply pin: (x, y, drop in volts, instance)
def read_voltages(path, net):
    rows = []
    nominal = 0.0 if net == "VSS" else SUPPLY
    with open(path, newline="") as handle:
        reader = csv.reader(handle)
        header = next(reader, None)
        if header != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            fail(f"{path} has an unexpected header: {header}")
        for number, row in enumerate(reader, start=2):
            try:
                rows.append((float(row[3]), float(row[4]), abs(nominal - float(row[5])), row[0]))
            except (ValueError, IndexError):
                fail(f"{path} line {number} not understood: {row}")
    if not rows:
        fail(f"{path} holds no pin")
    return rows


def colour(fractions):
    stops = numpy.array([0.0, 0.4, 0.7, 1.0])
    colours = numpy.array([(20, 30, 120), (30, 160, 80), (240, 220, 40), (220, 30, 30)], dtype=float)
    fractions = numpy.clip(fractions, 0.0, 1.0)
    return numpy.stack([numpy.interp(fractions, stops, colours[:, k]) for k in range(3)], axis=-1).astype(numpy.uint8)


def draw_text(image, x, y, text, size=2, ink=(0, 0, 0)):
    for character in text:
        glyph = FONT.get(character, FONT[" "])
        for row in range(7):
            bits = int(glyph[2 * row:2 * row + 2], 16)
            for column in range(5):
                if bits & (0x10 >> column):
                    image[y + row * size:y + (row + 1) * size, x + column * size:x + (column + 1) * size] = ink
        x += 6 * size


def draw_box(image, x1, y1, x2, y2, ink, width=1):
    height, image_width = image.shape[:2]
    x1, x2 = max(0, min(x1, x2)), min(image_width - 1, max(x1, x2))
    y1, y2 = max(0, min(y1, y2)), min(height - 1, max(y1, y2))
    image[y1:y1 + width, x1:x2 + 1] = ink
    image[y2 - width + 1:y2 + 1, x1:x2 + 1] = ink
    image[y1:y2 + 1, x1:x1 + width] = ink
    image[y1:y2 + 1, x2 - width + 1:x2 + 1] = ink


def write_png(path, image):
    height, width = image.shape[:2]
    raw = numpy.concatenate([numpy.zeros((height, 1), numpy.uint8), image.reshape(height, width * 3)], axis=1)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw.tobytes(), 9)))
        handle.write(chunk(b"IEND", b""))


# Map of the worst drop in each 1 um bin, with the switched region outlined and the net's bumps
def draw_map(path, net, rows, layout, worst_row):
    x0, y0, x1, y1 = layout["die"]
    columns = int(numpy.ceil((x1 - x0) / BIN_UM))
    lines = int(numpy.ceil((y1 - y0) / BIN_UM))
    bins = numpy.full((lines, columns), -1.0)
    xs = numpy.array([row[0] for row in rows])
    ys = numpy.array([row[1] for row in rows])
    drops = numpy.array([row[2] for row in rows]) * 1e3
    column_index = numpy.clip(((xs - x0) / BIN_UM).astype(int), 0, columns - 1)
    line_index = numpy.clip(((y1 - ys) / BIN_UM).astype(int), 0, lines - 1)
    numpy.maximum.at(bins, (line_index, column_index), drops)

    # Fill each macro's box with the drop at its supply pins, which the solver reports at one point
    for x, y, drop, name in rows:
        if name in layout["macro"]:
            mx1, my1, mx2, my2 = layout["macro"][name]
            first_line = int(numpy.clip((y1 - my2) / BIN_UM, 0, lines - 1))
            last_line = int(numpy.clip((y1 - my1) / BIN_UM, 0, lines - 1))
            first_column = int(numpy.clip((mx1 - x0) / BIN_UM, 0, columns - 1))
            last_column = int(numpy.clip((mx2 - x0) / BIN_UM, 0, columns - 1))
            area = bins[first_line:last_line + 1, first_column:last_column + 1]
            numpy.maximum(area, drop * 1e3, out=area)

    budget_mv = BUDGET_PCT / 100.0 * SUPPLY * 1e3
    full_mv = max(drops.max(), budget_mv)
    cells = numpy.where(bins[..., None] >= 0, colour(bins / full_mv), numpy.uint8(225))
    picture = numpy.repeat(numpy.repeat(cells, PIXELS_PER_UM, axis=0), PIXELS_PER_UM, axis=1)

    def to_pixel(x, y):
        return int(round((x - x0) * PIXELS_PER_UM)), int(round((y1 - y) * PIXELS_PER_UM))

    for nx1, ny1, nx2, ny2 in layout["notch"]:
        px1, py1 = to_pixel(nx1, ny2)
        px2, py2 = to_pixel(nx2, ny1)
        picture[py1:py2, px1:px2] = 255
    for box in layout["table"]:
        px1, py1 = to_pixel(box[0], box[3])
        px2, py2 = to_pixel(box[2], box[1])
        draw_box(picture, px1, py1, px2, py2, (0, 0, 0))
    for bump_net, x, y, size in layout["bump"]:
        if bump_net == net:
            px1, py1 = to_pixel(x - size / 2, y + size / 2)
            px2, py2 = to_pixel(x + size / 2, y - size / 2)
            draw_box(picture, px1, py1, px2, py2, (255, 255, 255), 3)
            draw_box(picture, px1 - 1, py1 - 1, px2 + 1, py2 + 1, (0, 0, 0))
    px, py = to_pixel(worst_row[0], worst_row[1])
    draw_box(picture, px - 6, py - 6, px + 6, py + 6, (255, 0, 255), 2)

    # Frame with a title above and the colour scale at the right
    margin = 16
    top = 64
    scale_width = 150
    height, width = picture.shape[:2]
    image = numpy.full((height + top + margin, width + 2 * margin + scale_width, 3), 255, numpy.uint8)
    image[top:top + height, margin:margin + width] = picture
    draw_box(image, margin - 1, top - 1, margin + width, top + height, (0, 0, 0))
    worst_mv = worst_row[2] * 1e3
    draw_text(image, margin, 10, f"{net}: WORST DROP {worst_mv:.1f} mV = {100 * worst_row[2] / SUPPLY:.2f}% AT "
              f"{SCALE}x POWER, BUDGET {budget_mv:.1f} mV = {BUDGET_PCT:.1f}%")
    draw_text(image, margin, 36, "WHITE SQUARES: BUMP PADS, BLACK: SWITCHED REGION, MAGENTA: WORST PIN", size=1)
    bar_x = margin + width + 30
    bar_height = height - 40
    levels = numpy.linspace(1.0, 0.0, bar_height)
    image[top:top + bar_height, bar_x:bar_x + 24] = colour(levels)[:, None, :]
    draw_box(image, bar_x - 1, top - 1, bar_x + 24, top + bar_height, (0, 0, 0))
    budget_y = top + int(round((1.0 - budget_mv / full_mv) * (bar_height - 1)))
    image[budget_y:budget_y + 2, bar_x - 6:bar_x + 30] = 0
    draw_text(image, bar_x - 26, budget_y - 3, f"{BUDGET_PCT:.1f}%", size=1)
    draw_text(image, bar_x - 4, top - 12, f"{full_mv:.1f} mV", size=1)
    draw_text(image, bar_x - 4, top + bar_height + 6, "0 mV", size=1)
    write_png(path, image)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="folder that ir_solve.tcl wrote")
    parser.add_argument("log", help="OpenROAD log of ir_solve.tcl")
    parser.add_argument("out", help="folder for the maps and the report")
    parser.add_argument("database")
    args = parser.parse_args()

    try:
        layout = read_layout(f"{args.reports}/ir_layout.txt")
        power = read_power(f"{args.reports}/ir_power.txt")
        grid_worst = read_grid_worst(args.log)
        results = {}
        for net in NETS:
            print(f"ir_report: reading the {net} pin voltages")
            rows = read_voltages(f"{args.reports}/ir_{net}.voltage.csv", net)
            worst_row = max(rows, key=lambda row: row[2])
            picture = f"{args.out}/ir_{net}.png"
            draw_map(picture, net, rows, layout, worst_row)
            print(f"ir_report: wrote {picture}")
            results[net] = (worst_row, grid_worst[net], len(rows))
    except OSError as error:
        fail(f"cannot read an input: {error}")

    # Judge the worse of the pin and grid figures, since sign-off reads the whole net
    budget = BUDGET_PCT / 100.0 * SUPPLY
    lines = [
        f"IR estimate of {args.database}",
        "",
        f"Static drop at {SCALE} times the estimated power, typical corner, {SUPPLY:.2f} V, against "
        f"{BUDGET_PCT:.2f}% of the supply ({BUDGET_PCT / SCALE:.1f}% at the workload's own power).",
        "Cells: Liberty at TT with 0.2 transitions a core_clk cycle on every signal net and the SDC's clocks;",
        ("set banks 3.0 mW and reorder buffers 1.5 mW each." if MACRO_POWER == "spec" else
         "macros at Liberty's power plus the adders of the specification's limits, as sign-off takes them.")
        + " M8 and M9 at 0.01 kohm/um as sign-off takes them.",
        "Each bump feeds the net's M9 straps under its 16 um pad at 1.6 um feed points"
        + (" tiling each strap's overlap with the pad." if FEED == "overlap" else ", one a strap."),
        "",
        f"{'rail':7} {'cells mW':>9} {'macros mW':>10} {f'x{SCALE:g} mW':>9} {'bumps':>6} {'pins':>7} "
        f"{'pin mV':>7} {'grid mV':>8} {'worst %':>8} {'workload %':>11}  verdict  worst pin",
    ]
    passed = True
    for net in NETS:
        worst_row, grid, pins = results[net]
        if net == "VSS":
            cells = sum(power[rail][0] for rail in power)
            macros = sum(power[rail][1] for rail in power)
        else:
            cells, macros = power[net][0], power[net][1]
        bumps = sum(1 for bump in layout["bump"] if bump[0] == net)
        worst = max(worst_row[2], grid)
        meets = worst <= budget
        passed &= meets
        lines.append(
            f"{net:7} {cells:9.2f} {macros:10.2f} {SCALE * (cells + macros):9.2f} {bumps:6d} {pins:7d} "
            f"{1e3 * worst_row[2]:7.1f} {1e3 * grid:8.1f} {100 * worst / SUPPLY:8.2f} "
            f"{100 * worst / SUPPLY / SCALE:11.2f}  {'meets ' if meets else 'MISSES'}   "
            f"{worst_row[3]} at ({worst_row[0]:.1f}, {worst_row[1]:.1f})")
    lines += ["", f"Feed points on the straps under the pads, as sign-off's [power] sources: {args.reports}/ir_sources.toml",
              "", "Bumps (x, y in um):"]
    for net in NETS:
        sites = " ".join(f"({x:g}, {y:g})" for bump_net, x, y, size in layout["bump"] if bump_net == net)
        lines.append(f"  {net}: {sites}")
    with open(f"{args.out}/ir_report.txt", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(0 if passed else 1)


if __name__ == "__main__":
    main()
