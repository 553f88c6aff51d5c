#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter, defaultdict

REPORTS = {"setup_reg_to_reg.rpt": "max", "setup_ports.rpt": "max", "hold.rpt": "min"}
COLUMNS = ["Fanout", "Cap", "Slew", "Delay", "Time", "Description"]
TOLERANCE = 0.2                             # ps, two roundings of a 0.1 ps column
KNOWN_TEXT = re.compile(
    r"^(clock \S+ \((rise|fall) edge\)|clock source latency|clock network delay \((propagated|ideal)\)|"
    r"data arrival time|data required time|clock uncertainty|clock reconvergence pessimism|"
    r"library (setup|hold) time|output external delay|max_delay|min_delay|time borrowed from endpoint|"
    r"time given to startpoint|slack \((MET|VIOLATED)\))$")
WARNING = re.compile(r"^\[WARNING [A-Z]+-\d+\] ")
MACRO = re.compile(r"\((fakeram_256x64|fakeram7_64x256|fakeregfile_128x64)\)$")


class ReportError(Exception):
    pass


# ROWS
class Row:
    def __init__(self, numbers, edge, text):
        self.numbers = numbers
        self.edge = edge
        self.text = text
        self.increment = 0.0

    @property
    def time(self):
        return self.numbers[-1]

    @property
    def delay(self):
        return self.numbers[-2] if len(self.numbers) >= 2 else None

    @property
    def is_pin(self):
        return self.edge is not None and self.text not in ("input external delay", "output external delay")

    @property
    def is_driver(self):
        return self.is_pin and len(self.numbers) == 5

    @property
    def pin(self):
        return self.text.split(" ")[0]

    @property
    def instance(self):
        return self.pin.rsplit("/", 1)[0] if "/" in self.pin else self.pin

    @property
    def is_port(self):
        return self.text.endswith(" (in)") or self.text.endswith(" (out)")


def parse_row(line, where):
    tokens = line.split()
    numbers = []
    for token in tokens:
        try:
            numbers.append(float(token))
        except ValueError:
            break
    rest = tokens[len(numbers):]
    if not rest:
        raise ReportError(f"{where}: no description in '{line.strip()}'")
    edge = None
    if rest[0] in ("^", "v"):
        edge = rest[0]
        rest = rest[1:]
    text = " ".join(rest)
    if edge is not None and text != "input external delay":
        if len(numbers) not in (3, 5) or not re.match(r"^\S+ \([^)]+\)$", text):
            raise ReportError(f"{where}: unexpected pin row '{line.strip()}'")
    elif edge is None and not KNOWN_TEXT.match(text):
        raise ReportError(f"{where}: unknown row '{line.strip()}'")
    if not numbers:
        raise ReportError(f"{where}: no time in '{line.strip()}'")
    return Row(numbers, edge, text)


# PATHS
def split_paths(text, name):
    lines = text.splitlines()
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        raise ReportError(f"{name}: no path in the report")
    if any(line.strip() for line in lines[:starts[0]]):
        raise ReportError(f"{name}: text before the first path")
    return [lines[start:end] for start, end in zip(starts, starts[1:] + [len(lines)])]


def header_value(lines, key, where):
    for index, line in enumerate(lines):
        if line.startswith(key + ": "):
            value = line[len(key) + 2:].strip()
            if index + 1 < len(lines) and re.match(r"^\s+\(.*\)$", lines[index + 1]):
                value += " " + lines[index + 1].strip()
            return value
    raise ReportError(f"{where}: no '{key}' line")


def unit_of(name):
    if "." in name:
        return name.split(".", 1)[0]
    if re.match(r"^_\d+_$", name):
        return "unnamed logic"
    if re.match(r"^hold\d+$", name):
        return "hold buffers"
    if re.match(r"^port_buffer_\d+$", name):
        return "port buffers"
    return "repair cells"


