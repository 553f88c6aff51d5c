#!/usr/bin/env python3
"""Draw the routing demand over capacity of a global route, gcell by gcell, on the placed die."""

import argparse
import math
import os
import re
import struct
import subprocess
import sys
import zlib

import numpy as np

MACRO_MASTERS = ("fakeram_256x64", "fakeram7_64x256", "fakeregfile_128x64")
ROTATED = ("E", "W", "FE", "FW")
DIRECTIONS = ("Horizontal", "Vertical")

# COLOURS
# Blue through yellow up to full capacity, then a jump to red that darkens towards the top.
SCALE_TOP = 1.5
SCALE_STOPS = [(0.00, (25, 35, 100)), (0.20, (40, 85, 195)), (0.40, (35, 160, 210)), (0.60, (110, 200, 120)),
               (0.80, (245, 225, 50)), (0.999, (245, 150, 35)), (1.00, (225, 25, 25)), (1.50, (110, 0, 10))]
INK = (0, 0, 0)
WHITE = (255, 255, 255)
MACRO = (165, 165, 165)
FENCE = (255, 255, 255)


def fail(message):
    sys.exit(f"congestion map: FAIL {message}")


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--guides", required=True, help="route guides written by the global router")
    parser.add_argument("--def", dest="def_file", required=True, help="placed DEF of the layout")
    parser.add_argument("--log", required=True, help="log of the global route")
    parser.add_argument("--congestion", required=True, help="overflow report of the global route")
    parser.add_argument("--title", help="title line (default: the design's name)")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--gcell", type=int, help="gcell size in database units (default: derived from the guides)")
    parser.add_argument("--lef-dir", help="folder of the macro LEFs (default: the ASAP7 platform's)")
    parser.add_argument("--pixels", type=int, help="pixels per gcell (default: a map about 600 px wide)")
    return parser.parse_args()


def read_text(path, what):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"{what} {path} can't be read ({error.strerror})")
    except UnicodeDecodeError:
        fail(f"{what} {path} is not text")


# DIE, MACROS AND FENCES
def read_macro_size(lef_dir, master):
    path = os.path.join(lef_dir, f"{master}.lef")
    text = read_text(path, "macro LEF")
    match = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.MULTILINE)
    if not match:
        fail(f"{path} has no SIZE line")
    return float(match.group(1)), float(match.group(2))


def read_def(path, lef_dir):
    design = None
    units = None
    die = None
    macros = []
    regions = []
    sizes = {}
    section = None
    statement = ""
    text = read_text(path, "DEF")
    for line in text.splitlines():
        stripped = line.strip()
        if section is None:
            if stripped.startswith("DESIGN "):
                design = stripped.split()[1]
            elif stripped.startswith("UNITS DISTANCE MICRONS"):
                units = float(stripped.split()[3])
            elif stripped.startswith("DIEAREA"):
                points = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", stripped)]
                if len(points) != 4:
                    fail(f"{path}: the die area is not a rectangle: {stripped}")
                die = (min(points[0::2]), min(points[1::2]), max(points[0::2]), max(points[1::2]))
            elif stripped.startswith("REGIONS "):
                section = "regions"
            elif stripped.startswith("COMPONENTS "):
                section = "components"
            continue
        if stripped.startswith("END REGIONS") or stripped.startswith("END COMPONENTS"):
            if section == "components":
                break
            section = None
            continue
        statement += " " + stripped
        if not stripped.endswith(";"):
            continue
        fields = statement.split()
        joined = " ".join(fields)
        statement = ""
        if section == "regions":
            pairs = re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", joined)
            points = [float(value) for pair in pairs for value in pair]
            if len(fields) < 2 or not points or len(points) % 4:
                fail(f"{path}: region can't be parsed: {joined}")
            boxes = [tuple(points[index:index + 4]) for index in range(0, len(points), 4)]
            regions.append((fields[1], boxes))
            continue
        if len(fields) < 3 or fields[2] not in MACRO_MASTERS:
            continue
        match = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(\S+)\s+(\S+)\s*\)\s*(\w+)", joined)
        if not match:
            fail(f"{path}: macro {fields[1]} has no placement")
        master = fields[2]
        if master not in sizes:
            sizes[master] = read_macro_size(lef_dir, master)
        width, height = sizes[master]
        if match.group(3) in ROTATED:
            width, height = height, width
        macros.append((fields[1].replace("\\", ""), float(match.group(1)), float(match.group(2)),
                       width * units, height * units))
    if units is None or die is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS or DIEAREA line")
    if section != "components":
        fail(f"{path} has no complete COMPONENTS section")
    if not macros:
        fail(f"{path} places none of {', '.join(MACRO_MASTERS)}")
    return design or "design", units, die, macros, regions


