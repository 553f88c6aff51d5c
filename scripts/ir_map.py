#!/usr/bin/env python3
"""Draw the static IR drop of a sign-off run, VDD and VSS side by side on the die."""

import argparse
import csv
import math
import os
import re
import struct
import subprocess
import sys
import zlib

import numpy as np

COLUMNS = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
RAILS = ["VDD", "VSS"]
MACRO_MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")
ROTATED = ("E", "W", "FE", "FW")

# COLOURS
SCALE_STOPS = [(0.00, (40, 30, 90)), (0.15, (50, 90, 200)), (0.35, (30, 180, 200)), (0.55, (120, 210, 80)),
               (0.70, (240, 220, 50)), (0.85, (245, 130, 30)), (1.00, (190, 20, 20))]
EMPTY = (215, 215, 215)
INK = (0, 0, 0)
WHITE = (255, 255, 255)


def fail(message):
    sys.exit(f"ir map: FAIL {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--run", required=True, help="output folder of a sign-off run (reads ir/)")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the layout")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--title", help="start of the title line (default: the design's name)")
    parser.add_argument("--limit", type=float, help="drop limit in percent of the supply, drawn on the scale")
    parser.add_argument("--bin", type=float, default=1.0, help="bin size in um")
    parser.add_argument("--scale", type=int, default=2, help="pixels per um")
    parser.add_argument("--lef-dir", help="folder of the macro LEFs (default: the ASAP7 platform's)")
    return parser.parse_args()


