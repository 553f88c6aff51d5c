#!/usr/bin/env python3

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

import numpy

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chain_check import read_description, read_rst_tables  # noqa: E402

REACH_UM = 25.0
HELD_LIMIT = 2                              # held M2 wires over one site that fail a spare
ACCESS_LAYER = "M2"
SPEC_SECTION = "Spare cells (release 1.3)"
SPEC_SUBSECTION = "Cluster mix"
SPEC_COLUMNS = ["Cell", "Cluster", "Channel", "Inputs"]
FLAVOUR = "_ASAP7_75t_L"
BANDS = ("g_template", "g_header")
CLOCK_PORTS = ("core_clk", "ahb_clk")
AHB_UNITS = ("u_ahb_slave", "u_config_bridge")
REPEATER = re.compile(r"^(BUF|INV|CKINV|CKBUF|HB)")
FREE_MASTERS = ("FILLER", "DECAP", "TAPCELL")
SPARE_NAME = re.compile(r"^spare_c(\d+)_([a-z0-9]+)_(\d+)$")
ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


class InputError(Exception):
    pass


def unescape(name):
    return name.replace("\\", "")


# LIBRARY
class Macro:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.size = None
        self.pins = {}                      # pin -> [direction, use]

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]


class Library:
    def __init__(self, paths):
        self.macros = {}
        self.sites = {}
        self.layers = {}                    # layer -> [type, width in um]
        self.vias = {}                      # via -> routing layers
        for path in paths:
            try:
                self.read(path)
            except OSError as error:
                raise InputError("cannot read LEF %s: %s" % (path, error))
            except (IndexError, ValueError) as error:
                raise InputError("cannot read LEF %s (%s)" % (path, error))

    def read(self, path):
        block = None                        # (keyword, name) of the open top-level block
        macro = pin = None
        depth = 0                           # PORT and OBS inside a macro
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                head = words[0]
                if block is None:
                    if head in ("MACRO", "LAYER", "VIA", "SITE", "VIARULE", "SPACING", "PROPERTYDEFINITIONS",
                                "NONDEFAULTRULE", "UNITS") and words[-1] != ";":
                        name = words[1] if len(words) > 1 else head
                        block = (head, name)
                        if head == "MACRO":
                            macro = self.macros[name] = Macro(name)
                        elif head == "LAYER":
                            self.layers[name] = [None, None]
                        elif head == "VIA":
                            self.vias[name] = []
                        elif head == "SITE":
                            self.sites[name] = None
                    continue
                keyword, name = block
                if head == "END" and words[1:2] == [name]:
                    block = None
                    macro = pin = None
                    depth = 0
                    continue
                if keyword == "MACRO":
                    if head in ("PORT", "OBS"):
                        depth += 1
                    elif head == "END" and depth:
                        depth -= 1
                    elif depth:
                        continue
                    elif head == "CLASS":
                        macro.kind = " ".join(word for word in words[1:] if word != ";")
                    elif head == "SIZE" and pin is None:
                        macro.size = (float(words[1]), float(words[3]))
                    elif head == "PIN":
                        pin = words[1]
                        macro.pins[pin] = [None, "SIGNAL"]
                    elif head == "END" and pin is not None and words[1:2] == [pin]:
                        pin = None
                    elif head == "DIRECTION" and pin is not None:
                        macro.pins[pin][0] = words[1]
                    elif head == "USE" and pin is not None:
                        macro.pins[pin][1] = words[1]
                elif keyword == "LAYER":
                    if head == "TYPE" and self.layers[name][0] is None:
                        self.layers[name][0] = words[1]
                    elif head == "WIDTH" and self.layers[name][1] is None:
                        self.layers[name][1] = float(words[1])
                elif keyword == "VIA" and head == "LAYER":
                    self.vias[name].append(words[1])
                elif keyword == "SITE" and head == "SIZE":
                    self.sites[name] = (float(words[1]), float(words[3]))

    def macro(self, name):
        if name not in self.macros or self.macros[name].size is None:
            raise InputError("no LEF macro with a size for %s" % name)
        return self.macros[name]

    def routing(self, names):
        return [name for name in names if self.layers.get(name, [None])[0] == "ROUTING"]


# LAYOUT
class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "box")

    def __init__(self, name, master, x, y, orient):
        self.name, self.master, self.x, self.y, self.orient = name, master, x, y, orient
        self.box = None