# ROUTER LOG
def table_after(lines, pattern, path, what):
    starts = [index for index, line in enumerate(lines) if re.search(pattern, line)]
    if not starts:
        fail(f"{path} has no {what}")
    # The last table belongs to the last route in the log.
    return starts[-1]


def read_resources(lines, path):
    index = table_after(lines, r"^\s*Layer\s+Direction\s+Resources", path, "table of routing resources")
    if index + 1 >= len(lines) or not re.match(r"^-{10,}\s*$", lines[index + 1]):
        fail(f"{path} line {index + 2}: no rule under the table of routing resources")
    layers = {}
    for number in range(index + 2, len(lines)):
        line = lines[number]
        if re.match(r"^-{10,}\s*$", line):
            break
        match = re.match(r"^\s*(\S+)\s+(Horizontal|Vertical)\s+(\d+)\s+(\d+)\s+(-?[\d.]+)%\s*$", line)
        if not match:
            fail(f"{path} line {number + 1} of the routing resources can't be parsed: {line.strip()}")
        layers[match.group(1)] = (match.group(2), int(match.group(4)))
    else:
        fail(f"{path}: the table of routing resources has no end")
    if not any(resource for _, resource in layers.values()):
        fail(f"{path}: the table of routing resources lists no layer with resources")
    return layers


def read_final_report(lines, path):
    index = table_after(lines, r"GRT-0096\]?\s+Final congestion report", path, "final congestion report (GRT-0096)")
    header = lines[index + 1] if index + 1 < len(lines) else ""
    if not re.match(r"^\s*Layer\s+Resource\s+Demand\s+Usage \(%\)\s+Max H / Max V / Total", header):
        fail(f"{path} line {index + 2}: the final congestion report has an unknown header: {header.strip()}")
    row = r"^\s*(\S+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)\s*$"
    layers = {}
    total = None
    rules = 0
    for number in range(index + 2, len(lines)):
        line = lines[number]
        if re.match(r"^-{10,}\s*$", line):
            rules += 1
            continue
        match = re.match(row, line)
        if not match:
            fail(f"{path} line {number + 1} of the final congestion report can't be parsed: {line.strip()}")
        values = {"resource": int(match.group(2)), "demand": int(match.group(3)), "usage": float(match.group(4)),
                  "max_h": int(match.group(5)), "max_v": int(match.group(6)), "overflow": int(match.group(7))}
        if match.group(1) == "Total":
            if rules != 2:
                fail(f"{path} line {number + 1}: the total of the final congestion report is out of place")
            total = values
            break
        layers[match.group(1)] = values
    if total is None or not layers:
        fail(f"{path}: the final congestion report has no layers or no total")
    return layers, total


# ROUTE GUIDES
def read_guides(path, known, routing):
    text = read_text(path, "guides")
    lines = text.split("\n")
    if lines and lines[-1] == "":
        lines.pop()
    columns = {name: ([], [], [], [], []) for name in routing}
    net = -1
    inside = False
    opened = False
    name = None
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if inside:
            if len(fields) == 5:
                layer = fields[4]
                try:
                    x0, y0, x1, y1 = int(fields[0]), int(fields[1]), int(fields[2]), int(fields[3])
                except ValueError:
                    fail(f"{path} line {number} can't be parsed: {line.strip()}")
                if x1 <= x0 or y1 <= y0:
                    fail(f"{path} line {number} is an empty box: {line.strip()}")
                if layer not in columns:
                    if layer not in known:
                        fail(f"{path} line {number} names layer {layer}, which the router's log does not list")
                    continue
                target = columns[layer]
                target[0].append(net)
                target[1].append(x0)
                target[2].append(y0)
                target[3].append(x1)
                target[4].append(y1)
            elif fields == [")"]:
                inside = False
                name = None
            else:
                fail(f"{path} line {number} can't be parsed in net {name}: {line.strip()}")
        elif opened:
            if fields != ["("]:
                fail(f"{path} line {number}: net {name} is not followed by '(': {line.strip()}")
            opened = False
            inside = True
        elif len(fields) == 1 and fields[0] not in "()":
            name = fields[0]
            net += 1
            opened = True
        else:
            fail(f"{path} line {number} can't be parsed between nets: {line.strip()}")
    if inside or opened:
        fail(f"{path} ends inside net {name} (the file is cut short)")
    if net < 0:
        fail(f"{path} holds no nets")
    boxes = {layer: np.array(values, dtype=np.int64).reshape(5, -1) for layer, values in columns.items()}
    return boxes


