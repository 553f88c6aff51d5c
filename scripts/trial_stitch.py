#!/usr/bin/env python3

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from scan_chain_check import read_rst_tables  # noqa: E402

CLOCK = "core_clk"
SPARE_CELL = "SDFHx1"
NEW_NET = "trial_stitch_qn"
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
INSTANCE = re.compile(r"^ (\w+) (\\\S+ |[A-Za-z_][\w$]*) ?\(", re.M)
CONNECTION = re.compile(r"\.(\w+)\((\\\S+ |[^()\s]*)\)")
# Bad stitches, each a wiring slip that the scan checks must catch
BAD = {
    "si_kept": "the element's SI stays on the net that fed it, so the spare's QN drives nothing",
    "se_tied": "the spare's SE stays on its tie-low net, so it captures D while the chain shifts",
}


class StitchError(Exception):
    pass


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][\w$]*", name) else "\\" + name + " "


def plain_name(name):
    return name[1:].rstrip() if name.startswith("\\") else name


def read_locations(path):
    """Placement origins in um by instance."""
    units = None
    locations = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = COMPONENT.match(line)
                if match:
                    name = re.sub(r"\\(.)", r"\1", match.group(1))
                    locations[name] = (int(match.group(3)), int(match.group(4)))
    if units is None or not locations:
        raise StitchError("%s has no units or no placed components" % path)
    return {name: (x / units, y / units) for name, (x, y) in locations.items()}


def read_spare_flops(path):
    """Spare flops of the table as (instance, cell, clock), in table order."""
    with open(path) as handle:
        tables = read_rst_tables(handle.readlines())
    flops = []
    for rows in tables:
        headings = [cell.lower() for cell in rows[0]] if rows else []
        if not {"instance", "cell", "clock"} <= set(headings):
            continue
        columns = [headings.index(name) for name in ("instance", "cell", "clock")]
        for row in rows[1:]:
            if len(row) > max(columns) and row[columns[1]].startswith("SDF"):
                flops.append(tuple(row[column] for column in columns))
    if not flops:
        raise StitchError("the spare table %s lists no spare flop" % path)
    return flops


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            self.text = handle.read()
        self.cells = {}
        for match in INSTANCE.finditer(self.text):
            self.cells[plain_name(match.group(2))] = match.group(1)

    def span(self, instance):
        match = re.search(r"^ \w+ %s ?\(" % re.escape(verilog_name(instance)), self.text, re.M)
        if not match:
            raise StitchError("no instance %s in the netlist" % instance)
        return match.start(), self.text.index(";", match.start())

    def pins(self, instance):
        start, end = self.span(instance)
        return {pin: net for pin, net in CONNECTION.findall(self.text[start:end])}

    def rewire(self, instance, changes):
        """Moves pins to other nets; a pin that is not connected yet is added."""
        start, end = self.span(instance)
        block = self.text[start:end]
        for pin, net in changes.items():
            pattern = re.compile(r"\.%s\((\\\S+ |[^()\s]*)\)" % pin)
            if pattern.search(block):
                block = pattern.sub(lambda match: ".%s(%s)" % (pin, net), block, count=1)
            else:
                block = block[:block.rindex(")")] + ",\n    .%s(%s))" % (pin, net)
        self.text = self.text[:start] + block + self.text[end:]

    def declare(self, net):
        if re.search(r"^ wire %s;" % re.escape(net), self.text, re.M):
            raise StitchError("the netlist already has a net %s" % net)
        position = self.text.index("\n wire ")
        self.text = self.text[:position] + "\n wire %s;" % net + self.text[position:]

    def write(self, path):
        with open(path, "w") as handle:
            handle.write(self.text)


class Chains:
    def __init__(self, path):
        with open(path) as handle:
            self.lines = handle.read().split("\n")
        self.elements = []
        chain = None
        for index, line in enumerate(self.lines):
            words = line.split()
            if words[:1] == ["chain"]:
                chain = index
            elif words[:1] in (["flop"], ["latch"]):
                if chain is None:
                    raise StitchError("%s: an element before the first chain line" % path)
                self.elements.append({"line": index, "chain": chain, "kind": words[0], "clock": words[1],
                                      "edge": words[2], "cell": words[3], "name": words[4]})
        if not self.elements:
            raise StitchError("%s describes no chain" % path)

    def header(self, line):
        return self.lines[line].split()

    def insert_before(self, element, cell, instance):
        self.lines.insert(element["line"], "flop %s rise %s %s -" % (CLOCK, cell, instance))
        words = self.header(element["chain"])
        words[5] = str(int(words[5]) + 1)
        self.lines[element["chain"]] = " ".join(words)

    def write(self, path):
        with open(path, "w") as handle:
            handle.write("\n".join(self.lines))


def drop_table_row(source, target, instance):
    with open(source) as handle:
        lines = handle.readlines()
    kept = [line for line in lines if instance not in line.split()]
    if len(kept) != len(lines) - 1:
        raise StitchError("%s does not list %s once" % (source, instance))
    with open(target, "w") as handle:
        handle.writelines(kept)


