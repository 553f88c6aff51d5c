#!/usr/bin/env python3

import argparse
import re
import sys
from collections import defaultdict

CHAINS = 16
LENGTH_SPREAD = 0.05
CLOCKS = ("core_clk", "ahb_clk")
TOKEN = re.compile(r"\\(\S+)\s|([A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?)|(\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+)|(\S)")


class Netlist:
    def __init__(self, path, directions):
        self.cells = {}                   # instance -> cell
        self.pins = {}                    # instance -> {pin: net}
        self.loads = defaultdict(list)    # net -> [(instance, pin)]
        self.driver = {}                  # net -> (instance, pin) or ("port", name)
        self.inputs = set()
        self.outputs = set()
        self.directions = directions
        self.read(path)

    def read(self, path):
        with open(path) as handle:
            text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", handle.read(), flags=re.S)
        tokens = [next(group for group in match.groups() if group) for match in TOKEN.finditer(text + " ")]
        statement = []
        for token in tokens:
            if token == ";":
                self.statement(statement)
                statement = []
            else:
                statement.append(token)

    def statement(self, words):
        if not words:
            return
        head = words[0]
        if head in ("input", "output"):
            names = [word for word in words[1:] if word not in (",",)]
            width = None
            if names and names[0] == "[":
                width = (int(names[1]), int(names[3]))
                names = names[5:]
            for name in names:
                bits = [name] if width is None else [
                    "%s[%d]" % (name, bit) for bit in range(min(width), max(width) + 1)]
                for bit in bits:
                    if head == "input":
                        self.inputs.add(bit)
                        self.driver[bit] = ("port", bit)
                    else:
                        self.outputs.add(bit)
            return
        if head in ("module", "wire", "endmodule", "inout"):
            return
        if head == "assign":
            target, source = words[1], words[3]
            self.cells["assign " + target] = "assign"
            self.pins["assign " + target] = {"A": source, "Y": target}
            self.loads[source].append(("assign " + target, "A"))
            self.driver[target] = ("assign " + target, "Y")
            return
        if head == "endmodule":
            return
        cell, instance = words[0], words[1]
        self.cells[instance] = cell
        pins = {}
        position = 2
        while position < len(words):
            if words[position] == "." and position + 1 < len(words):
                pin = words[position + 1]
                depth = 0
                nets = []
                position += 2
                while position < len(words):
                    word = words[position]
                    if word == "(":
                        depth += 1
                    elif word == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    elif word not in ("{", "}", ","):
                        nets.append(word)
                    position += 1
                if len(nets) == 1:
                    pins[pin] = nets[0]
                output = pin in self.directions.get(cell, ())
                for net in nets:
                    if output:
                        self.driver[net] = (instance, pin)
                    else:
                        self.loads[net].append((instance, pin))
            position += 1
        self.pins[instance] = pins


def read_directions(paths):
    outputs = defaultdict(set)
    for path in paths:
        module = None
        with open(path) as handle:
            for line in handle:
                match = re.match(r"\s*module\s+(\w+)", line)
                if match:
                    module = match.group(1)
                    continue
                match = re.match(r"\s*output\s+(?:logic\s+)?(?:\[[^\]]*\]\s*)?(\w+)", line)
                if match and module:
                    outputs[module].add(match.group(1))
    return outputs


def read_description(path):
    chains = {}
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "chain" and len(words) == 8 and words[4] == "flops" and words[6] == "latches":
                current = int(words[1])
                if current in chains:
                    raise SystemExit("scan_chain_check: chain %d is described twice" % current)
                chains[current] = {"in": words[2], "out": words[3], "flops": int(words[5]),
                                   "latches": int(words[7]), "elements": []}
            elif words[0] == "flop" and len(words) == 6 and current is not None:
                chains[current]["elements"].append(
                    {"kind": "flop", "clock": words[1], "edge": words[2], "cell": words[3],
                     "name": words[4], "synchronizer": words[5] == "synchronizer"})
            elif words[0] == "latch" and len(words) == 5 and current is not None:
                chains[current]["elements"].append(
                    {"kind": "latch", "clock": words[1], "edge": words[2], "cell": words[3], "name": words[4]})
            else:
                raise SystemExit("scan_chain_check: %s:%d: cannot read '%s'" % (path, number, line.strip()))
    return chains