def parse_path(lines, where):
    path = {}
    startpoint = header_value(lines, "Startpoint", where)
    endpoint = header_value(lines, "Endpoint", where)
    path["group"] = header_value(lines, "Path Group", where)
    path["type"] = header_value(lines, "Path Type", where)
    path["start"] = startpoint.split(" ")[0]
    path["end"] = endpoint.split(" ")[0]
    path["start_is_port"] = "(input port" in startpoint
    path["end_is_port"] = "(output port" in endpoint

    columns = [index for index, line in enumerate(lines) if line.split() == COLUMNS]
    if len(columns) != 1:
        raise ReportError(f"{where}: no column line {' '.join(COLUMNS)}")
    rules = [index for index, line in enumerate(lines) if re.match(r"^-{20,}$", line.strip())]
    rules = [index for index in rules if index > columns[0]]
    if len(rules) != 3 or rules[0] != columns[0] + 1:
        raise ReportError(f"{where}: the path is cut short ({len(rules)} of 3 rules)")

    rows = []
    for index in range(rules[0] + 1, rules[1]):
        if lines[index].strip():
            rows.append(parse_row(lines[index], f"{where}, line {index + 1}"))
    closing = [parse_row(lines[index], f"{where}, line {index + 1}")
               for index in range(rules[2] + 1, len(lines)) if lines[index].strip()]
    if len(closing) != 1 or not closing[0].text.startswith("slack ("):
        raise ReportError(f"{where}: no slack line after the last rule")
    path["slack"] = closing[0].time

    arrival_rows = [index for index, row in enumerate(rows) if row.text == "data arrival time"]
    required_rows = [index for index, row in enumerate(rows) if row.text == "data required time"]
    if len(arrival_rows) != 1 or len(required_rows) != 1 or required_rows[0] < arrival_rows[0]:
        raise ReportError(f"{where}: data arrival and required times not found once each")
    launch = rows[:arrival_rows[0]]
    capture = rows[arrival_rows[0] + 1:required_rows[0] + 1]
    path["arrival"] = rows[arrival_rows[0]].time
    path["required"] = rows[required_rows[0]].time

    # Each row's step from the row above it, checked against its own delay column
    for section in (launch, capture):
        for previous, row in zip(section, section[1:]):
            row.increment = row.time - previous.time
            if row.delay is not None and abs(row.increment - row.delay) > TOLERANCE:
                raise ReportError(f"{where}: '{row.text}' steps {row.increment:.1f} ps but its delay reads "
                                  f"{row.delay:.1f} ps")
        if section:
            section[0].increment = section[0].time

    # LAUNCH
    edges = [row for row in launch if row.text.startswith("clock ") and row.text.endswith(" edge)")]
    launch_edge = edges[0].time if edges else 0.0
    path["launch_clock"] = edges[0].text.split(" ")[1] if edges else None
    if path["start_is_port"]:
        marks = [index for index, row in enumerate(launch) if row.text == "input external delay"]
        if len(marks) != 1:
            raise ReportError(f"{where}: no input external delay for the port {path['start']}")
        first = marks[0]
        external = launch[first]
        path["input_delay"] = external.delay
        path["launch_latency"] = external.time - external.delay - launch_edge
        data = launch[first + 1:]
        if not data or not data[0].is_port:
            raise ReportError(f"{where}: the port row does not follow the input external delay")
        path["port_driver"] = data[0].increment
        logic = data[1:]
    else:
        clock_pins = [index for index, row in enumerate(launch) if row.is_pin and not row.is_driver
                      and row.instance == path["start"]]
        if not clock_pins:
            raise ReportError(f"{where}: the clock pin of {path['start']} is not in the path")
        first = clock_pins[0]
        path["launch_latency"] = launch[first].time - launch_edge
        logic = launch[first + 1:]
        if not logic or not logic[0].is_driver or logic[0].instance != path["start"]:
            raise ReportError(f"{where}: no output row of {path['start']} after its clock pin")
        path["clock_to_output"] = logic[0].increment
    if not logic or logic[-1].instance != path["end"]:
        raise ReportError(f"{where}: the data path does not end at {path['end']}")
    if abs(logic[-1].time - path["arrival"]) > TOLERANCE:
        raise ReportError(f"{where}: the last row does not reach the data arrival time")

    path["cell_delay"] = sum(row.increment for row in logic if row.is_driver)
    path["wire_delay"] = sum(row.increment for row in logic if row.is_pin and not row.is_driver)
    cells = []
    for row in logic:
        if row.is_driver and row.instance != path["start"] and row.instance not in cells:
            cells.append(row.instance)
    path["depth"] = len(cells)
    path["units"] = Counter(unit_of(cell) for cell in cells)
    path["cells"] = Counter(row.text.split("(")[-1].rstrip(")") for row in logic
                            if row.is_driver and row.instance in cells)

    # CAPTURE
    edges = [row for row in capture if row.text.startswith("clock ") and row.text.endswith(" edge)")]
    if not edges:
        raise ReportError(f"{where}: no capture clock edge")
    path["capture_clock"] = edges[0].text.split(" ")[1]
    path["capture_edge"] = edges[0].time
    network = [row for row in capture if row.is_pin or row.text.startswith("clock network delay")
               or row.text == "clock source latency"]
    path["capture_latency"] = network[-1].time - edges[0].time
    for key, text in (("uncertainty", "clock uncertainty"), ("crpr", "clock reconvergence pessimism"),
                      ("library", "library setup time"), ("library", "library hold time"),
                      ("output_delay", "output external delay")):
        for row in capture:
            if row.text == text:
                path[key] = row.delay
    path["launch_edge"] = launch_edge
    path["macro"] = any(row.is_pin and MACRO.search(row.text) for row in launch + capture)

    expected = path["required"] - path["arrival"] if path["type"] == "max" else path["arrival"] - path["required"]
    if abs(expected - path["slack"]) > TOLERANCE:
        raise ReportError(f"{where}: slack {path['slack']:.1f} ps is not required less arrival ({expected:.1f} ps)")
    return path