# SUPPLY AND VOLTAGES
def read_supply(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    match = re.search(r"^\s*Supply voltage\s*:\s*(\S+)\s*V\s*$", text, re.MULTILINE)
    if not match:
        fail(f"{path} gives no supply voltage")
    try:
        supply = float(match.group(1))
    except ValueError:
        fail(f"{path} gives an unreadable supply voltage '{match.group(1)}'")
    if not supply > 0:
        fail(f"{path} gives a supply of {supply} V")
    return supply


def read_voltages(path):
    names, xs, ys, volts = [], [], [], []
    try:
        with open(path, newline="") as handle:
            rows = csv.reader(handle)
            header = next(rows, None)
            if header is None:
                fail(f"{path} is empty")
            if [field.strip() for field in header] != COLUMNS:
                fail(f"{path} has the header {','.join(header)}, not {','.join(COLUMNS)}")
            for row in rows:
                if len(row) != len(COLUMNS):
                    fail(f"{path} line {rows.line_num} has {len(row)} fields: {','.join(row)}")
                try:
                    x, y, volt = float(row[3]), float(row[4]), float(row[5])
                except ValueError:
                    fail(f"{path} line {rows.line_num} can't be parsed: {','.join(row)}")
                if not all(math.isfinite(value) for value in (x, y, volt)):
                    fail(f"{path} line {rows.line_num} is not finite: {','.join(row)}")
                names.append(row[0])
                xs.append(x)
                ys.append(y)
                volts.append(volt)
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    except csv.Error as error:
        fail(f"{path} can't be parsed ({error})")
    if not volts:
        fail(f"{path} holds no voltages")
    return names, np.array(xs), np.array(ys), np.array(volts)


# DIE AND MACROS
def read_macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no SIZE line")
    return float(match.group(1)), float(match.group(2))


def read_def(path, lef_dir):
    design = None
    units = None
    die = None
    macros = []
    sizes = {}
    statement = ""
    in_components = False
    try:
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                if not in_components:
                    if stripped.startswith("DESIGN "):
                        design = stripped.split()[1]
                    elif stripped.startswith("UNITS DISTANCE MICRONS"):
                        units = float(stripped.split()[3])
                    elif stripped.startswith("DIEAREA"):
                        points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                        die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
                    elif stripped.startswith("COMPONENTS "):
                        in_components = True
                    continue
                if stripped.startswith("END COMPONENTS"):
                    break
                statement += " " + stripped
                if not stripped.endswith(";"):
                    continue
                fields = statement.split()
                statement = ""
                if len(fields) < 3 or fields[2] not in MACRO_MASTERS:
                    continue
                match = re.search(r"\+\s*(?:PLACED|FIXED)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", " ".join(fields))
                if not match:
                    fail(f"{path}: macro {fields[1]} has no placement")
                master = fields[2]
                if master not in sizes:
                    sizes[master] = read_macro_size(lef_dir, master)
                width, height = sizes[master]
                if match.group(3) in ROTATED:
                    width, height = height, width
                macros.append((fields[1].replace("\\", ""), float(match.group(1)), float(match.group(2)),
                               width, height))
    except OSError as error:
        fail(f"{path} can't be read ({error.strerror})")
    if units is None or die is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA line")
    if not in_components:
        fail(f"{path} has no COMPONENTS section")
    if not macros:
        fail(f"{path} places none of {', '.join(MACRO_MASTERS)}")
    die = tuple(value / units for value in die)
    macros = [(name, x / units, y / units, width, height) for name, x, y, width, height in macros]
    return design or "design", die, macros


# RAIL ANALYSIS
def analyse_rail(run, rail, supply, die, bin_size):
    names, xs, ys, volts = read_voltages(os.path.join(run, "ir", f"{rail}.voltage.csv"))
    drops = supply - volts if rail == "VDD" else volts
    x0, y0, x1, y1 = die
    slack = 1e-3
    outside = (xs < x0 - slack) | (xs > x1 + slack) | (ys < y0 - slack) | (ys > y1 + slack)
    if outside.any():
        first = int(np.argmax(outside))
        fail(f"{rail}: {int(outside.sum())} points lie off the die, the first {names[first]} at "
             f"({xs[first]:.2f}, {ys[first]:.2f})")

    columns = int(math.ceil((x1 - x0) / bin_size))
    rows = int(math.ceil((y1 - y0) / bin_size))
    column = np.clip(((xs - x0) / bin_size).astype(int), 0, columns - 1)
    row = np.clip(((ys - y0) / bin_size).astype(int), 0, rows - 1)
    grid = np.full((rows, columns), np.nan)
    np.fmax.at(grid, (row, column), drops)

    worst = int(np.argmax(drops))
    return {
        "rail": rail,
        "grid": grid,
        "drop": float(drops[worst]),
        "percent": 100.0 * float(drops[worst]) / supply,
        "instance": names[worst].replace("\\", ""),
        "x": float(xs[worst]),
        "y": float(ys[worst]),
        "points": len(drops),
    }


# TEXT
class Text:
    """Labels rendered by ImageMagick as grey-level masks and blended onto the canvas."""

    def __init__(self, font="DejaVu-Sans"):
        self.font = font
        self.masks = {}
        self.environment = dict(os.environ, MAGICK_THREAD_LIMIT="1")
        try:
            subprocess.run(["magick", "-version"], capture_output=True, check=True, env=self.environment)
        except (OSError, subprocess.CalledProcessError) as error:
            fail(f"ImageMagick (magick) is needed for the labels and can't be run ({error})")

    def mask(self, text, size):
        key = (text, size)
        if key in self.masks:
            return self.masks[key]
        # label: reads a leading @ as a file name and expands % and backslash escapes.
        quoted = text.replace("\\", "\\\\").replace("%", "%%")
        if quoted.startswith("@"):
            quoted = "\\" + quoted
        command = ["magick", "-background", "black", "-fill", "white", "-font", self.font, "-pointsize", str(size),
                   f"label:{quoted}", "-depth", "8", "pgm:-"]
        done = subprocess.run(command, capture_output=True, env=self.environment)
        header = re.match(rb"P5\s+(\d+)\s+(\d+)\s+255\s", done.stdout)
        if done.returncode != 0 or not header:
            fail(f"ImageMagick could not render '{text}': {done.stderr.decode(errors='replace').strip()}")
        columns, rows = int(header.group(1)), int(header.group(2))
        body = done.stdout[header.end():header.end() + rows * columns]
        if len(body) != rows * columns:
            fail(f"ImageMagick returned a short image for '{text}'")
        mask = np.frombuffer(body, dtype=np.uint8).reshape(rows, columns) / 255.0
        self.masks[key] = mask
        return mask

    def width(self, text, size):
        return self.mask(text, size).shape[1]

    def draw(self, canvas, text, x, y, size, colour=INK, anchor="left", backing=None):
        mask = self.mask(text, size)
        rows, columns = mask.shape
        if anchor == "centre":
            x -= columns // 2
        elif anchor == "right":
            x -= columns
        x, y = int(round(x)), int(round(y))
        if backing is not None:
            fill_rect(canvas, x - 2, y, columns + 4, rows, backing)
        top, left = max(y, 0), max(x, 0)
        bottom, right = min(y + rows, canvas.shape[0]), min(x + columns, canvas.shape[1])
        if bottom <= top or right <= left:
            return
        alpha = mask[top - y:bottom - y, left - x:right - x, None]
        area = canvas[top:bottom, left:right].astype(float)
        canvas[top:bottom, left:right] = np.round(area * (1 - alpha) + np.array(colour) * alpha).astype(np.uint8)


# DRAWING
def fill_rect(canvas, x, y, width, height, colour):
    x, y = int(x), int(y)
    canvas[max(y, 0):max(y + int(height), 0), max(x, 0):max(x + int(width), 0)] = colour


def outline_rect(canvas, x, y, width, height, colour, line=1):
    fill_rect(canvas, x, y, width, line, colour)
    fill_rect(canvas, x, y + height - line, width, line, colour)
    fill_rect(canvas, x, y, line, height, colour)
    fill_rect(canvas, x + width - line, y, line, height, colour)


def draw_ring(canvas, cx, cy, radius, colour, line):
    rows, columns = np.ogrid[:canvas.shape[0], :canvas.shape[1]]
    distance = np.hypot(columns - cx, rows - cy)
    canvas[np.abs(distance - radius) <= line / 2] = colour


def colourize(fraction):
    positions = [stop for stop, _ in SCALE_STOPS]
    channels = np.array([colour for _, colour in SCALE_STOPS], dtype=float)
    fraction = np.clip(fraction, 0.0, 1.0)
    return np.stack([np.interp(fraction, positions, channels[:, k]) for k in range(3)], axis=-1).astype(np.uint8)


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * magnitude >= raw:
            return factor * magnitude
    return 10 * magnitude


def draw_map(canvas, text, result, left, top, die, macros, scale, bin_size, top_percent, supply):
    x0, y0, x1, y1 = die
    width = int(round((x1 - x0) * scale))
    height = int(round((y1 - y0) * scale))

    # Binned drop, north up
    grid = result["grid"]
    empty = np.isnan(grid)
    colours = colourize(np.where(empty, 0.0, 100.0 * grid / supply / top_percent))
    colours[empty] = EMPTY
    pixels = max(1, int(round(bin_size * scale)))
    image = np.repeat(np.repeat(colours[::-1], pixels, axis=0), pixels, axis=1)
    image = image[image.shape[0] - min(height, image.shape[0]):, :width]
    canvas[top + height - image.shape[0]:top + height, left:left + image.shape[1]] = image

    def to_canvas(x, y):
        return left + (x - x0) * scale, top + height - (y - y0) * scale

    # Macros and die
    for _, x, y, macro_width, macro_height in macros:
        px, py = to_canvas(x, y + macro_height)
        outline_rect(canvas, round(px), round(py), round(macro_width * scale), round(macro_height * scale), INK)
    outline_rect(canvas, left - 1, top - 1, width + 2, height + 2, INK)

    # Axes in um
    step = nice_step(max(x1 - x0, y1 - y0), 5)
    tick = 0.0
    while tick <= x1 - x0 + 1e-9:
        px, _ = to_canvas(x0 + tick, y0)
        fill_rect(canvas, round(px), top + height + 1, 1, 5, INK)
        text.draw(canvas, f"{tick:g}", px, top + height + 6, 10, anchor="centre")
        tick += step
    tick = 0.0
    while tick <= y1 - y0 + 1e-9:
        _, py = to_canvas(x0, y0 + tick)
        fill_rect(canvas, left - 6, round(py), 5, 1, INK)
        text.draw(canvas, f"{tick:g}", left - 8, py - 7, 10, anchor="right")
        tick += step
    text.draw(canvas, "um", left + width, top + height + 6, 10, anchor="right")

    # Worst point
    px, py = to_canvas(result["x"], result["y"])
    draw_ring(canvas, px, py, 9, INK, 5)
    draw_ring(canvas, px, py, 9, WHITE, 2)
    label = f"{result['drop'] * 1000:.1f} mV, {result['percent']:.2f}%"
    if px + 14 + text.width(label, 12) < left + width:
        text.draw(canvas, label, px + 14, py - 8, 12, backing=WHITE)
    else:
        text.draw(canvas, label, px - 14, py - 8, 12, anchor="right", backing=WHITE)

    # Heading and caption
    text.draw(canvas, result["rail"], left + width / 2, top - 30, 16, anchor="centre")
    caption = top + height + 28
    text.draw(canvas, f"Worst {result['drop'] * 1000:.1f} mV ({result['percent']:.2f}%)", left, caption, 12)
    text.draw(canvas, f"at {result['instance']}", left, caption + 18, 12)
    text.draw(canvas, f"({result['x']:.2f}, {result['y']:.2f}) um, of {result['points']} pins", left,
              caption + 36, 12)
    return width, height


def draw_scale(canvas, text, left, top, height, top_percent, limit, supply):
    bar_width = 18
    fractions = np.linspace(1.0, 0.0, height)
    canvas[top:top + height, left:left + bar_width] = colourize(fractions)[:, None, :]
    outline_rect(canvas, left - 1, top - 1, bar_width + 2, height + 2, INK)

    step = nice_step(top_percent, 5)
    tick = 0.0
    while tick <= top_percent + 1e-9:
        py = top + height - 1 - round(tick / top_percent * (height - 1))
        fill_rect(canvas, left + bar_width + 1, py, 5, 1, INK)
        text.draw(canvas, f"{tick:g}%", left + bar_width + 8, py - 7, 10)
        tick += step
    if limit is not None and limit <= top_percent:
        py = top + height - 1 - round(limit / top_percent * (height - 1))
        fill_rect(canvas, left - 5, py - 1, bar_width + 10, 3, INK)
        text.draw(canvas, "limit", left + bar_width + 8, py + 6, 10)
    text.draw(canvas, "Drop in %", left, top - 48, 12)
    text.draw(canvas, f"of {supply:.3f} V", left, top - 30, 12)


# PNG
def write_png(path, canvas, notes):
    rows, columns, _ = canvas.shape
    pixels = canvas.astype(np.int16)
    # Filter type 2 (up) on every row, since the map is made of flat vertical runs.
    filtered = np.empty_like(pixels)
    filtered[0] = pixels[0]
    filtered[1:] = pixels[1:] - pixels[:-1]
    filtered = (filtered % 256).astype(np.uint8)
    kinds = np.full((rows, 1), 2, dtype=np.uint8)
    kinds[0] = 0
    raw = np.hstack([kinds, filtered.reshape(rows, columns * 3)]).tobytes()

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    data = b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", columns, rows, 8, 2, 0, 0, 0))
    for key, value in notes.items():
        data += chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1", "replace"))
    data += chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b"")
    directory = os.path.dirname(path)
    if directory:
        os.makedirs(directory, exist_ok=True)
    with open(path, "wb") as handle:
        handle.write(data)
    return len(data)