def derive_gcell(boxes, die):
    x0, y0, x1, y1 = (int(value) for value in die)
    found = 0
    for layer_boxes in boxes.values():
        if layer_boxes.shape[1] == 0:
            continue
        xs = np.concatenate([layer_boxes[1], layer_boxes[3]]) - x0
        ys = np.concatenate([layer_boxes[2], layer_boxes[4]]) - y0
        # The last gcell of a row or column takes up the remainder of the die.
        xs = xs[xs != x1 - x0]
        ys = ys[ys != y1 - y0]
        found = int(np.gcd.reduce(np.concatenate([xs, ys, [found]])))
    if found <= 0:
        fail("the gcell size can't be derived from the guides; give --gcell")
    return found


def demand_per_gcell(path, boxes, die, gcell, columns, rows):
    x0, y0, x1, y1 = (int(value) for value in die)
    count = columns * rows
    demand = {}
    for layer, (nets, bx0, by0, bx1, by1) in boxes.items():
        if nets.size == 0:
            demand[layer] = np.zeros(count, dtype=np.int64)
            continue
        outside = (bx0 < x0) | (by0 < y0) | (bx1 > x1) | (by1 > y1)
        if outside.any():
            first = int(np.argmax(outside))
            fail(f"{path}: {int(outside.sum())} boxes on {layer} lie off the die, the first "
                 f"{bx0[first]} {by0[first]} {bx1[first]} {by1[first]}")
        edges = [(bx0 - x0, x1 - x0), (by0 - y0, y1 - y0), (bx1 - x0, x1 - x0), (by1 - y0, y1 - y0)]
        misaligned = np.zeros(nets.size, dtype=bool)
        for values, end in edges:
            misaligned |= (values % gcell != 0) & (values != end)
        if misaligned.any():
            first = int(np.argmax(misaligned))
            fail(f"{path}: {int(misaligned.sum())} boxes on {layer} are off the {gcell} dbu gcell grid, the first "
                 f"{bx0[first]} {by0[first]} {bx1[first]} {by1[first]}")

        column0 = np.minimum((bx0 - x0) // gcell, columns - 1)
        row0 = np.minimum((by0 - y0) // gcell, rows - 1)
        column1 = np.minimum(-(-(bx1 - x0) // gcell) - 1, columns - 1)
        row1 = np.minimum(-(-(by1 - y0) // gcell) - 1, rows - 1)
        widths = column1 - column0 + 1
        sizes = widths * (row1 - row0 + 1)
        owner = np.repeat(np.arange(nets.size), sizes)
        within = np.arange(int(sizes.sum())) - np.repeat(np.cumsum(sizes) - sizes, sizes)
        cells = (row0[owner] + within // widths[owner]) * columns + column0[owner] + within % widths[owner]

        # Boxes of one net overlap where the route turns or changes layer; count the net once.
        keys = np.unique(nets[owner] * count + cells)
        demand[layer] = np.bincount(keys % count, minlength=count)
    return demand


# OVERFLOW REPORT
def read_overflow(path, units):
    text = read_text(path, "overflow report")
    markers = []
    current = None
    for number, line in enumerate(text.splitlines(), 1):
        stripped = line.strip()
        if not stripped:
            continue
        match = re.match(r"^violation type:\s*(Horizontal|Vertical) congestion$", stripped)
        if match:
            if current is not None:
                fail(f"{path} line {number}: the violation before it has no bbox")
            current = {"direction": match.group(1), "line": number}
            continue
        if current is None:
            fail(f"{path} line {number} lies outside a violation: {stripped}")
        if stripped.startswith("srcs:"):
            continue
        match = re.match(r"^comment:\s*capacity:(\d+)\s+usage:(\d+)\s+congestion:(\d+)$", stripped)
        if match:
            current["capacity"], current["usage"], current["congestion"] = (int(value) for value in match.groups())
            continue
        number_pattern = r"(-?\d+(?:\.\d+)?)"
        match = re.match(rf"^bbox = \(\s*{number_pattern},\s*{number_pattern}\)\s*-\s*\(\s*{number_pattern},\s*"
                         rf"{number_pattern}\) on Layer \S+$", stripped)
        if match:
            if "capacity" not in current:
                fail(f"{path} line {number}: the violation has no capacity and usage comment")
            current["box"] = tuple(float(value) * units for value in match.groups())
            markers.append(current)
            current = None
            continue
        fail(f"{path} line {number} can't be parsed: {stripped}")
    if current is not None:
        fail(f"{path} ends inside a violation (line {current['line']})")
    return markers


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

    def draw(self, canvas, text, x, y, size, colour=INK, anchor="left"):
        mask = self.mask(text, size)
        rows, columns = mask.shape
        if anchor == "centre":
            x -= columns // 2
        elif anchor == "right":
            x -= columns
        x, y = int(round(x)), int(round(y))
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


def draw_cross(canvas, cx, cy, arm, colour, line):
    for offset in range(-arm, arm + 1):
        for thickness in range(-(line // 2), line - line // 2):
            for px, py in ((cx + offset + thickness, cy + offset), (cx + offset + thickness, cy - offset)):
                if 0 <= py < canvas.shape[0] and 0 <= px < canvas.shape[1]:
                    canvas[py, px] = colour


def colourize(fraction):
    positions = [stop for stop, _ in SCALE_STOPS]
    channels = np.array([colour for _, colour in SCALE_STOPS], dtype=float)
    fraction = np.clip(fraction, 0.0, SCALE_TOP)
    return np.stack([np.interp(fraction, positions, channels[:, k]) for k in range(3)], axis=-1).astype(np.uint8)


def nice_step(span, count):
    raw = span / count
    magnitude = 10 ** math.floor(math.log10(raw))
    for factor in (1, 2, 2.5, 5, 10):
        if factor * magnitude >= raw:
            return factor * magnitude
    return 10 * magnitude


def draw_map(canvas, text, ratio, left, top, die, gcell, pixels, units, macros, regions, markers):
    rows, columns = ratio.shape
    x0, y0, x1, y1 = die
    width, height = columns * pixels, rows * pixels
    # The last gcell of a row or column is drawn as wide as the others.
    scale = pixels / gcell

    image = np.repeat(np.repeat(colourize(ratio[::-1]), pixels, axis=0), pixels, axis=1)
    canvas[top:top + height, left:left + width] = image

    def to_canvas(x, y):
        return left + min((x - x0) * scale, width), top + height - min((y - y0) * scale, height)

    def box(bx0, by0, bx1, by1, colour, line):
        px0, py1 = to_canvas(bx0, by0)
        px1, py0 = to_canvas(bx1, by1)
        outline_rect(canvas, round(px0), round(py0), round(px1) - round(px0), round(py1) - round(py0), colour, line)

    # Macros, fences and die
    for _, mx, my, macro_width, macro_height in macros:
        box(mx, my, mx + macro_width, my + macro_height, MACRO, 2)
    for _, boxes in regions:
        for bx0, by0, bx1, by1 in boxes:
            box(bx0, by0, bx1, by1, FENCE, 2)
    outline_rect(canvas, left - 1, top - 1, width + 2, height + 2, INK)

    # Overflow gcells
    for marker in markers:
        mx0, my0, mx1, my1 = marker["box"]
        cx, cy = to_canvas((mx0 + mx1) / 2, (my0 + my1) / 2)
        draw_cross(canvas, int(round(cx)), int(round(cy)), 4, WHITE, 4)
        draw_cross(canvas, int(round(cx)), int(round(cy)), 3, INK, 2)

    # Axes in um
    span_x, span_y = (x1 - x0) / units, (y1 - y0) / units
    step = nice_step(max(span_x, span_y), 5)
    tick = 0.0
    while tick <= span_x + 1e-9:
        px, _ = to_canvas(x0 + tick * units, y0)
        fill_rect(canvas, round(px), top + height + 1, 1, 5, INK)
        text.draw(canvas, f"{tick:g}", px, top + height + 6, 10, anchor="centre")
        tick += step
    tick = 0.0
    while tick <= span_y + 1e-9:
        _, py = to_canvas(x0, y0 + tick * units)
        fill_rect(canvas, left - 6, round(py), 5, 1, INK)
        text.draw(canvas, f"{tick:g}", left - 8, py - 7, 10, anchor="right")
        tick += step
    text.draw(canvas, "um", left + width, top + height + 6, 10, anchor="right")
    return width, height


def draw_legend(canvas, text, left, top, height):
    bar_width = 18
    text.draw(canvas, "Demand over", left, top - 48, 12)
    text.draw(canvas, "capacity", left, top - 30, 12)
    fractions = np.linspace(SCALE_TOP, 0.0, height)
    canvas[top:top + height, left:left + bar_width] = colourize(fractions)[:, None, :]
    outline_rect(canvas, left - 1, top - 1, bar_width + 2, height + 2, INK)
    for percent in range(0, int(SCALE_TOP * 100) + 1, 25):
        py = top + height - 1 - round(percent / 100 / SCALE_TOP * (height - 1))
        label = f"{percent}%" + (" and over" if percent == int(SCALE_TOP * 100) else "")
        if percent == 100:
            fill_rect(canvas, left - 5, py - 1, bar_width + 10, 3, INK)
            text.draw(canvas, label, left + bar_width + 8, py - 8, 12)
        else:
            fill_rect(canvas, left + bar_width + 1, py, 5, 1, INK)
            text.draw(canvas, label, left + bar_width + 8, py - 7, 10)

    # Keys
    row = top + height + 40
    swatch = 24
    ground = tuple(int(value) for value in colourize(np.array([0.3])).reshape(3))
    keys = [("die", INK, None), ("macro", MACRO, None), ("fence region", FENCE, None),
            ("overflow gcell,", None, "of the report")]
    for label, colour, second in keys:
        fill_rect(canvas, left, row, swatch, swatch, ground)
        if colour is not None:
            outline_rect(canvas, left + 4, row + 4, swatch - 8, swatch - 8, colour, 2)
        else:
            draw_cross(canvas, left + swatch // 2, row + swatch // 2, 4, WHITE, 4)
            draw_cross(canvas, left + swatch // 2, row + swatch // 2, 3, INK, 2)
        text.draw(canvas, label, left + swatch + 8, row + 4, 11)
        if second:
            text.draw(canvas, second, left + swatch + 8, row + 20, 11)
        row += swatch + 14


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
    try:
        if directory:
            os.makedirs(directory, exist_ok=True)
        with open(path, "wb") as handle:
            handle.write(data)
    except OSError as error:
        fail(f"{path} can't be written ({error.strerror})")
    return len(data)


def main():
    arguments = parse_arguments()
    lef_dir = arguments.lef_dir
    if lef_dir is None:
        if not os.environ.get("FLOW_HOME"):
            fail("FLOW_HOME is not set and no --lef-dir is given")
        lef_dir = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7", "lef")
    if arguments.gcell is not None and arguments.gcell <= 0:
        fail("--gcell must be positive")
    if arguments.pixels is not None and arguments.pixels < 1:
        fail("--pixels must be at least 1")
    for path in (arguments.guides, arguments.def_file, arguments.log, arguments.congestion):
        if not os.path.isfile(path):
            fail(f"{path} does not exist")

    # ROUTER LOG
    log_lines = read_text(arguments.log, "router log").splitlines()
    resources = read_resources(log_lines, arguments.log)
    final_layers, final_total = read_final_report(log_lines, arguments.log)
    routing = {layer: values for layer, values in resources.items() if values[1] > 0}
    for direction in DIRECTIONS:
        if not any(kind == direction for kind, _ in routing.values()):
            fail(f"{arguments.log}: no {direction.lower()} layer has routing resources")

    # LAYOUT AND GUIDES
    design, units, die, macros, regions = read_def(arguments.def_file, lef_dir)
    boxes = read_guides(arguments.guides, resources, routing)
    gcell = arguments.gcell or derive_gcell(boxes, die)
    columns = int((die[2] - die[0]) // gcell)
    rows = int((die[3] - die[1]) // gcell)
    if columns < 1 or rows < 1:
        fail(f"a gcell of {gcell} dbu is larger than the die")
    count = columns * rows
    demand = demand_per_gcell(arguments.guides, boxes, die, gcell, columns, rows)
    markers = read_overflow(arguments.congestion, units)
    if final_total["overflow"] > 0 and not markers:
        fail(f"{arguments.congestion} lists no overflow gcell, but the router's final report gives an overflow of "
             f"{final_total['overflow']}")
    for marker in markers:
        mx0, my0, mx1, my1 = marker["box"]
        if mx0 < die[0] - 1 or my0 < die[1] - 1 or mx1 > die[2] + 1 or my1 > die[3] + 1:
            fail(f"{arguments.congestion} line {marker['line']}: the overflow gcell lies off the die")

    # DEMAND OVER CAPACITY
    ratios = {}
    capacity = {}
    layer_names = {}
    for direction in DIRECTIONS:
        layers = sorted((layer for layer, (kind, _) in routing.items() if kind == direction),
                        key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)])
        layer_names[direction] = layers
        capacity[direction] = sum(routing[layer][1] for layer in layers) / count
        total = sum(demand[layer] for layer in layers)
        ratios[direction] = (total / capacity[direction]).reshape(rows, columns)
    ratio = np.maximum(ratios["Horizontal"], ratios["Vertical"])
    worst = float(ratio.max())
    over = 100.0 * float((ratio > 1.0).sum()) / count
    worst_row, worst_column = np.unravel_index(int(np.argmax(ratio)), ratio.shape)
    worst_x = (die[0] + (worst_column + 0.5) * gcell) / units
    worst_y = (die[1] + (worst_row + 0.5) * gcell) / units
    horizontal_worst = ratios["Horizontal"][worst_row, worst_column] >= ratios["Vertical"][worst_row, worst_column]
    worst_direction = "H" if horizontal_worst else "V"

    # CANVAS
    pixels = arguments.pixels or max(1, 600 // columns)
    map_width, map_height = columns * pixels, rows * pixels
    margin_left, gap, legend_room = 50, 40, 190
    map_top = 140
    canvas_width = max(margin_left + map_width + gap + legend_room, 880)
    canvas_height = map_top + map_height + 110
    canvas = np.full((canvas_height, canvas_width, 3), 255, dtype=np.uint8)
    text = Text()

    title = arguments.title or f"Global route congestion of {design}"
    text.draw(canvas, title, 12, 10, 17)
    per_layer = ", ".join(f"{layer} {values['overflow']}" for layer, values in final_layers.items()
                          if layer in routing)
    text.draw(canvas, f"Router's final overflow: {final_total['overflow']} in total ({per_layer}), "
                      f"max H {final_total['max_h']}, max V {final_total['max_v']}, "
                      f"usage {final_total['usage']:.2f}%", 12, 36, 13)
    text.draw(canvas, f"Demand over capacity: max {100 * worst:.0f}% ({worst_direction}) at "
                      f"({worst_x:.1f}, {worst_y:.1f}) um, {over:.2f}% of {columns} x {rows} gcells over 100%, "
                      f"{len(markers)} overflow gcells reported", 12, 56, 13)

    draw_map(canvas, text, ratio, margin_left, map_top, die, gcell, pixels, units, macros, regions, markers)
    draw_legend(canvas, text, margin_left + map_width + gap, map_top, min(map_height // 2, 420))

    # Sources and method
    notes = [f"Guides {arguments.guides}, placed layout {arguments.def_file}, router log {arguments.log}.",
             f"Demand is the nets per {gcell / units:g} um gcell in the guides on "
             f"{', '.join(layer_names['Horizontal'])} (H) and {', '.join(layer_names['Vertical'])} (V). "
             "Capacity is each direction's derated resources over all gcells",
             f"(H {capacity['Horizontal']:.1f}, V {capacity['Vertical']:.1f} a gcell) and is the same everywhere, so "
             "gcells beside macros hold less than this and open rows more.",
             "The larger direction is drawn. Made by scripts/congestion_map.py."]
    footer = canvas_height - 16 * len(notes) - 10
    for index, note in enumerate(notes):
        text.draw(canvas, note, 12, footer + 16 * index, 10)

    write_png(arguments.out, canvas, {
        "Title": title,
        "Software": "scripts/congestion_map.py",
        "Comment": f"Generated by scripts/congestion_map.py from {arguments.guides}, {arguments.def_file}, "
                   f"{arguments.log} and {arguments.congestion}",
    })
    print(f"congestion map: {arguments.out}, {columns} x {rows} gcells, demand over capacity: max {100 * worst:.0f}%, "
          f"{over:.2f}% of gcells over 100%, overflow markers {len(markers)}")


if __name__ == "__main__":
    main()