def main():
    parser = argparse.ArgumentParser(description="Stitch one spare flop into its nearest scan chain by rewiring alone")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF, for the placement")
    parser.add_argument("--netlist", required=True, help="final netlist")
    parser.add_argument("--chains", required=True, help="chain description of the final netlist")
    parser.add_argument("--table", required=True, help="spare table of the final layout")
    parser.add_argument("--spare", help="spare flop to stitch (default: the table's first %s on %s)"
                        % (SPARE_CELL, CLOCK))
    parser.add_argument("--bad", choices=sorted(BAD), help="make this wiring slip on purpose")
    parser.add_argument("folder", help="folder for the stitched netlist, chains and table")
    arguments = parser.parse_args()
    os.makedirs(arguments.folder, exist_ok=True)

    # SPARE FLOP
    candidates = [flop for flop in read_spare_flops(arguments.table) if flop[1] == SPARE_CELL and flop[2] == CLOCK]
    if arguments.spare:
        candidates = [flop for flop in candidates if flop[0] == arguments.spare]
    if not candidates:
        raise StitchError("the spare table lists no %s on %s%s" % (
            SPARE_CELL, CLOCK, " named %s" % arguments.spare if arguments.spare else ""))
    spare = candidates[0][0]
    netlist = Netlist(arguments.netlist)
    if not netlist.cells.get(spare, "").startswith(SPARE_CELL):
        raise StitchError("%s is %s in the netlist, not %s" % (spare, netlist.cells.get(spare, "missing"), SPARE_CELL))
    spare_cell = netlist.cells[spare]
    spare_pins = netlist.pins(spare)
    if spare_pins.get("QN"):
        raise StitchError("%s already drives %s" % (spare, spare_pins["QN"]))
    tie = spare_pins.get("SE")
    if not tie or spare_pins.get("SI") != tie:
        raise StitchError("%s has SI and SE on %s and %s, not on one tie net" % (spare, spare_pins.get("SI"), tie))

    # NEAREST ELEMENT
    # Placement origins, Manhattan, among the rising-edge core-clock flops of every chain
    locations = read_locations(arguments.def_file)
    if spare not in locations:
        raise StitchError("%s is not placed in %s" % (spare, arguments.def_file))
    chains = Chains(arguments.chains)
    spare_x, spare_y = locations[spare]
    best = None
    for element in chains.elements:
        if element["kind"] != "flop" or element["clock"] != CLOCK or element["edge"] != "rise":
            continue
        if element["name"] not in locations:
            raise StitchError("chain element %s is not placed in %s" % (element["name"], arguments.def_file))
        x, y = locations[element["name"]]
        distance = abs(x - spare_x) + abs(y - spare_y)
        if best is None or distance < best[0]:
            best = (distance, element)
    if best is None:
        raise StitchError("no rising-edge %s flop in %s" % (CLOCK, arguments.chains))
    distance, element = best
    element_pins = netlist.pins(element["name"])
    scan_net = element_pins.get("SI")
    enable_net = element_pins.get("SE")
    if not scan_net or not enable_net:
        raise StitchError("%s has no SI or SE net" % element["name"])

    # REWIRING
    netlist.declare(NEW_NET)
    spare_changes = {"SI": scan_net, "SE": enable_net, "QN": NEW_NET}
    element_changes = {"SI": NEW_NET}
    if arguments.bad == "si_kept":
        element_changes = {}
    elif arguments.bad == "se_tied":
        spare_changes["SE"] = tie
    netlist.rewire(spare, spare_changes)
    if element_changes:
        netlist.rewire(element["name"], element_changes)
    chain_words = chains.header(element["chain"])
    length = int(chain_words[5])
    chains.insert_before(element, spare_cell, spare)

    netlist.write(os.path.join(arguments.folder, "fragment_engine.v"))
    chains.write(os.path.join(arguments.folder, "chains.txt"))
    drop_table_row(arguments.table, os.path.join(arguments.folder, "spare_table.rst"), spare)

    # REPORT
    print("trial stitch: spare %s (%s) at %.3f %.3f um" % (spare, spare_cell, spare_x, spare_y))
    print("trial stitch: nearest chain element %s (%s), %.3f um away, in chain %s" % (
        element["name"], element["cell"], distance, chain_words[1]))
    print("trial stitch: spare SI on %s, SE on %s, QN on %s to the element's SI" % (
        spare_changes["SI"], spare_changes["SE"], NEW_NET))
    print("trial stitch: chain %s grows from %d to %d flops" % (chain_words[1], length, length + 1))
    if arguments.bad:
        print("trial stitch: bad stitch %s, %s" % (arguments.bad, BAD[arguments.bad]))


if __name__ == "__main__":
    try:
        main()
    except (StitchError, OSError, ValueError) as error:
        sys.exit("trial stitch: %s" % error)