def main():
    arguments = parse_arguments()
    lef_dir = arguments.lef_dir
    if lef_dir is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --lef-dir is given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    if arguments.bin <= 0 or arguments.scale < 1:
        fail("--bin must be positive and --scale at least 1")

    # INPUTS
    text = Text()
    supply = read_supply(os.path.join(arguments.run, "ir", "VDD.log"))
    design, die, macros = read_def(arguments.def_file, lef_dir)
    results = [analyse_rail(arguments.run, rail, supply, die, arguments.bin) for rail in RAILS]
    for result in results:
        print(f"ir map: {result['rail']} worst {result['drop'] * 1000:.1f} mV ({result['percent']:.2f}%) "
              f"at {result['instance']} ({result['x']:.2f}, {result['y']:.2f})")

    # COLOUR SCALE
    # The top is rounded up from the larger of the worst drop and the limit, and both rails share it.
    worst = max(results, key=lambda result: result["drop"])
    top_percent = max(worst["percent"], arguments.limit or 0.0)
    quantum = nice_step(top_percent, 8)
    top_percent = math.ceil(top_percent / quantum - 1e-9) * quantum

    # CANVAS
    scale = arguments.scale
    map_width = int(round((die[2] - die[0]) * scale))
    map_height = int(round((die[3] - die[1]) * scale))
    margin_left, gap, scale_room = 50, 70, 110
    map_top = 100
    canvas_width = margin_left + 2 * map_width + gap + 40 + scale_room
    canvas_height = map_top + map_height + 150
    canvas = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)

    title = arguments.title or f"Static IR drop of {design}"
    text.draw(canvas, title, 12, 10, 17)
    text.draw(canvas, f"Worst rail {worst['rail']}, {worst['drop'] * 1000:.1f} mV ({worst['percent']:.2f}% of "
                      f"{supply:.3f} V) at {worst['instance']}", 12, 36, 13)

    for index, result in enumerate(results):
        draw_map(canvas, text, result, margin_left + index * (map_width + gap), map_top, die, macros, scale,
                 arguments.bin, top_percent, supply)
    draw_scale(canvas, text, margin_left + 2 * map_width + gap + 40, map_top, map_height, top_percent,
               arguments.limit, supply)

    # Run and provenance
    footer = canvas_height - 56
    notes = [f"Run {arguments.run}, layout {arguments.def_file}.",
             f"Worst drop in each {arguments.bin:g} um bin, grey where a bin holds no pin. "
             "Macros are outlined in black.",
             "Macro power rests on typical-only views, so the drops are estimates. Made by scripts/ir_map.py."]
    for index, note in enumerate(notes):
        text.draw(canvas, note, 12, footer + 16 * index, 10)

    size = write_png(arguments.out, canvas, {
        "Title": f"{title}, worst rail {worst['rail']}",
        "Software": "scripts/ir_map.py",
        "Comment": f"Generated by scripts/ir_map.py from {arguments.run} and {arguments.def_file}",
    })
    print(f"ir map: wrote {arguments.out} ({canvas_width} x {canvas_height} px, {size // 1024} KB)")


if __name__ == "__main__":
    main()