class Layout:
    SKIPPED = ("BLOCKAGES", "REGIONS", "GROUPS", "FILLS", "PINPROPERTIES", "SCANCHAINS", "PROPERTYDEFINITIONS",
               "STYLES", "SLOTS", "SPECIALNETS")
    IGNORED = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TRACKS", "GCELLGRID", "TECHNOLOGY", "HISTORY",
               "NAMESCASESENSITIVE")

    def __init__(self, path, library):
        self.library = library
        self.dbu = None
        self.rows = []                      # (name, site, x, y, count x, count y, step x, step y)
        self.components = {}
        self.ports = {}                     # pin -> (net, direction)
        self.nets = {}                      # net -> [(instance or "PIN", pin)]
        self.pins_of = defaultdict(dict)    # instance -> {pin: net}
        self.shapes = []                    # (net, x min, x max, y min) of the access layer
        self.rules = {}                     # non-default rule -> {layer: (width, extension)}
        self.def_vias = {}
        self.path = path
        self.read(path)

    def fail(self, number, text):
        raise InputError("%s:%d: %s" % (self.path, number, text))

    def read(self, path):
        section = None
        statement = []
        start = 0
        handlers = {"COMPONENTS": self.component, "PINS": self.port, "NETS": self.net,
                    "VIAS": self.via, "NONDEFAULTRULES": self.rule}
        try:
            handle = open(path)
        except OSError as error:
            raise InputError("cannot read DEF %s: %s" % (path, error))
        seen = set()
        with handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words or words[0].startswith("#"):
                    continue
                if section is None:
                    head = words[0]
                    if head == "END" and words[1:2] == ["DESIGN"]:
                        seen.add("END DESIGN")
                        break
                    if head in handlers or head in self.SKIPPED:
                        section = head
                        seen.add(head)
                        continue
                    if head == "UNITS":
                        self.dbu = int(words[3])
                    elif head == "ROW":
                        self.row(words, number)
                    elif head not in self.IGNORED and head != "DIEAREA":
                        self.fail(number, "cannot read '%s'" % line.strip()[:80])
                    continue
                if words[0] == "END" and words[1:2] == [section]:
                    if statement:
                        self.fail(number, "unterminated statement in %s" % section)
                    section = None
                    continue
                if section in self.SKIPPED:
                    continue
                if not statement:
                    start = number
                    if words[0] != "-":
                        self.fail(number, "cannot read '%s'" % line.strip()[:80])
                while ";" in words:
                    end = words.index(";")
                    statement.extend(words[:end])
                    try:
                        handlers[section](statement)
                    except (IndexError, ValueError, KeyError, TypeError) as error:
                        self.fail(start, "cannot read this %s statement (%s)" % (section, error))
                    statement = []
                    start = number
                    words = words[end + 1:]
                statement.extend(words)
        for needed in ("COMPONENTS", "PINS", "NETS", "END DESIGN"):
            if needed not in seen:
                raise InputError("%s has no %s" % (path, needed))
        if self.dbu is None or not self.rows:
            raise InputError("%s has no UNITS or no ROW" % path)

    def row(self, words, number):
        if len(words) < 13 or words[6] != "DO" or words[8] != "BY" or words[10] != "STEP":
            self.fail(number, "cannot read this ROW")
        self.rows.append((words[1], words[2], int(words[3]), int(words[4]), int(words[7]), int(words[9]),
                          int(words[11]), int(words[12])))

    def component(self, words):
        name, master = words[1], words[2]
        placed = None
        position = 3
        while position < len(words):
            if words[position] in ("PLACED", "FIXED", "COVER"):
                placed = (int(words[position + 2]), int(words[position + 3]), words[position + 5])
                position += 6
            else:
                position += 1
        if placed is None:
            raise ValueError("%s is not placed" % name)
        self.components[name] = Component(name, master, *placed)

    def port(self, words):
        net = direction = None
        for position, word in enumerate(words):
            if word == "NET":
                net = words[position + 1]
            elif word == "DIRECTION":
                direction = words[position + 1]
        self.ports[words[1]] = (net or words[1], direction)

    def via(self, words):
        layers = []
        for position, word in enumerate(words):
            if word == "LAYERS":
                layers += words[position + 1:position + 4]
            elif word in ("RECT", "POLYGON"):
                layers.append(words[position + 1])
        self.def_vias[words[1]] = layers

    def rule(self, words):
        layers = {}
        position = 2
        while position < len(words):
            if words[position] == "+" and words[position + 1] == "LAYER":
                layer = words[position + 2]
                width = extension = None
                position += 3
                while position < len(words) and words[position] != "+":
                    if words[position] == "WIDTH":
                        width = int(words[position + 1])
                    elif words[position] == "WIREEXT":
                        extension = int(words[position + 1])
                    position += 1
                layers[layer] = (width, extension)
            else:
                position += 1
        self.rules[words[1]] = layers

    # NETS
    def net(self, words):
        name = words[1]
        connections = []
        rule = None
        position = 2
        count = len(words)
        while position < count:
            word = words[position]
            if word == "(":
                close = words.index(")", position)
                instance, pin = words[position + 1], words[position + 2]
                if instance == "*":
                    raise ValueError("a connection to every instance")
                connections.append((instance, pin))
                position = close + 1
            elif word == "+":
                keyword = words[position + 1]
                if keyword in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    position = self.wiring(name, words, position + 2, rule)
                elif keyword in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "XTALK",
                                 "FREQUENCY", "SHIELDNET"):
                    position += 3
                elif keyword == "NONDEFAULTRULE":
                    rule = words[position + 2]
                    if rule not in self.rules:
                        raise ValueError("no rule %s" % rule)
                    position += 3
                elif keyword in ("FIXEDBUMP",):
                    position += 2
                elif keyword == "PROPERTY":
                    position += 4
                else:
                    raise ValueError("keyword %s" % keyword)
            elif word == "MUSTJOIN":
                position = words.index(")", position) + 1
            else:
                raise ValueError("unexpected %s" % word)
        self.nets[name] = connections
        for instance, pin in connections:
            if instance != "PIN":
                self.pins_of[instance][pin] = name

    def width_of(self, layer, rule, taper):
        width = extension = None
        if rule is not None and not taper:
            width, extension = self.rules[rule].get(layer, (None, None))
        if width is None:
            lef = self.library.layers.get(layer)
            if lef is None or lef[1] is None:
                raise ValueError("no width for layer %s" % layer)
            width = int(round(lef[1] * self.dbu))
        return width, (width // 2 if extension is None else extension)

    def wiring(self, net, words, position, rule):
        count = len(words)
        while True:
            layer = words[position]
            position += 1
            taper = False
            path_rule = rule
            if position < count and words[position] == "TAPER":
                taper = True
                position += 1
            elif position < count and words[position] == "TAPERRULE":
                path_rule = words[position + 1]
                if path_rule not in self.rules:
                    raise ValueError("no rule %s" % path_rule)
                position += 2
            if position < count and words[position] == "STYLE":
                raise ValueError("wiring with STYLE")
            width, default_extension = self.width_of(layer, path_rule, taper)
            previous = None                 # (x, y, extension)
            while position < count:
                word = words[position]
                if word in ("NEW", "+"):
                    break
                if word == "MASK":
                    position += 2
                elif word == "(" or word == "VIRTUAL":
                    virtual = word == "VIRTUAL"
                    if virtual:
                        position += 1
                    close = words.index(")", position)
                    values = words[position + 1:close]
                    x = previous[0] if values[0] == "*" else int(values[0])
                    y = previous[1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) > 2 else default_extension
                    if previous is not None and not virtual:
                        self.segment(net, layer, width, previous, (x, y, extension))
                    previous = (x, y, extension)
                    position = close + 1
                elif word == "RECT":
                    close = words.index(")", position)
                    left, bottom, right, top = (int(value) for value in words[position + 2:close])
                    if layer == ACCESS_LAYER:
                        self.shapes.append((net, previous[0] + left, previous[0] + right, previous[1] + bottom))
                    position = close + 1
                else:
                    layers = self.library.routing(self.def_vias.get(word, self.library.vias.get(word, [])))
                    if len(layers) != 2 or layer not in layers:
                        raise ValueError("via %s from layer %s" % (word, layer))
                    layer = layers[1] if layers[0] == layer else layers[0]
                    width, default_extension = self.width_of(layer, path_rule, taper)
                    position += 1
                    if position < count and words[position] in ORIENTS:
                        position += 1
                    if previous is not None:
                        previous = (previous[0], previous[1], default_extension)
            if position >= count or words[position] == "+":
                return position
            position += 1

    def segment(self, net, layer, width, start, end):
        if layer != ACCESS_LAYER:
            return
        (x0, y0, e0), (x1, y1, e1) = start, end
        half = width // 2
        if y0 == y1:
            if x0 > x1:
                (x0, e0), (x1, e1) = (x1, e1), (x0, e0)
            self.shapes.append((net, x0 - e0, x1 + e1, y0 - half))
        elif x0 == x1:
            self.shapes.append((net, x0 - half, x0 + half, min(y0, y1) - (e0 if y0 < y1 else e1)))
        else:
            raise ValueError("a diagonal wire of %s" % net)

    # PLACEMENT
    def boxes(self):
        for component in self.components.values():
            width, height = self.library.macro(component.master).size
            width, height = int(round(width * self.dbu)), int(round(height * self.dbu))
            if component.orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            component.box = (component.x, component.y, component.x + width, component.y + height)

    def drivers(self, net):
        found = []
        for instance, pin in self.nets.get(net, []):
            if instance == "PIN":
                if self.ports.get(pin, (None, None))[1] == "INPUT":
                    found.append(("PIN", pin))
            elif self.library.macro(self.components[instance].master).pins.get(pin, [None])[0] == "OUTPUT":
                found.append((instance, pin))
        return found


# SPECIFICATION
def heading_levels(lines):
    """Section titles as (line index, title, adornment), in order."""
    headings = []
    for index in range(len(lines) - 1):
        title, under = lines[index].rstrip(), lines[index + 1].rstrip()
        if title.strip() and re.fullmatch(r"([=\-~^\"'`#*+:.])\1+", under) and len(under) >= len(title) \
                and not re.fullmatch(r"([=\-~^\"'`#*+:.])\1+", title) and not title.startswith(" "):
            headings.append((index, title.strip(), under[0]))
    return headings


def read_mix(path):
    try:
        with open(path) as handle:
            lines = handle.read().split("\n")
    except OSError as error:
        raise InputError("cannot read the specification: %s" % error)
    headings = heading_levels(lines)
    order = []
    for _, _, mark in headings:
        if mark not in order:
            order.append(mark)

    def section(title, first, last):
        for position, (index, text, mark) in enumerate(headings):
            if text == title and first <= index < last:
                level = order.index(mark)
                end = last
                for later, _, later_mark in headings[position + 1:]:
                    if order.index(later_mark) <= level:
                        end = min(end, later)
                        break
                return index + 2, end
        raise InputError("the specification has no section '%s'" % title)

    first, last = section(SPEC_SECTION, 0, len(lines))
    first, last = section(SPEC_SUBSECTION, first, last)
    for rows in read_rst_tables(lines[first:last]):
        if rows and rows[0] == SPEC_COLUMNS:
            mix = {}
            for row in rows[1:]:
                if len(row) != 4 or not re.fullmatch(r"[A-Za-z0-9]+", row[0]):
                    raise InputError("the cluster mix table has a row it cannot read: %s" % row)
                try:
                    counts = (int(row[1]), int(row[2]))
                except ValueError:
                    raise InputError("the cluster mix table has a count it cannot read: %s" % row)
                if row[0] in mix:
                    raise InputError("the cluster mix table lists %s twice" % row[0])
                if row[3] not in ("low", "high", "-"):
                    raise InputError("the cluster mix table has an input level it cannot read: %s" % row)
                mix[row[0]] = (counts[0], counts[1], row[3])
            if not mix:
                raise InputError("the cluster mix table is empty")
            return mix
    raise InputError("section '%s' of the specification has no table with columns %s"
                     % (SPEC_SUBSECTION, ", ".join(SPEC_COLUMNS)))


# CLUSTERS
class Cluster:
    def __init__(self, index):
        self.index = index
        self.name = "spare_c%02d" % index
        self.cells = []                     # spare components, gaps left out
        self.gaps = []
        self.channel = False

    def outline(self, with_gaps):
        boxes = [cell.box for cell in self.cells + (self.gaps if with_gaps else [])]
        return (min(box[0] for box in boxes), min(box[1] for box in boxes),
                max(box[2] for box in boxes), max(box[3] for box in boxes))


def manhattan(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


class Check:
    def __init__(self, layout, library, mix, chains, used=(), ahb_clusters=1):
        self.layout = layout
        self.ahb_clusters = ahb_clusters
        self.used = set(used)               # spares that a metal-only fix wires up
        self.library = library
        self.mix = mix
        self.chains = chains
        self.results = []                   # (passed, rule, text, details)
        self.figures = []
        self.clusters = {}
        self.spares = {}                    # spare cell -> cluster
        self.strays = []
        for component in layout.components.values():
            if not component.name.startswith("spare_"):
                continue
            match = SPARE_NAME.match(component.name)
            if not match:
                self.strays.append(component.name)
                continue
            index = int(match.group(1))
            cluster = self.clusters.setdefault(index, Cluster(index))
            if match.group(2) == "gap":
                cluster.gaps.append(component)
            else:
                cluster.cells.append(component)
                self.spares[component.name] = cluster
        if not self.clusters:
            raise InputError("the layout has no spare cell")
        unknown = sorted(self.used - set(self.spares))
        if unknown:
            raise InputError("used spares that the layout lacks: %s" % ", ".join(unknown[:5]))
        if self.used:
            self.figures.append("spares wired up by the fix and left out of the tie, output, chain and access "
                                "rules: %d" % len(self.used))
        empty = [cluster.name for cluster in self.clusters.values() if not cluster.cells]
        if empty:
            raise InputError("clusters with gaps and no cell: %s" % ", ".join(sorted(empty)))

    def report(self, passed, rule, text, details=()):
        self.results.append((passed, rule, text, list(details)))

    def base(self, master):
        return master[:-len(FLAVOUR)] if master.endswith(FLAVOUR) else re.sub(r"_ASAP7_75t_\w+$", "", master)

    def macro(self, cell):
        return self.library.macro(cell.master)

    def tie_level(self, cell):
        kind = self.macro(cell).kind
        return "high" if kind.endswith("TIEHIGH") else "low" if kind.endswith("TIELOW") else None

    def is_flop(self, cell):
        return any(use == "CLOCK" for _, use in self.macro(cell).pins.values())

    # RULE 1
    def mix_rule(self):
        bands = []
        for prefix in BANDS:
            boxes = [component.box for component in self.layout.components.values()
                     if unescape(component.name).startswith(prefix) and self.macro(component).kind.startswith("BLOCK")]
            if not boxes:
                raise InputError("the layout has no %s* macro" % prefix)
            bands.append((prefix, min(box[1] for box in boxes), max(box[3] for box in boxes)))
        problems = []
        kinds = Counter()
        for cluster in sorted(self.clusters.values(), key=lambda item: item.index):
            outline = cluster.outline(True)
            # A collar-channel cluster is one whose lowest row starts within a macro band, as
            # placement decides; its top row may reach past the band's top where the macros end
            # a little below the core's edge.
            cluster.channel = any(low <= outline[1] < high for _, low, high in bands)
            found = Counter()
            for cell in cluster.cells:
                base = self.base(cell.master)
                found[base] += 1
                kinds[base] += 1
                if not cell.master.endswith(FLAVOUR):
                    problems.append("%s is %s, not LVT" % (cell.name, cell.master))
                if SPARE_NAME.match(cell.name).group(2) != base.lower():
                    problems.append("%s is named for another cell than its %s" % (cell.name, cell.master))
            for gap in cluster.gaps:
                if not gap.master.startswith(FREE_MASTERS):
                    problems.append("%s is %s, not a filler" % (gap.name, gap.master))
            column = 1 if cluster.channel else 0
            expected = {cell: counts[column] for cell, counts in self.mix.items() if counts[column]}
            if found != expected:
                differences = ["%s %d (table %d)" % (cell, found[cell], expected.get(cell, 0))
                               for cell in sorted(set(found) | set(expected)) if found[cell] != expected.get(cell, 0)]
                problems.append("%s (%s): %s" % (cluster.name, "channel" if cluster.channel else "cluster",
                                                 ", ".join(differences)))
        problems += ["%s does not follow the spare naming" % name for name in self.strays]
        channels = sum(cluster.channel for cluster in self.clusters.values())
        self.figures.append("clusters: %d, %d of them in collar channels (%s)" % (
            len(self.clusters), channels, ", ".join("%s band %.3f to %.3f um" % (prefix, low / self.layout.dbu,
                                                                                 high / self.layout.dbu)
                                                    for prefix, low, high in bands)))
        self.figures.append("spare cells: %d (%s)" % (sum(kinds.values()), ", ".join(
            "%s %d" % (cell, kinds[cell]) for cell in list(self.mix) + sorted(set(kinds) - set(self.mix))
            if kinds[cell])))
        if problems:
            self.report(False, "mix", "%d clusters or cells differ from the table or are not LVT" % len(problems),
                        problems)
        else:
            self.report(True, "mix", "%d clusters with the table's cells (%d in channels), all LVT"
                        % (len(self.clusters), channels))

    # RULE 2
    def tie_rule(self):
        problems = []
        ties = {}                           # (cluster, level) -> [tie cells]
        for name, cluster in self.spares.items():
            cell = self.layout.components[name]
            level = self.tie_level(cell)
            if level:
                ties.setdefault((cluster.index, level), []).append(cell)
        checked = 0
        for name, cluster in sorted(self.spares.items()):
            cell = self.layout.components[name]
            if self.tie_level(cell) or name in self.used:
                continue
            level = self.mix.get(self.base(cell.master), (0, 0, None))[2]
            if level not in ("low", "high"):
                problems.append("%s: the table gives no input level for %s" % (name, cell.master))
                continue
            macro = self.macro(cell)
            flop = self.is_flop(cell)
            for pin in sorted(macro.signal_pins("INPUT")):
                if flop and macro.pins[pin][1] == "CLOCK":
                    continue
                checked += 1
                net = self.layout.pins_of.get(name, {}).get(pin)
                if net is None:
                    problems.append("%s %s is unconnected" % (name, pin))
                    continue
                drivers = self.layout.drivers(net)
                own = [tie.name for tie in ties.get((cluster.index, level), [])]
                if len(drivers) != 1 or drivers[0][0] not in own:
                    problems.append("%s %s is on %s, driven by %s, not by %s's tie-%s cell"
                                    % (name, pin, unescape(net), self.describe(drivers), cluster.name, level))
        for (index, level), cells in sorted(ties.items()):
            for tie in cells:
                for pin in self.macro(tie).signal_pins("OUTPUT"):
                    net = self.layout.pins_of.get(tie.name, {}).get(pin)
                    if net is None:
                        continue
                    for instance, other in self.layout.nets[net]:
                        if (instance, other) == (tie.name, pin):
                            continue
                        owner = self.spares.get(instance)
                        if instance in self.used:
                            fits = True
                        elif owner is not None and owner.index == index:
                            load = self.layout.components[instance]
                            fits = self.macro(load).pins.get(other) == ["INPUT", "SIGNAL"] and not self.tie_level(load)
                        else:
                            fits = False
                        if not fits:
                            problems.append("tie net %s of %s also carries %s %s"
                                            % (unescape(net), tie.name, unescape(instance), other))
        if problems:
            self.report(False, "tie inputs", "%d spare inputs or tie nets are wrong" % len(problems), problems)
        else:
            self.report(True, "tie inputs", "%d inputs on their own cluster's tie cells, tie nets carry nothing else"
                        % checked)

    def describe(self, drivers):
        if not drivers:
            return "nothing"
        return ", ".join("port %s" % pin if instance == "PIN" else "%s (%s)" % (
            unescape(instance), self.layout.components[instance].master) for instance, pin in drivers)

    # RULE 3
    def output_rule(self):
        problems = []
        checked = 0
        for name in sorted(self.spares):
            cell = self.layout.components[name]
            if self.tie_level(cell) or name in self.used:
                continue
            for pin in self.macro(cell).signal_pins("OUTPUT"):
                checked += 1
                net = self.layout.pins_of.get(name, {}).get(pin)
                if net is None:
                    continue
                others = [connection for connection in self.layout.nets[net] if connection != (name, pin)]
                if others:
                    problems.append("%s %s is on %s with %s" % (name, pin, unescape(net), ", ".join(
                        "port %s" % other if instance == "PIN" else "%s %s" % (unescape(instance), other)
                        for instance, other in others[:3])))
        if problems:
            self.report(False, "open outputs", "%d spare outputs are connected" % len(problems), problems)
        else:
            self.report(True, "open outputs", "%d spare outputs unconnected" % checked)

    # RULE 4
    def clock_source(self, net):
        steps = 0
        while steps < 1000:
            drivers = self.layout.drivers(net)
            if len(drivers) != 1:
                return None, "%s has %d drivers" % (unescape(net), len(drivers))
            instance, pin = drivers[0]
            if instance == "PIN":
                return pin, None
            component = self.layout.components[instance]
            macro = self.macro(component)
            inputs = macro.signal_pins("INPUT")
            if not REPEATER.match(component.master) or len(inputs) != 1 or len(macro.signal_pins("OUTPUT")) != 1:
                return None, "%s (%s) on the way" % (unescape(instance), component.master)
            net = self.layout.pins_of.get(instance, {}).get(inputs[0])
            if net is None:
                return None, "%s has an open input" % unescape(instance)
            steps += 1
        return None, "a loop in the clock tree"

    def clock_rule(self):
        ahb = {}
        for prefix in AHB_UNITS:
            points = [(component.x, component.y) for component in self.layout.components.values()
                      if unescape(component.name).startswith(prefix)]
            if not points:
                raise InputError("the layout has no %s* cell" % prefix)
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            ranked = sorted((manhattan(cluster.outline(True), x, y), cluster.index)
                            for cluster in self.clusters.values())
            count = self.ahb_clusters
            for distance, index in ranked[:count]:
                nearest = self.clusters[index]
                even = ""
                if len(ranked) > count and ranked[count][0] == ranked[count - 1][0]:
                    even = " (as near as %s)" % self.clusters[ranked[count][1]].name
                ahb.setdefault(prefix, []).append(nearest)
                self.figures.append("ahb_clk cluster for %s*: %s, %.2f um from the mean place of %d cells%s"
                                    % (prefix, nearest.name, distance / self.layout.dbu, len(points), even))
        on_ahb = {cluster.index for clusters in ahb.values() for cluster in clusters}
        problems = []
        flops = 0
        roots = Counter()
        for name, cluster in sorted(self.spares.items()):
            cell = self.layout.components[name]
            if not self.is_flop(cell):
                continue
            flops += 1
            clock = "ahb_clk" if cluster.index in on_ahb else "core_clk"
            pin = [pin for pin, (_, use) in self.macro(cell).pins.items() if use == "CLOCK"][0]
            net = self.layout.pins_of.get(name, {}).get(pin)
            if net is None:
                problems.append("%s %s is unconnected" % (name, pin))
                continue
            root, why = self.clock_source(net)
            if root is None:
                problems.append("%s %s does not reach a clock port through buffers: %s" % (name, pin, why))
            elif root != clock:
                problems.append("%s %s is on the tree of %s, not %s" % (name, pin, root, clock))
            else:
                roots[root] += 1
        chained = sorted({element["name"] for chain in self.chains.values() for element in chain["elements"]}
                         & (set(self.spares) - self.used))
        problems += ["%s is in scan chain %s" % (name, ", ".join(
            str(index) for index, chain in sorted(self.chains.items())
            if any(element["name"] == name for element in chain["elements"]))) for name in chained]
        if problems:
            self.report(False, "clocks and chains", "%d spare flop faults" % len(problems), problems)
        else:
            spread = ", ".join("%d on %s" % (roots[port], port) for port in CLOCK_PORTS)
            self.report(True, "clocks and chains", "%d spare flops on ungated branches (%s), none in the %d chains"
                        % (flops, spread, len(self.chains)))

    # RULE 5
    def reach_rule(self):
        sites = self.library.sites
        boxes = numpy.array([cluster.outline(False) for cluster in self.clusters.values()], dtype=numpy.int64)
        names = [cluster.name for cluster in self.clusters.values()]
        limit = int(round(REACH_UM * self.layout.dbu))
        worst = (-1, None, None, None, None)
        counted = 0
        beyond = 0
        far_rows = []
        for row_name, site, x, y, count_x, count_y, step_x, step_y in self.layout.rows:
            if sites.get(site) is None:
                raise InputError("no LEF site %s for row %s" % (site, row_name))
            width, height = (int(round(value * self.layout.dbu)) for value in sites[site])
            if width % 2 or height % 2:
                raise InputError("the centres of the sites of row %s fall between database units" % row_name)
            for index_y in range(count_y):
                centre_y = y + index_y * step_y + height // 2
                centres = x + numpy.arange(count_x, dtype=numpy.int64) * step_x + width // 2
                dy = numpy.maximum(numpy.maximum(boxes[:, 1] - centre_y, centre_y - boxes[:, 3]), 0)
                dx = numpy.maximum(numpy.maximum(boxes[None, :, 0] - centres[:, None],
                                                 centres[:, None] - boxes[None, :, 2]), 0)
                distance = dx + dy[None, :]
                nearest = distance.min(axis=1)
                counted += count_x
                outside = numpy.flatnonzero(nearest > limit)
                beyond += len(outside)
                if len(outside):
                    far_rows.append((x, centre_y, row_name, len(outside), int(centres[outside[0]]),
                                     int(centres[outside[-1]]), int(nearest[outside].max()), height))
                far = int(nearest.argmax())
                if nearest[far] > worst[0]:
                    worst = (int(nearest[far]), row_name, far, (int(centres[far]), centre_y),
                             names[int(distance[far].argmin())])
        distance, row_name, index, (x, y), cluster = worst
        text = "worst site %s site %d at (%.3f, %.3f) um, %.3f um from %s, over %d sites" % (
            row_name, index, x / self.layout.dbu, y / self.layout.dbu, distance / self.layout.dbu, cluster, counted)
        self.figures.append("reach: " + text)
        if distance > limit:
            self.report(False, "reach", "%d sites in %d rows lie farther than %.1f um from every cluster, %s"
                        % (beyond, len(far_rows), REACH_UM, text), self.regions(far_rows))
        else:
            self.report(True, "reach", "every site within %.1f um of a cluster, %s" % (REACH_UM, text))

    def regions(self, far_rows):
        """Far sites of rows that follow each other and overlap in x, one line to a region."""
        groups = []
        for row in sorted(far_rows, key=lambda item: (item[1], item[4])):
            for group in groups:
                last = group[-1]
                if row[1] - last[1] == row[7] and row[4] <= last[5] and last[4] <= row[5]:
                    group.append(row)
                    break
            else:
                groups.append([row])
        unit = self.layout.dbu
        return ["%s to %s: %d sites, x %.3f to %.3f um, y %.3f to %.3f um, up to %.3f um" % (
            group[0][2], group[-1][2], sum(row[3] for row in group), min(row[4] for row in group) / unit,
            max(row[5] for row in group) / unit, group[0][1] / unit, group[-1][1] / unit,
            max(row[6] for row in group) / unit) for group in groups]

    # GRID OF THE BUSY SITES
    def grid(self):
        first = self.layout.rows[0]
        site = self.library.sites.get(first[1])
        if site is None:
            raise InputError("no LEF site %s" % first[1])
        width, height = (int(round(value * self.layout.dbu)) for value in site)
        return min(row[2] for row in self.layout.rows), min(row[3] for row in self.layout.rows), width, height

    # RULE 6
    def free_rule(self):
        row_x, row_y, width, height = self.grid()
        by_row = defaultdict(list)
        for component in self.layout.components.values():
            if component.master.startswith(FREE_MASTERS):
                continue
            box = component.box
            for row in range((box[1] - row_y) // height, (box[3] - 1 - row_y) // height + 1):
                by_row[row].append(component)
        problems = []
        for name in sorted(self.spares):
            box = self.layout.components[name].box
            for side, left in (("west", box[0] - width), ("east", box[2])):
                site = (left, box[1], left + width, box[3])
                for row in range((site[1] - row_y) // height, (site[3] - 1 - row_y) // height + 1):
                    for other in by_row.get(row, []):
                        if other.name == name:
                            continue
                        held = other.box
                        if held[0] < site[2] and site[0] < held[2] and held[1] < site[3] and site[1] < held[3]:
                            problems.append("the %s site of %s holds %s (%s)" % (side, name, unescape(other.name),
                                                                                   other.master))
        problems = sorted(set(problems))
        if problems:
            self.report(False, "free sites", "%d sites beside spares hold logic cells" % len(problems), problems)
        else:
            self.report(True, "free sites", "the sites west and east of all %d spares hold no logic cell"
                        % len(self.spares))

    # RULE 7
    def access_rule(self):
        row_x, row_y, width, height = self.grid()
        by_row = defaultdict(list)
        for name in self.spares:
            if name in self.used:
                continue
            box = self.layout.components[name].box
            own = set(self.layout.pins_of.get(name, {}).values())
            for row in range((box[1] - row_y) // height, (box[3] - 1 - row_y) // height + 1):
                by_row[row].append((name, (box[0] - row_x) // width, (box[2] - 1 - row_x) // width, own))
        counts = defaultdict(Counter)
        nets = defaultdict(lambda: defaultdict(set))
        for net, low, high, bottom in self.layout.shapes:
            row = (bottom - row_y) // height
            if row not in by_row:
                continue
            first, last = (low - row_x) // width, (high - row_x) // width
            for name, cell_first, cell_last, own in by_row[row]:
                if last < cell_first or first > cell_last or net in own:
                    continue
                for site in range(max(first, cell_first), min(last, cell_last) + 1):
                    counts[name][site] += 1
                    nets[name][site].add(net)
        # A wire is one held net's M2 over a site. Revision 1.1's placement rule counted
        # shapes, so that a segment and its patch on one net counted twice; that count is
        # given beside the judged one.
        covered = [name for name in nets if any(nets[name].values())]
        largest = max((max(len(held) for held in sites.values()) for sites in nets.values()), default=0)
        most = sorted(name for name in covered if max(len(held) for held in nets[name].values()) == largest)
        where = ""
        if most:
            where = " (%s%s)" % (", ".join(most[:4]), " and %d more" % (len(most) - 4) if len(most) > 4 else "")
        self.figures.append("held %s wires: %d of %d spares under at least one, at most %d nets over one site%s, "
                            "from %d %s shapes" % (ACCESS_LAYER, len(covered), len(self.spares), largest, where,
                                                   len(self.layout.shapes), ACCESS_LAYER))
        by_shapes = sum(any(count >= HELD_LIMIT for count in counts[name].values()) for name in counts)
        self.figures.append("held %s wires counted by shapes instead of nets: %d spares with a site under %d or more"
                            % (ACCESS_LAYER, by_shapes, HELD_LIMIT))
        if not self.layout.shapes:
            self.report(False, "pin access", "the NETS section holds no %s wiring, so the layout is not routed"
                        % ACCESS_LAYER)
            return
        problems = []
        for name in sorted(nets):
            busy = sorted(site for site, held in nets[name].items() if len(held) >= HELD_LIMIT)
            if busy:
                problems.append("%s: %d sites under %d or more held wires, at most %d, first at x %.3f um (%s)" % (
                    name, len(busy), HELD_LIMIT, max(len(held) for held in nets[name].values()),
                    (row_x + busy[0] * width) / self.layout.dbu, ", ".join(sorted(nets[name][busy[0]]))))
        if problems:
            self.report(False, "pin access", "%d spares have sites under %d or more held %s wires"
                        % (len(problems), HELD_LIMIT, ACCESS_LAYER), problems)
        else:
            self.report(True, "pin access", "no site of a spare under %d or more held %s wires"
                        % (HELD_LIMIT, ACCESS_LAYER))


def main():
    parser = argparse.ArgumentParser(description="Check the spare cells of a layout against the specification")
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--chains", required=True, help="chain description of the layout's scan chains")
    parser.add_argument("--spec", default="doc/specification.rst", help="specification with the cluster mix table")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell and macro LEF")
    parser.add_argument("--used", help="spares_used.txt of a metal-only fix, whose spares are excepted by name")
    parser.add_argument("--ahb-clusters", type=int, default=1,
                        help="clusters on ahb_clk beside each of the AHB slave and the bridge, the nearest ones")
    arguments = parser.parse_args()

    print("spare check of %s" % arguments.def_file)
    try:
        mix = read_mix(arguments.spec)
        library = Library(arguments.lef)
        if ACCESS_LAYER not in library.layers:
            raise InputError("no layer %s in the LEF" % ACCESS_LAYER)
        try:
            chains = read_description(arguments.chains)
        except (SystemExit, OSError) as error:
            raise InputError("cannot read the chain description: %s" % error)
        if not chains:
            raise InputError("the chain description %s lists no chain" % arguments.chains)
        layout = Layout(arguments.def_file, library)
        layout.boxes()
        used = []
        if arguments.used:
            try:
                used = [line.split("\t")[0] for line in open(arguments.used) if line.strip()]
            except OSError as error:
                raise InputError("cannot read the used spares: %s" % error)
            if not used:
                raise InputError("%s lists no used spare" % arguments.used)
        check = Check(layout, library, mix, chains, used, arguments.ahb_clusters)
        for rule in (check.mix_rule, check.tie_rule, check.output_rule, check.clock_rule, check.reach_rule,
                     check.free_rule, check.access_rule):
            rule()
    except InputError as error:
        print("FAIL  input: %s" % error)
        print("SPARES FAIL")
        sys.exit(1)

    for figure in check.figures:
        print(figure)
    for passed, rule, text, details in check.results:
        print("%s%s: %s" % ("ok    " if passed else "FAIL  ", rule, text))
        for detail in details:
            print("      " + detail)
    failed = not all(result[0] for result in check.results)
    print("SPARES %s" % ("FAIL" if failed else "PASS"))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