# RST TABLES
def rst_cell(text):
    return re.sub(r"\\(.)", r"\1", text.replace("``", "")).strip()


def read_rst_tables(lines):
    """Simple, grid and list tables among RST lines, as lists of rows of cell texts, header rows included."""
    lines = [line.rstrip("\n") for line in lines]
    tables = []
    position = 0
    while position < len(lines):
        line = lines[position]
        if re.fullmatch(r"=+( +=+)+ *", line):
            columns = [match.span() for match in re.finditer(r"=+", line)]
            rows = []
            position += 1
            while position < len(lines) and lines[position].strip():
                text = lines[position]
                if not re.fullmatch(r"=+( +=+)+ *", text):
                    cells = [text[start:end if index < len(columns) - 1 else len(text)]
                             for index, (start, end) in enumerate(columns)]
                    rows.append([rst_cell(cell) for cell in cells])
                position += 1
            tables.append(rows)
            continue
        if re.fullmatch(r"\+(-+\+)+ *", line):
            rows = []
            while position < len(lines) and lines[position].startswith(("+", "|")):
                text = lines[position]
                if text.startswith("|"):
                    rows.append([rst_cell(cell) for cell in text.strip().strip("|").split("|")])
                position += 1
            tables.append(rows)
            continue
        if line.strip().startswith(".. list-table::"):
            rows = []
            position += 1
            while position < len(lines) and (not lines[position].strip() or lines[position].startswith(" ")):
                text = lines[position].strip()
                if text.startswith("* - "):
                    rows.append([rst_cell(text[4:])])
                elif text.startswith("- ") and rows:
                    rows[-1].append(rst_cell(text[2:]))
                position += 1
            tables.append(rows)
            continue
        position += 1
    return tables


def read_spare_table(path):
    """Instance names of every table, with a flag for rows that name a flop. The names are
    taken from the column headed Instance, or else from the first column."""
    try:
        with open(path) as handle:
            tables = read_rst_tables(handle.readlines())
    except OSError as error:
        raise SystemExit("scan_chain_check: cannot read the spare table: %s" % error)
    entries = []
    for rows in tables:
        headings = [cell.lower() for cell in rows[0]] if rows else []
        column = headings.index("instance") if "instance" in headings else 0
        use = headings.index("use") if "use" in headings else None
        for row in rows[1 if "instance" in headings else 0:]:
            # A spare that a metal-only fix wires up is no longer a spare.
            if use is not None and len(row) > use and row[use] not in ("-", "\\-"):
                continue
            if len(row) > column and row[column]:
                flop = any(re.search(r"(^|_)(sdf|dff)", cell, re.I) for cell in row)
                entries.append((row[column], flop))
    if not entries:
        raise SystemExit("scan_chain_check: %s holds no table" % path)
    return entries


BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")


def trace_back(netlist, net, through_inverters=False):
    """Driver of a net behind buffers (and inverters), with the inversion count."""
    inversions = 0
    for _ in range(10000):
        driver = netlist.driver.get(net)
        if driver is None or driver[0] == "port":
            return driver, inversions
        instance, pin = driver
        cell = netlist.cells[instance]
        if cell == "assign" or BUFFER.match(cell):
            net = netlist.pins[instance]["A"]
        elif through_inverters and INVERTER.match(cell):
            net = netlist.pins[instance]["A"]
            inversions += 1
        else:
            return driver, inversions
    raise SystemExit("scan_chain_check: loop behind %s" % net)


def clock_root(netlist, net, cache):
    if net in cache:
        return cache[net]
    start = net
    inversions = 0
    for _ in range(10000):
        driver, count = trace_back(netlist, net, through_inverters=True)
        inversions += count
        if driver is None:
            result = (None, 0)
            break
        if driver[0] == "port":
            result = (driver[1], inversions % 2)
            break
        cell = netlist.cells[driver[0]]
        if cell.startswith("ICGx"):
            net = netlist.pins[driver[0]]["CLK"]
        else:
            result = ("%s (%s)" % (driver[0], cell), 0)
            break
    cache[start] = result
    return result