def read_report(folder, name, path_type):
    location = f"{folder}/{name}"
    try:
        with open(location) as handle:
            text = handle.read()
    except OSError as error:
        raise ReportError(f"{location} can't be read ({error.strerror})")
    if not text.strip():
        raise ReportError(f"{location} is empty")

    # The timer's warnings land in the report when it updates timing there, and are
    # carried into the summary.
    lines = text.splitlines()
    warnings = list(dict.fromkeys(line.strip() for line in lines if WARNING.match(line)))
    text = "\n".join(line for line in lines if not WARNING.match(line))
    paths = []
    for number, lines in enumerate(split_paths(text, location), 1):
        path = parse_path(lines, f"{location}, path {number}")
        if path["type"] != path_type:
            raise ReportError(f"{location}, path {number}: a {path['type']} path in a {path_type} report")
        paths.append(path)
    return paths, warnings


def read_session(folder, corner):
    location = f"{folder}/session_{corner}.txt"
    try:
        with open(location) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise ReportError(f"{location} can't be read ({error.strerror})")
    record = dict(line.split(" ", 1) for line in lines if " " in line)
    for key in ("corner", "layout", "parasitics", "extraction", "constraints", "time_unit", "unannotated_drivers"):
        if key not in record:
            raise ReportError(f"{location}: no '{key}' line")
    if record["corner"] != corner:
        raise ReportError(f"{location}: written at the {record['corner']} corner")
    if abs(float(record["time_unit"]) - 1e-12) > 1e-15:
        raise ReportError(f"{location}: the time unit is {record['time_unit']} s, not 1 ps")
    return record


# SUMMARY
def describe(path, title):
    start_unit = "port" if path["start_is_port"] else unit_of(path["start"])
    end_unit = "port" if path["end_is_port"] else unit_of(path["end"])
    units = ", ".join(f"{unit} {count}" for unit, count in path["units"].most_common()) or "none"
    lines = [title,
             f"  start          {path['start']} ({start_unit})",
             f"  end            {path['end']} ({end_unit})",
             f"  group          {path['group']}, {path['type']}",
             f"  slack          {path['slack']:.1f} ps",
             f"  data arrival   {path['arrival']:.1f} ps (launch edge at {path['launch_edge']:.1f} ps)",
             f"  logic depth    {path['depth']} cells: {units}",
             f"  cell delay     {path['cell_delay']:.1f} ps"
             + (f" (clock to output {path['clock_to_output']:.1f} ps)" if "clock_to_output" in path else ""),
             f"  wire delay     {path['wire_delay']:.1f} ps"]
    if path["start_is_port"]:
        lines.append(f"  input delay    {path['input_delay']:.1f} ps, port driver {path['port_driver']:.1f} ps")
    if "output_delay" in path:
        lines.append(f"  output delay   {-path['output_delay']:.1f} ps")
    reference = " (reference pin of the port budget)"
    lines.append(f"  clock latency  launch {path['launch_latency']:.1f} ps"
                 + (reference if path["start_is_port"] else "")
                 + f", capture {path['capture_latency']:.1f} ps" + (reference if path["end_is_port"] else ""))
    lines.append(f"  clock terms    uncertainty {path.get('uncertainty', 0.0):.1f} ps, reconvergence "
                 f"{path.get('crpr', 0.0):.1f} ps, library {path.get('library', 0.0):.1f} ps")
    if path["macro"]:
        lines.append("  note           an estimate, since the path meets a macro, whose one typical view "
                     "serves every corner")
    lines.append("  cells          " + (", ".join(f"{cell} {count}" for cell, count in sorted(path["cells"].items()))
                                         or "none"))
    return lines