def main():
    parser = argparse.ArgumentParser(description="Check scan chains of a netlist against chains.txt")
    parser.add_argument("description")
    parser.add_argument("netlist")
    parser.add_argument("--models", action="append", required=True,
                        help="Verilog models that give the cells' output pins")
    parser.add_argument("--spare-flops", metavar="FILE",
                        help="RST table of the spare cells, by instance; its scan flops stay out of the chains")
    arguments = parser.parse_args()

    failures = []
    chains = read_description(arguments.description)
    netlist = Netlist(arguments.netlist, read_directions(arguments.models))
    clock_cache = {}

    # SPARE FLOPS
    # Header rows of the table fall out here, since no instance bears their names.
    spare_flops = set()
    if arguments.spare_flops:
        for name, flop in read_spare_table(arguments.spare_flops):
            cell = netlist.cells.get(name, "")
            if re.match(r"^SDF[HL]x", cell):
                spare_flops.add(name)
            elif flop and name in netlist.cells:
                failures.append("spare flop %s is %s in the netlist, not a scan flop" % (name, cell))
            elif flop:
                failures.append("spare flop %s is not in the netlist" % name)
        if not spare_flops:
            failures.append("the spare table %s lists no scan flop of the netlist" % arguments.spare_flops)

    def element_clock(instance):
        root, inverted = clock_root(netlist, netlist.pins[instance].get("CLK"), clock_cache)
        return root, inverted

    # COUNT AND LENGTHS
    if sorted(chains) != list(range(CHAINS)):
        failures.append("chains described: %s, expected 0 to %d" % (sorted(chains), CHAINS - 1))
    lengths = {}
    for index, chain in sorted(chains.items()):
        flops = [element for element in chain["elements"] if element["kind"] == "flop"]
        latches = [element for element in chain["elements"] if element["kind"] == "latch"]
        if len(flops) != chain["flops"] or len(latches) != chain["latches"]:
            failures.append("chain %d: header says %d flops and %d latches, lists %d and %d"
                            % (index, chain["flops"], chain["latches"], len(flops), len(latches)))
        lengths[index] = len(flops)
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        if shortest == 0 or longest > shortest * (1 + LENGTH_SPREAD):
            failures.append("lengths %d to %d are not within %d%% of each other"
                            % (shortest, longest, round(LENGTH_SPREAD * 100)))

    # A flop whose D comes straight from a port or from a flop of another clock is taken as
    # a synchronizer's first stage, as is every flop with "sync" in its name.
    def synchronizer_stage(instance):
        if "sync" in instance.lower():
            return True
        root = element_clock(instance)[0]
        driver, _ = trace_back(netlist, netlist.pins.get(instance, {}).get("D"), through_inverters=True)
        if driver is None:
            return False
        if driver[0] == "port":
            return True
        cell = netlist.cells[driver[0]]
        return bool(re.match(r"^(SDF|DFF)", cell)) and element_clock(driver[0])[0] != root

    # ORDER, LATCHES AND ENDS
    for index, chain in sorted(chains.items()):
        elements = chain["elements"]
        flops = [element for element in elements if element["kind"] == "flop"]
        if not flops:
            continue
        for end, element in (("first", flops[0]), ("last", flops[-1])):
            if element["edge"] != "rise":
                failures.append("chain %d: %s flop %s is not rising-edge" % (index, end, element["name"]))
            if element["synchronizer"] or (element["name"] in netlist.cells and synchronizer_stage(element["name"])):
                failures.append("chain %d: %s flop %s is a synchronizer stage" % (index, end, element["name"]))
        if elements[0]["kind"] != "flop" or elements[-1]["kind"] != "flop":
            failures.append("chain %d: a latch at a chain end" % index)
        edges = "".join("r" if element["edge"] == "rise" else "f" for element in flops)
        if "f" in edges and not re.fullmatch(r"rf+r+", edges):
            failures.append("chain %d: falling-edge flops are not one segment after the first flop" % index)
        previous = None
        pending_latch = None
        for element in elements:
            if element["kind"] == "latch":
                if pending_latch or previous is None or element["edge"] != "low" \
                        or element["clock"] != previous["clock"] or not element["cell"].startswith("DLL"):
                    failures.append("chain %d: latch %s is misplaced or of the wrong kind" % (index, element["name"]))
                pending_latch = element
                continue
            if previous is not None:
                needed = previous["clock"] != element["clock"] or (previous["edge"] == "rise" and element["edge"] == "fall")
                if needed and not pending_latch:
                    failures.append("chain %d: no lockup latch between %s and %s" % (index, previous["name"], element["name"]))
                if needed and previous["edge"] == "fall":
                    failures.append("chain %d: %s leaves a falling-edge flop for another clock" % (index, previous["name"]))
                if pending_latch and not needed:
                    failures.append("chain %d: latch %s is not needed" % (index, pending_latch["name"]))
            previous = element
            pending_latch = None

    # NETLIST TRACE
    for index, chain in sorted(chains.items()):
        traced = []
        driver, inversions = trace_back(netlist, chain["out"], through_inverters=True)
        if driver and driver[0] != "port" and netlist.cells[driver[0]].startswith("AND2"):
            gate = netlist.pins[driver[0]]
            mode_pins = [pin for pin in ("A", "B")
                         if trace_back(netlist, gate[pin], through_inverters=True) == (("port", "test_mode"), 0)]
            if mode_pins == ["B"]:
                driver, inversions = trace_back(netlist, gate["A"], through_inverters=True)
            elif mode_pins == ["A"]:
                driver, inversions = trace_back(netlist, gate["B"], through_inverters=True)
            else:
                failures.append("chain %d: the output gate is not on test_mode" % index)
        visited = set()
        while True:
            if inversions % 2:
                failures.append("chain %d: an odd number of inverters ahead of %s"
                                % (index, traced[-1] if traced else chain["out"]))
            if driver is None:
                failures.append("chain %d: the trace ends on an undriven net" % index)
                break
            if driver[0] == "port":
                if driver[1] != chain["in"]:
                    failures.append("chain %d: the trace reaches port %s" % (index, driver[1]))
                break
            instance, pin = driver
            cell = netlist.cells[instance]
            if instance in visited:
                failures.append("chain %d: the trace loops at %s" % (index, instance))
                break
            visited.add(instance)
            if re.match(r"^SDF[HL]x", cell) and pin == "QN":
                traced.append(instance)
                driver, inversions = trace_back(netlist, netlist.pins[instance].get("SI"), through_inverters=True)
            elif re.match(r"^D[LH]Lx", cell) and pin == "Q":
                traced.append(instance)
                driver, inversions = trace_back(netlist, netlist.pins[instance].get("D"), through_inverters=True)
            else:
                failures.append("chain %d: the trace reaches %s (%s) pin %s" % (index, instance, cell, pin))
                break
        traced.reverse()
        described = [element["name"] for element in chain["elements"]]
        if traced != described:
            position = next((i for i, (a, b) in enumerate(zip(traced, described)) if a != b),
                            min(len(traced), len(described)))
            failures.append("chain %d: netlist and description differ at element %d (%s against %s)"
                            % (index, position, traced[position] if position < len(traced) else "end",
                               described[position] if position < len(described) else "end"))
            continue
        for element in chain["elements"]:
            if element["clock"] not in CLOCKS:
                failures.append("chain %d: %s is on %s" % (index, element["name"], element["clock"]))
            cell = netlist.cells[element["name"]]
            root, inverted = element_clock(element["name"])
            if cell != element["cell"] or root != element["clock"]:
                failures.append("chain %d: %s is %s on %s in the netlist" % (index, element["name"], cell, root))
            if element["kind"] == "flop":
                rising = cell.startswith("SDFH") != bool(inverted)
                if rising != (element["edge"] == "rise"):
                    failures.append("chain %d: %s has the wrong edge" % (index, element["name"]))

    # EVERY SCAN FLOP IN ONE CHAIN
    described = defaultdict(int)
    for chain in chains.values():
        for element in chain["elements"]:
            described[element["name"]] += 1
    scan_flops = [instance for instance, cell in netlist.cells.items() if re.match(r"^SDF[HL]x", cell)]
    missing = [instance for instance in scan_flops if described[instance] == 0 and instance not in spare_flops]
    chained = [name for name in sorted(spare_flops) if described[name]]
    if chained:
        failures.append("%d spare flops are in a chain, such as %s" % (len(chained), chained[:3]))
    repeated = [name for name, count in described.items() if count > 1]
    if missing:
        failures.append("%d scan flops are in no chain, such as %s" % (len(missing), missing[:3]))
    if repeated:
        failures.append("%d elements are in more than one chain, such as %s" % (len(repeated), repeated[:3]))
    plain = [instance for instance, cell in netlist.cells.items()
             if re.match(r"^DFF", cell) and instance != "scan_enable_falling_reg"]
    if plain:
        failures.append("%d flops are not scan flops, such as %s" % (len(plain), plain[:3]))

    # SCAN ENABLES
    # Rising-edge scan flops and clock gates take test_scan_en. Falling-edge ones take the
    # flop that samples it on the rising edge of core_clk, gated by test_mode.
    enable_port = ("port", "test_scan_en")
    register = "scan_enable_falling_reg"
    gate = "scan_enable_falling_gate"
    wrong = defaultdict(list)
    for instance in scan_flops + [i for i, cell in netlist.cells.items() if cell.startswith("ICGx")]:
        if instance in spare_flops:
            continue
        cell = netlist.cells[instance]
        driver, inversions = trace_back(netlist, netlist.pins[instance].get("SE"), through_inverters=True)
        if cell.startswith("SDFL"):
            good = driver == (gate, "Y") and inversions % 2 == 0
        else:
            good = driver == enable_port and inversions % 2 == 0
        if not good:
            wrong[cell[:4]].append(instance)
    if any(cell.startswith("SDFL") for cell in netlist.cells.values()):
        if register not in netlist.cells or not netlist.cells[register].startswith("DFFHQN"):
            failures.append("%s is missing or not a rising-edge flop" % register)
        else:
            driver, inversions = trace_back(netlist, netlist.pins[register]["D"], through_inverters=True)
            root, inverted = element_clock(register)
            if driver != enable_port or inversions % 2 != 1 or root != "core_clk" or inverted:
                failures.append("%s does not sample test_scan_en on the rising edge of core_clk" % register)
        gate_inputs = sorted(trace_back(netlist, netlist.pins.get(gate, {}).get(pin), through_inverters=True)
                             for pin in ("A", "B")) if netlist.cells.get(gate, "").startswith("AND2") else []
        if gate_inputs != sorted([(("port", "test_mode"), 0), ((register, "QN"), 0)]):
            failures.append("%s is missing or does not gate %s with test_mode" % (gate, register))
    for kind, instances in sorted(wrong.items()):
        failures.append("%d %s cells have the wrong scan enable, such as %s" % (len(instances), kind, instances[:3]))

    # REPORT
    latch_count = sum(chain["latches"] for chain in chains.values())
    for index in sorted(lengths):
        print("scan chain %2d: %5d flops, %d latches" % (index, lengths[index], chains[index]["latches"]))
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        print("scan chains: %d, %d flops, lengths %d to %d (spread %.1f%%), %d lockup latches"
              % (len(chains), sum(lengths.values()), shortest, longest,
                 100.0 * (longest - shortest) / max(shortest, 1), latch_count))
    if arguments.spare_flops:
        print("spare flops: %d listed in %s" % (len(spare_flops), arguments.spare_flops))
    for failure in failures:
        print("FAIL: " + failure)
    print("SCAN CHAINS %s" % ("FAIL" if failures else "PASS"))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