def endpoint_table(paths):
    lines = ["Ten worst register-to-register endpoints, setup, slow corner",
             f"  {'slack':>7} {'depth':>5} {'cells':>7} {'wires':>6} {'capture':>8}  {'start unit':<20} "
             f"{'end unit':<20} endpoint"]
    for path in sorted(paths, key=lambda item: item["slack"]):
        lines.append(f"  {path['slack']:7.1f} {path['depth']:5d} {path['cell_delay']:7.1f} {path['wire_delay']:6.1f}"
                     f" {path['capture_edge']:8.1f}  {unit_of(path['start']):<20} {unit_of(path['end']):<20} "
                     f"{path['end']}" + (" (macro, an estimate)" if path["macro"] else ""))
    by_unit = defaultdict(list)
    for path in paths:
        by_unit[unit_of(path["end"])].append(path["slack"])
    lines.append("  by end unit: " + ", ".join(
        f"{unit} {len(slacks)} (worst {min(slacks):.1f} ps)"
        for unit, slacks in sorted(by_unit.items(), key=lambda item: min(item[1]))))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="the folder of the reports, such as build/fragment_engine_1g25/paths")
    parser.add_argument("--summary", help="default: summary.txt in the folder")
    arguments = parser.parse_args()
    folder = arguments.folder.rstrip("/")

    try:
        sessions = {corner: read_session(folder, corner) for corner in ("slow", "fast")}
        reports = {}
        warnings = []
        for name, path_type in REPORTS.items():
            reports[name], found = read_report(folder, name, path_type)
            warnings += [f"{name}: {warning}" for warning in found]

        registers = reports["setup_reg_to_reg.rpt"]
        for path in registers:
            if path["start_is_port"] or path["end_is_port"] or path["group"] != "core_clk":
                raise ReportError(f"setup_reg_to_reg.rpt: {path['start']} to {path['end']} in group "
                                  f"{path['group']} is no core_clk register path")
        ports = reports["setup_ports.rpt"]
        for path in ports:
            if not (path["start_is_port"] or path["end_is_port"]):
                raise ReportError(f"setup_ports.rpt: {path['start']} to {path['end']} touches no port")
        hold = reports["hold.rpt"]
    except ReportError as error:
        print(f"FAIL  worst paths: {error}")
        return 1

    lines = [f"Worst paths in mode func of {sessions['slow']['layout']}", ""]
    for corner, record in sessions.items():
        lines.append(f"{corner}: parasitics {record['parasitics']} (extraction: {record['extraction']}), "
                     f"constraints {record['constraints']}, {record['unannotated_drivers']} drivers without parasitics")
    for warning in warnings:
        lines.append(f"warning in {warning}")
    lines.append("")
    worst_register = min(registers, key=lambda item: item["slack"])
    worst_port = min(ports, key=lambda item: item["slack"])
    worst_hold = min(hold, key=lambda item: item["slack"])
    lines += describe(worst_register, "1. Setup, register to register (core_clk), slow corner") + [""]
    lines += describe(worst_port, "2. Setup, port to register or register to port, slow corner") + [""]
    lines.append("   Worst of each port side and clock:")
    for path in ports:
        side = "input " if path["start_is_port"] else "output"
        port = path["start"] if path["start_is_port"] else path["end"]
        lines.append(f"     {side} {path['group']:<9} {path['slack']:7.1f} ps  {port} "
                     f"({'to' if path['start_is_port'] else 'from'} "
                     f"{path['end'] if path['start_is_port'] else path['start']})")
    lines.append("")
    lines += describe(worst_hold, "3. Hold, any group, fast corner") + [""]
    lines.append("   Worst of each group:")
    for path in hold:
        lines.append(f"     {path['group']:<11} {path['slack']:7.1f} ps  {path['start']} to {path['end']}")
    lines.append("")
    lines += endpoint_table(registers)

    summary = arguments.summary or f"{folder}/summary.txt"
    with open(summary, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    print(f"worst paths: setup {worst_register['slack']:.1f} ps register to register, "
          f"{worst_port['slack']:.1f} ps at a port, hold {worst_hold['slack']:.1f} ps, in {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
